drc-04: three more DRC draws over the metal of the grid ECO
===========================================================

Sign-off's drc check alone, ``signoff run signoff/tnm_eco2.toml --only drc --seed N -j 2 -D
layout=build/eco2-04/final --out build/drc2-seedN``, for seeds 5 and 6 from 10:43 and 10:53 UTC on
2026-12-24 and seed 7 from 12:07, beside the release run (release-04), on the saved copy of the
eco2-05 layout that drc-03 used (the same DEF as signoff-06's and release-04's, md5 18ed87b3).
Seeds 5 and 6 took about 64 and 61 minutes, seed 7 48 minutes.

==========  =======  ================================  ==================
Draw        Result   Markers in the stock rules        Rules outside them
==========  =======  ================================  ==================
seed 5      PASS     327,286 in 13 rules               none
seed 6      PASS     322,160 in 14 rules               none
seed 7      PASS     318,980 in 15 rules               none
==========  =======  ================================  ==================

release-04's own draw took the same 173 windows as signoff-06's (the default seed) and passed with
the same 318,190 markers in 16 stock rules, so it judged nothing new.

``runs/drc-04-windows.csv`` is the output of ``scripts/drc_windows.py`` for all seven draws on the
1.2 layout (signoff-06 and seeds 2 to 7; its first four draws are ``runs/drc-03-windows.csv``). The
parts of the die are those of drc-03, with the counts of ``runs/eco2-windows.csv``:

==================================  =======  ===================  ===================
Part of the die                     Windows  Judged, 4 draws      Judged, 7 draws
==================================  =======  ===================  ===================
Whole die                           861      402                  476 (385 not)
Logic, rows 0 to 11                 492      339                  390 (102 not)
of which the four edge columns      48       1                    1 (47 not)
Bank row, rows 12 to 20 (84 um)     369      63                   86 (283 not)
Windows with a new strap            205      97                   114 (91 not)
of which in the bank row            82       11                   16 (66 not)
Windows with rerouted wires         417      273                  319 (98 not)
==================================  =======  ===================  ===================

After seven draws 385 of the 861 windows have not been judged on the 1.2 layout: 283 of them in the
bank row, 66 of the bank row's 82 windows with a new strap among them, and 47 of the 48 windows in
the four edge columns of the logic, which the draws almost never take. Each further draw adds fewer
new windows (74 from seeds 5 to 7 against 229 from seeds 2 to 4), and the bank row stays the part
least often drawn. What drc-03 says of the unjudged windows' shapes holds: they hold no shape of a
kind that the judged windows lack.
