eco1-03: the functional ECO repairs its own misses
==================================================

``make eco-gds`` at commit 990e71c on the route-14 database, with the ECO's repair loop changed after
eco1-02. Figures are the flow's (its own extraction, slow corner for setup, fast for hold), and the
frozen figures are sign-off's (``--only frozen,goals`` on this layout).

Cause
-----

In eco1-02 the first repair round inserted 542 hold buffers while no hold endpoint failed (worst
hold +7.1 ps): hold repair, even at a margin of 0, pads endpoints that meet hold narrowly, about a
thousand of them on 1.0 paths. With every start cell LOCKED and fillers cleared only near the new
logic, those buffers were legalized wherever room was left, far from their drivers. Their 1.0
drivers (INVxp33 gates and scan flops, all dont_touch) then drove 40 to 110 um of wire, against 0.4
to 4 um in 1.0: 35 slew misses that no later round could repair, since the drivers may not be
resized. The fill step's repair then fixed them with about 1,000 more cells.

Change
------

- Hold repair runs only when a hold endpoint fails.
- After each round's route and extraction, the misses are counted as the fill step counts them
  (failing setup and hold endpoints at each corner, slew and capacitance misses by pin), and the
  rounds go on (at most eight) until none is left and setup has its 10 ps margin, or a round
  changes nothing. The report lists what is left for the fill step.

Result
------

One repair round (42 cells sized or added) left nothing to repair; the ECO took 23 s, ``make
eco-route`` 50 s and ``make eco-gds`` 85 s. The fill step passed the database through unchanged.

===============================  ===========  ===========
Figure                            eco1-02      eco1-03
===============================  ===========  ===========
New logic cells                   958          290
Nets routed again by the ECO      1,740        472
Repair rounds                     5            1
Left for the fill step            35 slews,    none
                                  1 setup
Fill step's repair                1,007 cells  nothing
Setup, slow corner (ps)           +9.7         +12.6
Hold, fast corner (ps)            +7.1         +7.1
Hold, slow corner (ps)            +17.9        +18.0
Router violations                 0            0
===============================  ===========  ===========

Sign-off's frozen check passed (7 of 7, the 43 removed cells under except), and the goals:

====================  ========  ========  ==================
Figure                eco1-02   eco1-03   Goal (plan)
====================  ========  ========  ==================
cells_added           1,965     290       at most 1,200
cells_removed         43        43        at most 60
cells_resized         0         0
cells_moved           0         0         0
nets_rerouted         5,737     568       at most 3,000
====================  ========  ========  ==================

Both goals that eco1-02 missed are met, and their rows are gone from ``signoff/pending``. The first
``make signoff`` on this layout stopped in the project's floorplan check, which compares with the
1.0 floorplan's DEF that only the CI's flow step had written; the target now writes it.
