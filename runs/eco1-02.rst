eco1-02: the release 1.1 ECO on the 1.0 layout
==============================================

``make eco-gds`` at commit 72afab5 on the 1.0 database rebuilt from the same sources (route-14). The
edits (``make eco-edits``) passed the proof in round 7 with 22 changed pins. The functional ECO
(``flow/tnm/functional_eco.tcl``, 58 s on 8 threads) then ran:

- 288 copied cells, 43 moved pins (the 22 and the tree builder's copies of two clock gates each), 43
  dead cells removed, 0 start cells moved at any step;
- a first route at -145.7 ps of setup, and five rounds of repair of the new cells (584, 178, 19, 4
  and 1 cells changed) that ended at -2.2 ps of setup and +7.1 ps of hold, with 958 new cells in all;
- incremental global and detailed routing of 1,740 nets, with no router violation.

It left one setup endpoint at -2.2 ps and 35 slew misses. The fill step's repair ECO, unchanged from
1.0, then repaired them (1,007 cells new, resized or moved, 1,824 nets routed again) and left none.

===============================  ===========  ===========  ============
Figure (flow extraction)          1.0          after ECO    after fill
===============================  ===========  ===========  ============
Setup, slow corner (ps)           +18.7        -2.2         +9.7
Hold, fast corner (ps)            +7.1         +7.1         +7.1
Hold, slow corner (ps)            +18.4        +17.9        +17.9
Slew misses                       0            35           0
Router violations                 0            0            0
===============================  ===========  ===========  ============

Sign-off's frozen check on this layout, before the except list was written, passed ports, pins, pin
order, outline and the clock tree, and failed placement only on the 43 removed cells. Its figures:

====================  ======  ==================
Figure                Value   Goal (plan)
====================  ======  ==================
cells_added           1,965   at most 1,200
cells_removed         43      at most 60
cells_resized         0
cells_moved           0       0
nets_rerouted         5,737   at most 3,000
====================  ======  ==================

Two goals are missed. About 1,000 of the added cells and most of the extra nets come from the fill
step's repair of the 35 slew misses, which the functional ECO should have repaired itself: its last
round of repair runs before the last route, and the slews that the route leaves are not looked at
again. Both misses stand in ``signoff/pending``. The hold margin of 1.0 (+7.1 ps in the flow, +7.0
ps at sign-off) is unchanged in the flow's figures; sign-off's slack check has not yet run on this
layout.

Not run yet on this layout: the whole sign-off (timing, DRC, LVS, IR, power, gatesim), so release
1.1 is not signed off.
