==============================
Sialkota-TNM integration notes
==============================

Sialkota-TNM is one hardened block, placed 16 times on the die, one instance per HBM3 channel. Each
instance has its own ingest source and result sink on the south side, one clock, one reset and the
scan pins. The block uses only M1 to M7 and leaves no shape on M8, M9, V7 or V8. The ports and their
behaviour are given in Sialkota-TNM interface, and the design in Sialkota-TNM plan.

Placement
=========

The outline is 2:1 with every pin on the long south edge. It was set from the first synthesis at
2 engines and is frozen with the RTL (place-04):

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - die
     - 405.594 x 202.8 um (82,254 um2)
   * - core
     - 396.954 x 198.48 um (78,787 um2)

The block is placed in R0, with its south edge facing the stream
neighbours. A mirrored copy reverses the pin order and needs neighbours laid out for it.

The 16 banks fill the north edge of the block, and the block's own M5 to M7 wiring passes over
them. Routing of the chip over the block is described under Routing over the block.

Pins
====

All 561 pins sit on the south edge, spread over the core width at a pitch of the core width
divided by 561 (0.707 um) and snapped to the layer's tracks. They alternate between
M3 and M5, starting with M3 at the west end. From west to east:

.. list-table::
   :header-rows: 1

   * - Position
     - Pins
   * - 0 to 255
     - ``ingest_tdata[0]`` to ``ingest_tdata[255]``
   * - 256 to 261
     - ``ingest_tkeep[0]``, ``ingest_tkeep[1]``, ``ingest_tuser``, ``ingest_tlast``,
       ``ingest_tvalid``, ``ingest_tready``
   * - 262 to 266
     - ``clk``, ``scan_clk``, ``rst_n``, ``scan_mode``, ``scan_en``
   * - 267 to 282
     - ``scan_in[0]`` to ``scan_in[15]``
   * - 283 to 298
     - ``scan_out[0]`` to ``scan_out[15]``
   * - 299 to 304
     - ``result_tready``, ``result_tvalid``, ``result_tlast``, ``result_tuser``,
       ``result_tkeep[1]``, ``result_tkeep[0]``
   * - 305 to 560
     - ``result_tdata[255]`` down to ``result_tdata[0]``

This is the neighbours' own order, so the stream buses reach the block without crossing.

Clocking
========

``clk`` enters at the south centre (position 262, 12.7 um west of the centre line) and passes a
buffer and about 100 um of wire to the clock mux at the block's centre, which is the root of the
tree. Registers sit 9 to 11 cells below the pin. ``scan_clk`` is used only in shift and is
asynchronous to ``clk``.

The figures below were measured on the routed layout of release 1.3 (route-15) with sign-off's own
extraction from signoff-09, one corner at a time (clocks-01, ``runs/clocks.rst``). Each arrival is the midpoint of the early
and late arrival with the 5% derates, which is the arrival that the port budgets count from.

======  =======================  =====================  ==============  ====================
Corner  Register mean (ps)       Register skew (ps)     SRAM pins (ps)  SRAM advance (ps)
======  =======================  =====================  ==============  ====================
SS      498.7                    40.9                   416.1 to 452.9  53.1 to 83.3
TT      355.5                    35.6                   296.6 to 323.9  32.6 to 60.6
FF      273.9                    41.1                   228.9 to 259.1  20.3 to 46.8
======  =======================  =====================  ==============  ====================

The 17 SRAMs are clocked early on purpose. Each has its own buffer, fed from a net of the upper
tree, so that every SRAM is clocked ahead of the registers that drive its inputs by the advance
above. This gives the 50 ps of hold that the SRAM models ask for without delay buffers. The advance
is smallest at g_bank[11] and largest at g_bank[2] and g_bank[3]. The SRAMs have no path to or from
the chip, so the chip does not see the advance.

The chip must balance the following:

* The stream neighbours' registers against the block's register mean, not against its clock pin.
  The block's clock pin must therefore be reached about 499 ps (SS), 356 ps (TT) and 274 ps (FF)
  before the neighbours' registers. The insertion changes with the corner, so the chip must
  balance at every corner that it signs off, or take the difference out of the port budgets.
* Nothing between instances, since they exchange no data.
* ``scan_clk`` only within the 3.0 ns scan budget, since shift runs at 100 MHz. Sign-off's clocks
  check gives its mean register arrival in shift as 560.4 ps (SS), 395.9 ps (TT) and 303.7 ps (FF),
  with the port registers within 13.3 ps of it (signoff-09, release 1.3). Our own report, whose timer passes no
  edge through a clock gate held open by its test enable, reads 557.0 ps at SS over the 3,043
  ungated registers of release 1.3 (clocks-01, ``make clock-report-scan``, ``runs/clocks.rst``).

The port registers stay within 12.8 ps (SS), 10.4 ps (TT) and 9.8 ps (FF) of the register mean
(clocks-01). The clock latency that the hand-off Liberty views carry is given under Hand-off views.

.. list-table::
   :header-rows: 1

   * - Interface
     - The neighbour must meet
   * - ingest data, keep, user, last, valid
     - arrive at most 290 ps after the clock
   * - ``ingest_tready``
     - captured with 320 ps of the cycle used outside
   * - result data, keep, user, last, valid
     - captured with 320 ps of the cycle used outside
   * - ``result_tready``
     - arrive at most 355 ps after the clock
   * - every input
     - driven as by a ``BUFx2_ASAP7_75t_R``, with 4 fF of load on every port

Inside the block the worst hold slack is +4.4 ps at FF (release 1.3, signoff-09), with the block's
own 8 ps of hold uncertainty and 5% OCV. The hand-off Liberty views carry only the arcs at the
ports, so the chip does not see this margin. A chip that signs off hold with a larger uncertainty or
derate, or at a faster corner, must time the block's own paths again with its netlist and
parasitics.

Reset
=====

``rst_n`` is active low and asserted asynchronously. It must stay low for at least 4 ``clk``
cycles. It is the only reset, and ``clk`` is the only domain with a reset, so each instance resets
alone and no other instance sees it.

Let edge R be the first rising edge of ``clk`` that samples ``rst_n`` high. The two-flop
synchronizer releases the internal reset just after edge R+1. ``ingest_tready`` is high from the
cycle after edge R+1, so a beat offered then is taken at edge R+2. With ``scan_mode`` high the
synchronizer is bypassed, the internal reset follows ``rst_n``, and a beat can be taken at the first
rising edge of ``scan_clk`` after the release.

A reset of an instance does the following:

* ``ingest_tready`` and ``result_tvalid`` fall as soon as ``rst_n`` falls, with or without a clock,
  so no transfer happens on either port during reset.
* The batch in flight is dropped, in ingest or merge alike. The result stream can stop without
  ``result_tlast``.
* Every queue is emptied and all control state is cleared (no batch open, seed 0, counts, overflow
  and orphan flags, batch control idle).
* The bank and descriptor SRAMs keep their contents, which are never read again.

The ingest source and the result sink must be reset with the instance, because a sink that is not
reset would join the beats of the cut batch to the next one. A beat that the source holds through
the reset is offered again as a new transfer. The testbench resets the block in mid-ingest, in
mid-drain and in scan mode, and checks that a beat offered in the first cycle after the reset ends
is taken.

Scan
====

Every flop except the two of the reset synchronizer is a scan flop. The 16 chains run from
``scan_in[i]`` to ``scan_out[i]`` and were stitched by location in layout. In route-15, the layout
of release 1.3, they hold 39,148 flops, 2,446 or 2,447 a chain, and the scan shift simulation passes
through all 16. A load takes 2,447 shifts, about 25 us at 100 MHz. Chains 0 to 11 (2,447 flops
each) invert from input to output and chains 12 to 15 (2,446 each) do not, as the scan shift
simulation of route-15 found them.

=======  =============  ===========  ==================================================
Mode     ``scan_mode``  ``scan_en``  Use
=======  =============  ===========  ==================================================
func     0              0            normal operation on ``clk``
shift    1              1            chains shift on ``scan_clk``, every clock gate open
capture  1              0            flops take their functional inputs on ``scan_clk``
=======  =============  ===========  ==================================================

In both test modes the clock mux passes ``scan_clk``, every clock gate is open and the reset
synchronizer is bypassed. The scan ports have 3.0 ns of ``scan_clk`` outside each way. Capture is not
timed by the constraints, which time func and shift only.

Host batch size
===============

A partition takes 256 rows and 16 runs, and all rows of a group land in one partition. The host
therefore sizes a batch of random groups by the rows a group has over all runs, from the table in
Sialkota-TNM interface, section Host batch size. The table holds only while every partition sees at
most 16 input runs, so a batch can carry at most 16 partial lists that spread over all partitions.
For example, 1,000 rows of one-row groups, far below the table's 3,358, overflow under every seed
when they arrive as 20 partial lists that each reach every partition, because every partition then
sees 20 runs.

Large groups can overflow even a small batch. A batch that ends with ``result_tuser`` = 1 can be
sent again under a new seed, whose bits 4:0 must change as the same interface section gives.

Hand-off views
==============

``make views`` writes the views of the delivered layout, that of release 1.3 (route-15), to
``build/views/``. It takes them from the flow's routed database
(``build/flow/results/asap7/tnm/base/6_final.odb``) and merged GDS (``build/flow/final/tnm.gds``) as
they stand, so the flow is not run again, and it takes two to three minutes.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - layout
     - ``tnm.gds``
     - the merged GDS that sign-off judges, copied
   * - abstract
     - ``tnm.lef``
     - the 405.594 x 202.8 um outline, the 561 signal pins on M3 and M5, obstructions on M1 to M7
       and the VDD and VSS straps on M7 as pins
   * - timing
     - ``tnm_SS.lib``, ``tnm_TT.lib``, ``tnm_FF.lib``
     - functional mode, one corner each
   * - parasitics
     - ``tnm_SS.spef``, ``tnm_TT.spef``, ``tnm_FF.spef``
     - extracted for each corner that sign-off times
   * - netlist
     - ``tnm.v``, ``tnm_pg.v``
     - the routed netlist, and the same with supply pins and the fill, tap and decap cells for the
       chip's LVS
   * - constraints
     - ``tnm_func.sdc``, ``tnm_shift.sdc``
     - the block's constraints for each mode
   * - read-back top
     - ``tnm_top.v``
     - one instance of the block with every port brought out

The abstract's obstructions cover every shape of the block, the supply nets included. The router's
abstract names every supply shape from M1 up as a pin, so we keep only the M7 straps in the VDD and
VSS pins (100 and 98 shapes).

Each Liberty view is written in a session of its own, with only that corner's libraries and
parasitics. The constraints behind it are the functional ones without ``set_driving_cell`` and
without derates. The model writer applies derates to the setup and hold checks but not to the delay
arcs, and a view written with the driving cells came out the same as one without. The views are
therefore nominal, and the chip must derate the block instance as it derates its own cells (5%). The
SRAMs' extra 5% is not carried. The model also leaves out the bounds on ``scan_out``
(``set_max_delay`` and ``set_false_path -to``), so its functional arcs to those pins are tighter
than the block's constraints. The clock pin carries the insertion delay to the registers, given here
at zero clock slew, over rising and falling edges, as ``make views`` built them from the layout of
release 1.3 (route-15):

.. list-table::
   :header-rows: 1

   * - Corner
     - Least (ps)
     - Greatest (ps)
   * - SS
     - 373
     - 532
   * - TT
     - 269
     - 386
   * - FF
     - 209
     - 307

The ASAP7 extraction rules hold one process model, so the three SPEF files carry the same
resistance and capacitance and differ only in rounding.

The SDC files are written from the committed constraints on the routed layout with the SS
parasitics. The port budgets then name their reference register (the one nearest the mean clock
arrival), so the files need no extra script. They keep the driving cells, loads and derates, and
give times in ps and capacitance in fF. Read back on the routed layout of route-12 at SS with the
flow's parasitics, they gave the same worst slack as the committed constraints (func setup +27.0 ps
and hold +10.8 ps). That comparison was made once, when the views were first written; ``make views``
does not repeat it, and it has not been repeated on a later layout.

Read-back
---------

``make views`` ends with a read-back at each corner. The technology LEF, ``tnm.lef``, the corner's
Liberty view and ``tnm_top.v`` are read and linked, and the make fails when:

* the LEF, the Liberty view and the top do not name the same 561 signal pins,
* a signal pin lies off M3 and M5, a supply pin off M7, or a layer from M1 to M7 has no
  obstruction,
* a figure of the Liberty view differs from the block's own by more than 10 ps.

The figures are the late and early clock-to-output at ``result_tdata[0]``, ``result_tdata[128]``,
``result_tdata[255]``, ``result_tvalid`` and ``ingest_tready``, and the setup and hold time at
``ingest_tdata[0]``, ``ingest_tdata[128]``, ``ingest_tdata[255]``, ``ingest_tvalid`` and
``result_tready``. The block's own figures are timed on the routed database with that corner's
parasitics. Both sides are timed with zero port delays, no clock uncertainty and 4 fF on each
output.

The tolerance of 10 ps is 1.4% of the clock period. It covers the interpolation in the model's
tables, which stays under 1 ps here, and lies well below the errors that the check must catch. The
5% derates moved the block's own late clock-to-output at ``result_tdata[0]`` by 30 ps (592 to 622 ps
at SS on route-12), and the SS and FF views differ by 270 ps there. The figures below are those of
the same views of route-15 (``build/views/work/readback_*.txt``).

.. list-table::
   :header-rows: 1

   * - Corner
     - ``result_tdata[0]`` late clock-to-output (ps)
     - ``ingest_tdata[0]`` hold (ps)
     - Largest difference (ps)
   * - SS
     - 647.9
     - 310.0
     - 1.15
   * - TT
     - 453.9
     - 240.7
     - 0.47
   * - FF
     - 343.8
     - 196.3
     - 0.32

``make views-check-break`` reads back two damaged copies of ``tnm_SS.lib`` and passes only if both
are refused. One lacks the ``ingest_tvalid`` pin, and the other has the ``result_tvalid`` delays
15 ps longer, which the read-back reports as 15.30 ps late and 14.46 ps early (the same views).

Power
=====

The block's grid has M1 rails with M2 rails beside them, VDD and VSS straps on M6 every 3.24 um
and a pair of 0.416 um M7 straps of each net every 8 um. Narrower 0.288 um M7 straps, which the chip
does not feed, stand at the row ends beside the SRAMs and within 14 um of the die centre. Via stacks
join M7 to the rails and to the SRAMs' M4 supply pins (route-14). From release 1.2 on, an M6 VSS
strap runs through each row of VSS feed points, and every crossing of an M6 and an M7 strap of one
net has further rows of cuts. Release 1.2 added them by ECO (eco2-05), and from release 1.3 the grid
draws them (route-15).

The chip feeds the block at 98 points on each net, on both straps of every fifth M7 pair (40 um
apart in x) and every 40 um in y. Two points of each net are left out where the bank row cuts a
strap. The points are written from the layout into ``signoff/tnm.power.toml``. The chip's V7 vias
must land on them.

The block's limit is 3% of the supply on each rail, from those feed points to its cells. The drops
of the chip's grid and the block's grid add, so the block takes 3% of the chip's IR budget, and the
chip's grid down to the feed points must fit in what is left.

======================================  =====================  ============
Figure                                  Value                  Run
======================================  =====================  ============
Power at the workload, TT               149.5 mW               signoff-04
of which macros (Liberty and estimate)  115.4 mW               signoff-04
of which the clock network              13.2 mW                signoff-04
Power at the workload, SS               146.2 mW               power-01
Power at the workload, FF               159.6 mW               power-01
Static IR drop, VDD                     2.28% (16.0 mV)        signoff-04
Static IR drop, VSS                     2.53% (17.7 mV)        signoff-04
Static IR drop at FF's power, VDD       2.00% (15.4 mV)        ir-04
Static IR drop at FF's power, VSS       2.12% (16.3 mV)        ir-04
Static IR drop at SS's power, VDD       2.80% (17.6 mV)        ir-04
Static IR drop at SS's power, VSS       3.11% (19.6 mV)        ir-04
Release 1.2, SS, VDD                    2.63% (16.6 mV)        release-04
Release 1.2, SS, VSS                    2.43% (15.3 mV)        release-04
Release 1.2, TT, VDD and VSS            2.15%, 1.98%           release-04
Release 1.2, FF, VDD and VSS            1.80%, 1.66%           release-04
Release 1.3, power at the workload, SS  145.5 mW               signoff-09
Release 1.3, power at the workload, TT  148.4 mW               ir-07
Release 1.3, power at the workload, FF  158.0 mW               release-05
Release 1.3, SS, VDD                    2.71% (17.1 mV)        signoff-09
Release 1.3, SS, VSS                    2.44% (15.4 mV)        signoff-09
Release 1.3, TT, VDD and VSS            2.35%, 1.98%           ir-07
Release 1.3, FF, VDD and VSS            2.12%, 1.66%           release-05
======================================  =====================  ============

The IR drop passes on the route-14 layout in signoff-04, as it did on route-13 in ir-03 (2.28% and
2.54%). The worst pins are bank SRAMs 3 and 4 and the SRAM clock buffers and bank input registers
beside them. signoff-03 had missed the limit (3.74% and 3.92%) on the grid of route-11.

Up to release 1.1 sign-off judged the drop at TT. Run at each corner's power and supply (ir-04,
sign-off's ir check with ``[power] corner`` set, as power-01 ran its power check), the drop falls at
FF, where the block draws more power (159.6 mW) but less current at 0.77 V, and rises at SS, where
it draws the most current at 0.63 V: there VSS drops 3.11%, over the 3% limit by 0.7 mV at the SRAM
of bank 3. From release 1.2 on, sign-off judges the drop at SS. With release 1.3 the chip's budget
for its own grid should allow for 17.1 mV of the block's drop on VDD and 15.4 mV on VSS at SS, and
VDD is then 1.8 mV inside the block's 3%. The SRAM power behind these figures is an estimate
(below).

Routing over the block
======================

The block uses M1 to M7 and leaves no shape on V7, M8, V8 or M9. The chip may route over the block
on M8 and M9 without regard to it, and reaches its grid with V7 vias at the feed points only. M1 to
M7 belong to the block. On M6 and M7 the grid takes 24.0% and 29.8% of the tracks (route-15). On
route-14, whose grid took 23.2% of M6, the block's own signals used 36.7% and 23.4% of the rest
(global route).

Estimates from the SRAM models
==============================

The SRAM views are abstract models, with flat tables and one view for every corner. Every figure
below rests on them and is an estimate:

* the SRAM timing (218 ps clock to output, 50 ps setup and hold at every pin, derated by 10%), and
  with it the bank read path and the hold margin at the SRAM inputs,
* the SRAM advance under Clocking, whose need comes from the 50 ps of hold,
* the SRAM power (3.0 mW a bank and 1.0 mW for the descriptor SRAM for the IR run, 115.4 mW of
  macro power in signoff-04) and so the IR drop near the SRAMs,
* the SRAM arcs in the hand-off Liberty views.

Not yet measured
================

Release 1.3 is signed off on its own layout, route-15: by the whole sign-off run signoff-09 in the
working copy and by the release run on a clean clone (release-05), as releases 1.0, 1.1 and 1.2 were
(release-01, release-03 and release-04). Sialkota-TNM releases gives the state of release 1.3. The
following are open for release 1.3:

* DRC outside the 482 of the die's 861 windows that the draws have judged on the 1.3 layout
  (signoff-09 and drc-06 to drc-10). The 512 windows judged by the draws on the 1.2 layout do not
  carry over, since 1.3 keeps none of its placement or wiring,
* VDD's margin at SS, 1.8 mV of the 3%, which the chip's own drop must leave to the block,
* the read-back of the hand-off SDC files against the committed constraints, made once on route-12
  (Hand-off views).
