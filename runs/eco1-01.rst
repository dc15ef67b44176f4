eco1-01: first functional ECOs for release 1.1
==============================================

The release 1.1 change (N = 0 keeps every row) goes onto the routed 1.0 database (route-14, the
layout of release-01) by ``flow/tnm/functional_eco.tcl``. These runs failed and shaped the script.
Figures are the flow's (extraction with its own rules, slow corner for setup, fast for hold).

Structural matching
-------------------

Synthesis of the patched copy gave 103,027 cells against 104,083 and renumbered every gate. A
comparison of the two netlists by structure (function of each gate, buffers transparent) marked
26,440 of 82,126 register pins as changed, because synthesis restructured logic that did not change.
The changed pins are now found by proof: the 1.0 netlist, with the edits so far, is proved against
the new one register by register, and the pins found to differ join the edits. The checker's random
search finds a few differences at a time; the proof passed in round 7 or 8 with 22 pins. A first
version missed the enables of clock gates, which the checker folds into the data of the registers
behind them; the pins on a register's clock path are now points too.

Reusing 1.0 gates
-----------------

With the copied cones joined to any 1.0 gate of the same structure, 95 cells were new. After the
first route, setup missed by 481.5 ps: the copied gates were all of the smallest drive, placed at the
middle of pins on both engines, and one path ran through a 1.0 OR2 and inverter that drive 34 and 16
loads (``space`` of the survivor FIFO to its ``queue_count``). With repair of the new cells only, it
stayed at -129.3 ps. Copying the cones back to registers, ports and macros (288 cells) took the first
route to -145.7 ps, and repair then met it.

Start cells moved
-----------------

The frozen check of the first layout that met timing failed on placement (6,056 start cells moved)
and on the clock tree (110 buffers moved), although the script legalized with every start cell
LOCKED. A count after each step showed that the moves came from hold repair, whose own legalization
pushed 18,664 start cells aside. Start cells are now LOCKED through repair as well, and fillers
within 2 um of the new logic are removed first, so that repair has room beside it. With them LOCKED
and no room, repair diverged (272, 542 and 591 cells in three rounds, -107.9 ps).

A hold margin of 10 ps also made repair buffer the 1.0 paths between 7.1 and 10 ps. The functional
ECO now repairs at 10 ps of setup and 0 ps of hold, below the 1.0 layout's own slack (18.7 and 7.1),
so it takes up only the paths it made.

==================================  ==========  ===========  ============  ===============
Run                                  New cells   Setup (ps)   Hold (ps)     Start cells moved
==================================  ==========  ===========  ============  ===============
reuse of 1.0 gates, no repair        95          -481.5       7.1           0
reuse, repair of new cells           158         -129.3       9.1           not counted
copy to registers, repair            458         +12.4        9.1           6,013 (sign-off)
start cells LOCKED, no room          >1,400      -107.9       7.1           0
==================================  ==========  ===========  ============  ===============
