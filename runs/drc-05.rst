drc-05: four more DRC draws over the metal of the grid ECO
==========================================================

Sign-off's drc check alone, ``signoff run signoff/tnm_eco2.toml --only drc --seed N -j 2 -D
layout=build/eco2-04/final --out build/drc2-seedN``, for seeds 8 to 11 side by side from 16:28 UTC
on 2026-12-24, on the saved copy of the 1.2 layout that drc-03 and drc-04 used (the same DEF as
signoff-06's, release-04's and ci-10's, md5 18ed87b3). Each took 54 to 57 minutes (3,261 to 3,430 s).

==========  =======  ================================  ==================
Draw        Result   Markers in the stock rules        Rules outside them
==========  =======  ================================  ==================
seed 8      PASS     314,416 in 13 rules               none
seed 9      PASS     317,689 in 16 rules               none
seed 10     PASS     322,009 in 14 rules               none
seed 11     PASS     309,436 in 16 rules               none
==========  =======  ================================  ==================

``runs/drc-05-windows.csv`` is the output of ``scripts/drc_windows.py`` for the four draws; with
``runs/drc-04-windows.csv`` (signoff-06 and seeds 2 to 7) it gives the windows of eleven draws on the
1.2 layout. The parts of the die are those of drc-03 and drc-04 (the four edge columns are columns
0, 1, 39 and 40 of the logic rows), with the counts of ``runs/eco2-windows.csv``:

==================================  =======  ===================  ===================
Part of the die                     Windows  Judged, 7 draws      Judged, 11 draws
==================================  =======  ===================  ===================
Whole die                           861      476 (385 not)        512 (349 not)
Logic, rows 0 to 11                 492      390 (102 not)        412 (80 not)
of which the four edge columns      48       1 (47 not)           2 (46 not)
Bank row, rows 12 to 20 (84 um)     369      86 (283 not)         100 (269 not)
Windows with a new strap            205      114 (91 not)         127 (78 not)
of which in the bank row            82       16 (66 not)          20 (62 not)
Windows with rerouted wires         417      319 (98 not)         337 (80 not)
==================================  =======  ===================  ===================

The four draws judged 36 windows that no earlier draw on 1.2 had judged (10, 12, 5 and 9 in turn),
against 74 from seeds 5 to 7. After eleven draws 349 of the 861 windows are unjudged: 269 in the bank
row, 62 of its 82 windows with a new strap among them, and 46 of the 48 windows in the logic's edge
columns. The draws keep adding fewer windows, and the bank row and the edge columns stay the parts
least often drawn, so further draws of this kind would judge them slowly. What drc-03 says of the
unjudged windows' shapes holds: they hold no shape of a kind that the judged windows lack.
