=====================
Sialkota-TNM releases
=====================

Release 1.3
===========

Release 1.3 is commit f7d5f59; check it out with ``git checkout f7d5f59``. ``make release`` on a
clean clone of f7d5f59 with the lock beside it (release-05) ended ``SIGNOFF PASS tnm: 29 passed`` with sign-off's
release bars, the lock compared and the 33 figures recorded by the working copy's whole run
(signoff-09, ``SIGNOFF PASS tnm: 28 passed``) held. Its layout equals route-15's (DEF md5
86e41fc5). This section gives the change and the figures.

The change
----------

Release 1.3 changes the write scheduler so that short runs are ingested at one row a cycle or
better. Up to release 1.2 each partition held one pending descriptor, and a row that would close a
run while its partition's previous descriptor was still pending waited. Closed runs now wait in an
eight-entry descriptor queue that writes one a cycle, and admission holds only when the staging
store or the queue could not take one more beat, two rows and two closed runs (Sialkota-TNM plan,
section Write scheduler). The queue came in with commit 2bd0acb. The outcomes at the ports are those
of release 1.2, and only the cycles in which ``ingest_tready`` is low differ (Sialkota-TNM
interface, section Outcomes where requests meet).

The workload run now measures a batch of each of the three slowest legal inputs, and
``worst_ingest_rows_per_cycle`` is the lowest of them, with the bound of 0.95 unchanged
(Sialkota-TNM interface, section Throughput figures). The same batches on the RTL before the queue
give:

=========================================  ==========  ==================
Figure                                     1.3         RTL of 1.2
=========================================  ==========  ==================
``worst_ingest_rows_per_cycle``            1.0000      0.5224
``one_partition_ingest_rows_per_cycle``    1.3617      1.3617
``one_beat_runs_ingest_rows_per_cycle``    1.0847      0.7191
``one_row_runs_ingest_rows_per_cycle``     1.0000      0.5224
=========================================  ==========  ==================

Sign-off's record of 1.2 holds 1.3617 for ``worst_ingest_rows_per_cycle``, because the figure then
covered the one-partition batch alone. A new test, +test=short_runs, sends both batches of short
runs at seed 9ABCDEF0 and fails below 0.95 rows a cycle. It failed on the RTL before the queue and
passes on 1.3. It takes the place of +test=seeds in the list of bench runs, because sign-off's
design check allows at most twelve, and the seeds test now runs inside +test=overflow. Long groups
are not affected: rate-02 measures 1.322 rows a cycle for 16 groups of 256 rows, as rate-01 did,
since such a batch closes no run before its closing beat.

The layout
----------

The layout of 1.3 is a new run of the whole flow, from synthesis to GDS, on the sources of the tree
(route-15), not an ECO. The sources carry the release 1.1 function (N = 0 keeps every row) since
commit a70fe6d, which applied the ECO's patches to ``rtl/``, ``tb/``, ``model/``, ``tests/`` and
``design.json``. Floorplan, constraints and flow settings are those of route-14.

The feed-row M6 straps and extra M6-M7 cuts of release 1.2 are drawn with the power grid
(``flow/tnm/pdn_feed_metal.tcl``, sourced at the end of ``flow/tnm/pdn_straps.tcl``), so the router
sees them from the start and no signal net is displaced. The grid step drew the same 6 strap pieces
and 23,697 cut rows as the grid ECO, and left the two VDD feed rows at 62.4 and 102.4 um without a
strap, as 1.2 did. The flow's own repair stage after routing (``flow/tnm/eco.tcl``) found nothing to
repair, and the router left no violation.

The scripts, patches and sign-off configurations of the 1.1 and 1.2 ECOs stay in the tree, outside
the build and CI, and run at commit d24ecb0: ``eco/``, ``flow/tnm/functional_eco.*``,
``flow/tnm/grid_eco*``, ``scripts/eco_patch.py``, ``scripts/eco_design.py``,
``scripts/eco_windows.py``, ``scripts/grid_eco_nets.py``, ``scripts/grid_eco_route.py``,
``signoff/tnm_eco1*.toml`` and ``signoff/tnm_eco2*.toml``.

Sign-off, views and CI
----------------------

* The sign-off configuration is ``signoff/tnm.toml`` again (name tnm, with
  ``signoff/tnm_layout.toml``), with the static drop judged at SS. ``signoff/tnm_power_TT.toml`` and
  ``signoff/tnm_power_FF.toml`` run the power and ir checks at the other corners (``make
  power-corners``).
* ``make signoff`` builds the layout, runs the project's checks and the whole sign-off, and then TT
  and FF. ``make release`` is the same run with sign-off's release bars.
* ``make views`` writes the hand-off views of the delivered layout
  (``build/flow/results/asap7/tnm/base/6_final.odb`` and ``build/flow/final/tnm.gds``) into
  ``build/views/``. In 1.2 its default took the 1.0 database and GDS, while the delivered layout was
  the ECO's. ``make release`` does not build the views, and CI builds and reads them back.
* CI judges the setup and hold slack of the layout that it delivers. ``scripts/check_flow.py`` reads
  the flow's final report and fails on a negative slack that ``signoff/pending`` does not list, and
  on a figure that it cannot read. It failed as it must on a copy with hold at -1.5 ps and on one
  without the setup figure (route-15, ci-12).

Figures
-------

The 1.3 layout figures are route-15's and its sign-off figures signoff-09's, unless another run is
named; release-05 gave the same. The 1.2 figures are release-04's. The flow slack is the flow's own after routing, and for 1.2
that of the 1.0 layout before both ECOs.

===============================  ====================================  ====================================
Item                             1.3 (route-15, signoff-09)            1.2 (release-04)
===============================  ====================================  ====================================
Setup, func SS                   +27.6 ps (TT +127.1, FF +168.2)       +31.8 ps (TT +130.8, FF +177.4)
Hold, func FF                    +4.4 ps (SS +19.8, TT +12.6)          +7.0 ps (SS +18.4, TT +12.3)
Shift, setup SS / hold FF        +6,398.7 / +4.4 ps                    +6,430.5 / +7.0 ps
Flow slack, setup / hold         +11.8 / +7.5 ps                       +18.7 / +7.1 ps (route-14)
Static IR drop SS, VDD and VSS   2.71% (17.1 mV), 2.44% (15.4 mV)      2.63% (16.6 mV), 2.43% (15.3 mV)
Static IR drop TT, VDD and VSS   2.35%, 1.98% (ir-07)                  2.15%, 1.98%
Static IR drop FF, VDD and VSS   2.12%, 1.66% (release-05)             1.80%, 1.66%
Power at the workload            145.5 mW at SS (148.4 TT, 158.0 FF)   146.2 mW at SS (149.6 TT, 159.6 FF)
DRC windows judged               482 of 861 in seven draws (drc-10)    512 of 861 in eleven draws (drc-05)
Router violations                0                                     0
Grid share, M6 and M7 (die)      24.0% and 29.8%                       24.0% and 29.8%
M7 over the core box             31.1%                                 31.1%
Synthesized cells                103,853 (39,150 registers)            103,027 (39,280 registers)
Placed cells, SLVT share         135,560, 23.5%                        133,541, 20.3%
Standard cell area               24,787 um2                            24,468 um2
Utilization                      56.1% at the start, 60.4% routed      60.4% routed
Scan chains                      16 of 2,446 to 2,447 flops (39,148)   16 of 2,454 to 2,455 flops (39,278)
Long-group rate                  1.322 rows a cycle (rate-02)          1.322 rows a cycle (rate-01)
===============================  ====================================  ====================================

For the long groups the last row leaves 2,141 cycles after the closing beat, and ``result_tlast``
follows two cycles later.

What differs from 1.2
---------------------

* The write scheduler's descriptor queue (above). The synthesized netlist has 826 more cells and 130
  fewer registers.
* The layout is placed, clocked and routed afresh from the tree. It carries the grid metal of 1.2
  but none of the ECOs' wiring, and it has a larger SLVT share (23.5% against 20.3%).
* Setup at SS is 4.2 ps lower. Hold at FF is 2.6 ps lower than in releases 1.0 to 1.2, which all
  kept 6.971 ps.
* At SS, VDD drops 0.5 mV more and VSS 0.1 mV more.
* The clock tree reaches the registers later: the register mean at SS is 498.7 ps against 445.0 on
  route-14, and the hand-off views' clock latency is 373 to 532 ps at SS against 305 to 444
  (clocks-01; Sialkota-TNM integration notes, sections Clocking and Hand-off views). Clock slew at TT
  is 36.7 ps (41.6 in 1.2) and the port registers lie within 12.8 ps of the mean (11.0 in 1.2).
* Sign-off judges the layout with ``signoff/tnm.toml``, which has no ``[frozen]`` table and no ECO
  goals. ``make signoff-1.0``, ``make signoff-1.1`` and the power targets of the earlier releases
  have left the build.
* CI and ``make signoff`` run the flow from synthesis and apply no ECO. CI also judges the flow's
  setup and hold slack, and it no longer runs the 1.0 bench on the 1.0 RTL.

What was not run or stays open
------------------------------

* DRC has judged 482 of the 861 windows of the 1.3 layout in seven draws (signoff-09 and
  drc-06 to drc-10), 86 of the bank row's 369. The 512 windows judged over eleven draws were on the 1.2 layout, which no
  longer ships.
* Mutant 90 survives the bench: it closes the batch before the last runs are written, and the
  results then only leave earlier. No test checks that cycle (``runs/mutants.rst``).
* VDD keeps 1.8 mV of the 3% (18.9 mV) at SS, and VSS 3.5 mV. The chip above must leave that
  margin to the block (Sialkota-TNM design review, finding G5).
* Over the core box alone the grid takes 31.1% of the M7 tracks, over the 30% share, as it has since
  1.0. The limit is judged over the layer's tracks across the die (29.8%).
* Hold at FF is +4.4 ps, the least of any release (Sialkota-TNM integration notes, section
  Clocking).
* CI of commit a9a8357 passed in 1,817 s (30 min 17 s), just over its 30-minute aim; ci-12 took
  45 min 33 s on a clean clone beside two sign-off runs. The critical path is still the flow and
  sign-off's routing check.
* Every SRAM figure rests on abstract models and is an estimate.
* The ``layout_equivalence`` row of ``signoff/pending`` stands as in 1.0.


Release 1.2
===========

Release 1.2 is commit d24ecb0; check it out with ``git checkout d24ecb0``. ``make release`` on a
clean clone of d24ecb0 with an empty build folder and the lock beside it (release-04) ended
``SIGNOFF PASS tnm-eco2: 30 passed`` with sign-off's release bars, the lock compared and the 30
figures recorded by the working copy's whole run (signoff-06) held; its layout equals signoff-06's
(DEF md5 18ed87b3, GDS digest f594d1e3). This section gives the change and the figures.

The change
----------

Release 1.2 keeps the function, the cells and the placement of release 1.1, and adds grid metal so
that the static IR drop stays within 3% on each rail at SS, the corner at which ``clk`` is signed
off. On the 1.1 layout VSS drops 3.11% (19.6 mV) at SS, at the SRAM of bank 3 (ir-05). Sign-off's
configuration of 1.2 (``signoff/tnm_eco2.toml``) judges the drop at SS, and at commit d24ecb0
``make signoff`` also runs the power and ir checks at TT and FF.

The ECO
-------

It is a metal-only ECO on the routed 1.1 database (``flow/tnm/grid_eco.tcl``), run by make after the
1.1 ECO and followed by the flow's fill, report and GDS merge steps. It adds:

* an M6 VSS strap through the square of each of the five VSS feed rows (y = 22.1, 62.2, 102.1,
  142.0 and 182.0 um, 0.208 or 0.288 um wide, six pieces), where the 1.1 grid had none within 0.5 to
  1.8 um
* 23,697 further rows of M6-M7 cuts, 80 nm apart as in the grid's stacks, at the crossings of M6 and
  M7 straps of one net

No M7 and no layer below M6 changes. The 572 signal nets whose M6 wires or via pads lay within 72 nm
of a new strap lost their displaced wiring and were routed again, in scratch layouts in which every
other net was held, over four passes until no pin access via had moved and the router's check of the
whole layout found no violation.

==========================  =============  ==========================================
ECO figure (release-04)     Measured       Goal (plan, Grid ECO size)
==========================  =============  ==========================================
cells_added                 0              0
cells_removed               0              0
cells_resized               0              0
cells_moved                 0              0
nets_rerouted               574            at most 574 (572 displaced nets, VDD, VSS)
Router violations           0              none
==========================  =============  ==========================================

The goal of ``nets_rerouted`` was 572 when the ECO first ran; sign-off also counts VDD and VSS, whose
wiring the new metal belongs to, and the goal became 574 for that reason (eco2-05). Sign-off's
``frozen`` check held the ports, netlist, clock tree, placement, base layers (the cells and fill),
pins, pin order, outline and every shape on M1 and V1 of the 1.1 layout, with no exception.

Drop budget
-----------

The drop at the worst SRAM of each rail at SS, shared among the layers of its path by taking out
their resistance from the feed points down (``scripts/ir_budget.py``; ir-05 and ir-06):

=====================================  ===================  ===================
Segment (SS)                           VSS at bank 3 (mV)   VDD at bank 4 (mV)
=====================================  ===================  ===================
M7 straps from the feed points         15.93 to 12.06       13.59 to 12.75
M6 straps                              2.32 to 2.17         2.47 to 2.49
Via stacks to the SRAMs' M4 bars       0.96 to 0.72         0.85 to 0.63
The SRAMs' M4 bars                     0.38 to 0.38         0.70 to 0.70
Rails and cell vias                    0.00                 0.00
Whole drop, 1.1 to 1.2                 19.58 to 15.33       17.62 to 16.58
=====================================  ===================  ===================

The feed-row straps let the current of the bank row reach the VSS feed points across M6, which took
3.9 mV off VSS's M7 share. The VDD feed rows in the bank row had straps already, so VDD gained from
the further cuts alone.

Figures
-------

Every figure is release-04's, which equals signoff-06's in each recorded figure, unless another
run is named.

===============================  ==========================================  ======================
Item                             1.2 (release-04)                            1.1 (release-03)
===============================  ==========================================  ======================
Static IR drop, SS               VDD 2.63% (16.6 mV), VSS 2.43% (15.3 mV)    2.80%, 3.11% (ir-05)
Static IR drop, TT               VDD 2.15%, VSS 1.98%                        2.28%, 2.53%
Static IR drop, FF               VDD 1.80%, VSS 1.66%                        2.00%, 2.12% (ir-05)
Setup, func SS                   +31.8 ps (TT +130.8, FF +177.4)             +31.3 ps
Hold, func FF                    +7.0 ps (6.971; SS +18.4, TT +12.3)         +7.0 ps (6.971)
Shift mode                       setup +6,430.5 ps (SS), hold +7.0 ps (FF)   +6,430.9 / +7.0 ps
DRC outside the stock rules      0 (eleven draws, 512 of 861, drc-05)        0
Router violations                0                                           0
Clock slew at TT                 41.6 ps                                     41.6 ps
Port register skew, SS           11.0 ps                                     11.0 ps
Power at the workload            146.2 mW at SS, 149.6 at TT, 159.6 at FF    149.6 mW at TT
Grid share, M6 and M7 (die)      24.0% and 29.8%                             23.2% and 29.8%
Grid share over the core box     25.1% and 31.1%                             24.2% and 31.1%
Placed cells, cell area          133,558; 24,468 um2 (60.4%)                 the same
Mutants killed                   93.3% (survivors 6, 13 and 93)              the same
===============================  ==========================================  ======================

What differs from 1.1
---------------------

* Six M6 VSS strap pieces and 23,697 rows of M6-M7 cuts are added; the 572 displaced signal nets
  are routed again, and no other net, no cell, no fill and no shape on M1 or V1 changes.
* The worst hold slack, 6.971 ps at FF, is at the same endpoint as in 1.0 and 1.1. At FF five
  endpoints under +12 ps lost 0.6 to 1.3 ps of hold through the displaced nets and the capacitance
  of the new straps (the lowest to 7.02 ps); setup gained 0.5 ps.
* The sign-off configuration is ``signoff/tnm_eco2.toml`` (with ``tnm_eco2_layout.toml``): the
  same locked limits, the design and netlist of 1.1, the drop judged at SS, a ``[frozen]`` table on
  the routed 1.1 layout with the layers M1 and V1 held and no exception, and goals of 0 cells and at
  most 574 nets. Its record is under tnm-eco2 in ``runs/signoff.csv``.
* At commit d24ecb0, ``make signoff`` judges 1.2 and then runs the power and ir checks at TT and FF,
  and ``make signoff-1.1`` and ``make signoff-1.0`` run the earlier releases. CI there judges the
  1.2 layout.

What was not run or stays open
------------------------------

* DRC judged 512 of the 861 windows in eleven draws on the 1.2 layout; 349 are unjudged, 269 of them
  in the bank row, where the new straps run, and 62 of the bank row's 82 windows with a new strap
  among them, and 46 of the 48 in the logic's edge columns (drc-05).
* CI of 1.2 took 32 min 4 s on a clean clone beside other runs (ci-06), over its 30-minute aim; with
  the ECO steps overlapped it took 24 min 50 s with the machine to itself (ci-07). On a slower day of
  the same machine it took 33 min 29 s (ci-09), and 26 min 24 s with the routing check on its own
  path (ci-10), so the margin rests on a free machine and its speed. The CI of record on 18acf06
  failed on a full disk (ci-08); CI now checks the free space first.
* Over the core box alone, the grid takes 31.1% of the M7 tracks, over the 30% share, as it has
  since 1.0; the limit is judged over the layer's tracks across the die (29.8%). The ECO adds no M7.
* VDD keeps 2.32 mV of the 3% at SS, which the chip above must leave to the block (review G5).
* The design review of the change came after the ECO script's first runs.
* Every SRAM figure rests on abstract models and is an estimate.
* The ``layout_equivalence`` row of ``signoff/pending`` stands as in 1.0.


Release 1.1
===========

Release 1.1 is commit 37674c7, the commit that the release run built. Check it out with ``git
checkout 37674c7`` (the repository carries no tags). **It is signed off: the release run on a clean
clone ended SIGNOFF PASS with sign-off's release bars, with the lock compared.**

The change
----------

Release 1.1 changes one outcome. A configuration beat with N = 0 keeps every row of the batch, in the
order of any other N (key order within a group, ties in ingest order), where release 1.0 kept one
row a group (Sialkota-TNM interface, section Differences from release 1.0). N = 1 to 127,
overflow, orphan rows, reset and every other outcome are as in 1.0. The change lies in the
configuration decode of the ingest unit and in each engine's group truncation, whose 7-bit row
count now stops at N (at 1 when N is 0), so that it holds a group of any length.

The ECO
-------

It is made as an ECO on the routed 1.0 database. The RTL, model and testbench changes are patches in
``eco/`` that make applies to a copy of the 1.0 sources, which is synthesized with the same script;
the 1.0 sources, scripts and targets are unchanged, and at commit 37674c7 ``make signoff-1.0`` still
runs 1.0's sign-off. The ECO copies the cones of the 22 register and clock gate pins whose function
changed (43 in the layout) from the new netlist, removes 43 cells that then drive nothing, places
the new cells where fillers were without moving any start cell, repairs the new paths, and routes
the touched nets incrementally, then takes the flow's fill and GDS merge steps.

==========================  ========  ======================
ECO figure (release run)    Measured  Goal (plan, ECO size)
==========================  ========  ======================
cells_added                 290       at most 1,200
cells_removed               43        at most 60
cells_moved                 0         0
cells_resized               0         reported
nets_rerouted               568       at most 3,000
Router violations           0         none
==========================  ========  ======================

Sign-off's ``frozen`` check held the ports, pins, pin order, outline, clock tree and placement of
the 1.0 routed database, with the 43 removed cells listed as the only exceptions. Sign-off's
``equiv`` proved the ECO's layout against the resynthesized patched netlist, and CI proved that
netlist against the patched RTL (two-step proof).

The release run
---------------

The run is release-03. A clean clone of commit 37674c7, with an empty build
folder and the lock beside it, ran ``make release`` once, alone on the machine, from 22:37 UTC on
2026-12-23:

* synthesis and the 1.0 flow to its GDS, the ECO's sources and netlist, and the ECO to its GDS;
* the project's checks on the ECO's layout: floorplan and scan targets, GDS layers, the four-state
  reset check on its netlist and the scan shift through all 16 chains, which passed;
* ``signoff run signoff/tnm_eco1.toml -j 4 --release``, which ended ``SIGNOFF PASS tnm-eco1: 30
  passed; not applicable: antenna, rebuilt, levels, faults`` after 5,650 s, with ``lock`` 1 of 1
  and ``record`` 30 of 30 (every figure equal to signoff-05's record);
* the clock report of ``clk`` at SS and FF.

``make release`` exited 0 at 00:27 UTC on 2026-12-24, after 110 minutes. A first start at commit
240b7f6 (release-02) failed at the start of sign-off, because ``make signoff`` did not write the
ECO's design description on a clean build folder; 37674c7 adds that step and nothing else.
Commits after 37674c7 change the documents, the run records and the project's own reset check on the
layout (which now also starts with the clock stopped), not the design, the flow, the ECO or the
sign-off configuration.

Figures
-------

Every figure is the release run's.

===============================  ==========================================  ====================
Item                             Release 1.1 (release-03)                    Release 1.0
===============================  ==========================================  ====================
Setup, func SS                   +31.3 ps (TT +130.0, FF +177.3)             +32.2 ps
Hold, func FF                    +7.0 ps (6.971; SS +18.4, TT +12.3)         +7.0 ps (6.971)
Shift mode                       setup +6,430.9 ps (SS), hold +7.0 ps (FF)   +6,431.7 / +7.0 ps
Static IR drop (TT)              VDD 2.28% (16.0 mV), VSS 2.53% (17.7 mV)    the same
DRC outside the stock rules      0 (173 of 861 windows)                      0
Router violations                0                                           0
Clock slew at TT                 41.6 ps                                     41.6 ps
Port register skew               11.0 ps (SS), 9.3 (TT), 9.9 (FF)            the same
Clock insertion, ``clk``         445.3 ps (SS), 321.7 (TT), 251.3 (FF)       445.0, 321.5, 251.2
Power at the workload, TT        149.6 mW, of which SRAMs 115.4 mW           149.5 mW
Synthesized cells                103,027 (39,280 registers)                  104,083
Placed cells, cell area          133,558; 24,468 um2 (60.4%)                 133,311; 24,449 um2
Die                              82,254 um2, aspect 2.00                     the same
Coverage                         lines 99.5%, branches 98.4%                 the same
Mutants killed                   93.3% (survivors 6, 13 and 93)              the same
===============================  ==========================================  ====================

The hold margin of 1.0 is not spent: the worst hold slack is 6.971 ps at FF in both modes, at the
same endpoint (an engine 0 tree node register) as in 1.0. The worst setup path now runs from the
merge N register to a survivor queue count, which the change touches. The synthesized cells are
fewer than 1.0's because the patched synthesis is a new netlist; the layout keeps 1.0's cells but
for the 43 removed and the 290 added.

What differs from 1.0
---------------------

* N = 0 keeps every row (the change above); the bench's N = 0 runs and the review's cases
  (Sialkota-TNM design review, section Release 1.1 change) cover it.
* The layout is 1.0's with 290 cells added and 43 removed; 568 nets were routed again.
* The sign-off configuration is ``signoff/tnm_eco1.toml``: the same locked limits, the patched
  design, the resynthesized netlist as ``files.synth``, a ``[frozen]`` table on the 1.0 routed
  database and the ECO's four goals. Its record is under tnm-eco1 in ``runs/signoff.csv``.
* CI judged the ECO's layout, the product of releases 1.1 and 1.2, and still ran 1.0's bench.

What was not run or stays open
------------------------------

* DRC judged 173 of the die's 861 windows in the release run; with nine more seeds (drc-01 and
  drc-02), 503 windows have been judged and 358 (41.6% of the die, most of them in the bank row)
  have not.
* The IR drop is judged at TT. At SS's power VSS drops 3.11%, over the 3% limit (ir-04, on the 1.0
  grid, which 1.1 keeps); at FF both rails pass.
* The ingest rate of long groups with N = 0 is an estimate of the cycle model.
* Every SRAM figure rests on abstract models and is an estimate.
* The ``layout_equivalence`` row of ``signoff/pending`` stands as in 1.0.
* ``make release`` does not build the hand-off views. CI built the ECO's and read them back.

Release 1.0
===========

Release 1.0 is the full-size Sialkota-TNM with two merge engines (``ENGINES`` = 2), hardened flat on
ASAP7 cut to M1 to M7, at 1.40 GHz (SS, 0.63 V, 100 C). It is commit cc3b765, the commit that the
release run built. The repository carries no tags, so a release is checked out by its commit
(``git checkout cc3b765``). **It is signed off: the release run ended SIGNOFF PASS with
sign-off's release bars.**

The release run
---------------

The run is release-01. A clean clone of commit cc3b765, with an empty build
folder, ran ``make release`` once on this machine (15 cores, 47 GB), from 00:34 UTC on 2026-12-23:

* synthesis and the flow to the routed, filled and merged GDS, with the ECO stage;
* the project's checks of the floorplan and scan targets, the GDS layers, the four-state reset and
  the scan shift through all 16 chains, which passed;
* the whole sign-off run, ``signoff run signoff/tnm.toml -j 4 --release``, which ended
  ``SIGNOFF PASS tnm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``
  after about 185 minutes;
* the clock report of ``clk`` at SS and FF.

``make release`` exited 0 at 04:07 UTC.

``make release`` is ``make signoff`` with ``--release`` added. Under the release bars sign-off runs
every check, refuses ``--only``, and also holds the main figures to ``runs/signoff.csv`` (its
``record`` check passed 30 of 30 figures). The plain ``make signoff`` is therefore the same run
without the last check, and it was not run a second time.

Sign-off found no lock to compare in the clean clone, which lies outside the project's working
folder, so ``lock`` was not applicable there. In the working copy ``signoff lock`` passes (``0 of 1
locked files are missing or changed``), and the locked limits file is committed unchanged.

The layout
----------

The release run rebuilt route-14. Its routed DEF and synthesized netlist are the same, byte for
byte, as those that signoff-04 judged, and its GDS is the same once the dates in its records are
zeroed (``scripts/gds_digest.py``; the two digests are ``c257983e3c96ed8880655bdffe4f0a53``).

Figures
-------

Every figure below is the release run's; each equals the figure of signoff-04 that the README
gives.

===============================  ==========================================  ====================
Item                             Release run                                 Limit or goal
===============================  ==========================================  ====================
Setup, func SS                   +32.2 ps (TT +131.5, FF +178.0)             met
Hold, func FF                    +7.0 ps (SS +18.9, TT +12.3)                met
Shift mode                       setup +6,431.7 ps (SS), hold +7.0 ps (FF)   met
Static IR drop                   VDD 2.28% (16.0 mV), VSS 2.53% (17.7 mV)    at most 3%
DRC outside the stock rules      0 (173 of 861 windows)                      none
Router violations                0                                           none
Clock slew at TT                 41.6 ps                                     at most 60 ps
Port register skew               11.0 ps (SS), 9.3 (TT), 9.9 (FF)            at most 35.7 ps
Clock insertion, ``clk``         445.0 ps (SS), 321.5 (TT), 251.2 (FF)       reported
Clock insertion, ``scan_clk``    513.6 ps (SS), 363.7 (TT), 280.3 (FF)       reported
Power at the workload, TT        149.5 mW, of which SRAMs 115.4 mW           reported
Die                              82,254 um2, aspect 2.00                     82,250 to 82,255; 1.99 to 2.01
Synthesized cells                104,083 (39,280 registers)                  at most 110,000
Placed cells, cell area          133,311; 24,449 um2 (60.4%)                 reported
SLVT share                       12.3% of 116,320 cells                      at most 32%
Coverage                         lines 99.5%, branches 98.4%                 met
Mutants killed                   93.3% (three survivors)                     met
===============================  ==========================================  ====================

The insertion figures are sign-off's mean register arrivals, and the power at SS and FF is in
power-01 (146.2 and 159.6 mW).

Open rows of signoff/pending
----------------------------

One row, the project's own, which sign-off does not read:

``layout_equivalence``
   a one-step proof of the routed netlist against the RTL ends inconclusive (exit 2 after 812 s,
   718 copied clock gates without a partner). CI proves it in two steps through the synthesized
   netlist (``make equivalence-layout``), and sign-off's ``equiv`` check passed in the release run.

What was not run
----------------

* DRC judged 173 of the die's 861 windows; the other windows were not judged.
* The antenna check had nothing to judge, since ASAP7 has no antenna rules, and ``frozen``,
  ``rebuilt``, ``levels`` and ``faults`` had nothing to judge either.
* The IR drop was judged at the typical corner only.
* Every SRAM figure rests on abstract models and is an estimate (timing, hold, power and so the
  IR drop near the SRAMs).
* ``make release`` does not build the hand-off views. Those of the route-14 layout were built and
  read back by CI on clean clones at a894c90 and at 15bb867 (whose build inputs equal cc3b765's); they
  are not committed.
* Sign-off's ``lock`` check had no lock to compare in the clean clone (see The release run).

Deliverables
------------

``make views`` builds the hand-off views from the routed database into ``build/views/``: the GDS,
the LEF abstract, Liberty and SPEF at SS, TT and FF, the routed netlist with and without supplies,
and the SDC of each mode. Sialkota-TNM integration notes tell the chip team how to place, clock,
reset, test and feed the block.
