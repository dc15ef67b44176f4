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

The 16 banks fill the north edge of the block, and M5 to M7 pass over them. Top-level routes over
the block compete with its own M6 and M7 straps for those tracks (see Power).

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

Clock and reset
===============

``clk`` enters at the south centre (position 262, 12.7 um west of the centre line) and runs to the
clock mux at the block's centre, which is the root of the tree. The port budgets are taken from the
mean clock arrival at the port registers, so the top balances its clock to the block's clock pin
with the latency in the block's Liberty views. ``scan_clk`` is used only in shift and is
asynchronous to ``clk``.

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

``rst_n`` is asserted asynchronously and must stay low for at least 4 ``clk`` cycles. It must also
reset the ingest source and the result sink. With ``scan_mode`` high the reset synchronizer is
bypassed and every clock gate in the block is open. A reset drops the batch in flight and can stop
the result stream without ``result_tlast``, so a sink that is not reset would join the cut batch to
the next one. While the block is in reset, ``ingest_tready`` and ``result_tvalid`` are low.

Host batch size
===============

A partition takes 256 rows and 16 runs, and all rows of a group land in one partition. The host
therefore sizes a batch of random groups by the rows a group has over all runs, from the table in
Sialkota-TNM interface, section Host batch size. At one row a group the limit is about 3,360 rows,
and at 128 rows a group it is 384. Large groups can overflow a small batch. A batch that ends with
``result_tuser`` = 1 can be sent again with another seed, which splits a crowded partition.

Hand-off views
==============

``make views`` builds the views from the routed database and writes them to ``build/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``tnm.gds``
   * - abstract
     - ``tnm.lef``
   * - timing, slow and fast corners
     - ``tnm_slow.lib``, ``tnm_fast.lib``
   * - netlist
     - ``tnm.v``
   * - parasitics
     - ``tnm.spef``
   * - constraints
     - ``tnm_func.sdc``, ``tnm_shift.sdc``

Each Liberty view is written from its own corner. The SRAM figures inside them rest on abstract
macro models and are estimates.

Power
=====

The block's grid is M1 rails and VDD and VSS straps on M6 and M7. The chip feeds it at points on the
M7 straps, every 40 um in x and y. The block's static IR limit of 3% of the supply on each rail
covers only its own drop, from those feed points to the cells. The drop of the chip's grid down to
the feed points adds to it, since the drops of the levels add. The chip must therefore budget its
own share with the block's 3% on top. The block's IR run uses 3.0 mW for each bank and 1.0 mW for
the descriptor SRAM, 49 mW of macros in all (estimates), and the cell activity of the workload run.

Each net has a pair of M7 straps every 8 um and an M6 strap every 4.32 um. The grid takes 12.7% of
the M6 tracks and 26.8% of the M7 tracks (route-04), which is what top-level routes over the block
must share with. The feed points for the IR run are written from the layout. The
IR drop has not yet been judged at sign-off.

Not yet measured
================

The synthesis (synth-02, 104,520 cells at ``ENGINES`` = 2), the outline and the chains (place-04),
the grid share (route-04) and the routed timing are measured. Sign-off's extracted timing passed
setup and hold in both modes at every corner in the first whole sign-off run (run1), with the port
budgets as above. The following are still open:

* the static IR drop at the workload,
* the clock latency and power that the Liberty views will carry,
* DRC and LVS of the GDS, which the first whole sign-off run did not finish.
