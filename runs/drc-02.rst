drc-02: DRC with six more seeds on the release 1.1 layout
=========================================================

Sign-off's drc check alone, ``signoff run signoff/tnm_eco1.toml --only drc --seed N -j 2 --out
build/drc-seedN`` for seeds 5 to 10, six side by side, on the layout of the release run (release-03,
in its clean clone), from 00:55 UTC on 2026-12-24. Each took about 52 minutes (3,062 to 3,115 s).
Each run draws 173 of the die's 861 windows and runs the kit's deck on them.

=========  =======  ================================  ==================
Seed       Result   Markers in the stock rules        Rules outside them
=========  =======  ================================  ==================
5          PASS     297,774 in 13 rules               none
6          PASS     293,135 in 14 rules               none
7          PASS     289,983 in 15 rules               none
8          PASS     286,358 in 13 rules               none
9          PASS     288,566 in 16 rules               none
10         PASS     293,108 in 14 rules               none
=========  =======  ================================  ==================

Every run also passed ``gds/wires`` and ``gds/cells``. No rule outside the stock set broke, so there
was nothing to fix.

``runs/drc-02-windows.csv`` is the output of ``scripts/drc_windows.py`` for these six runs and for
the release run's default draw, which judged the same 171 windows as signoff-05's (drc-01). With
drc-01's four draws, ten draws have judged 503 distinct windows, so 358 of the 861 (41.6% of the
die) have not been judged in any run. The draws are not uniform over the die:

==================================  =======  ======  ===========
Part of the die                     Windows  Judged  Not judged
==================================  =======  ======  ===========
Logic, rows 0 to 11                 492      410     82
of which the four edge columns      48       2       46
Bank row, rows 12 to 20 (84 um)     369      93      276
==================================  =======  ======  ===========

Six draws added 101 windows to drc-01's 402. More draws can be expected to add fewer: the draws
have covered the inner logic but for 36 windows, and they seldom reach the bank row, where sign-off
takes the SRAMs as black boxes (their pins only) under the grid's straps, or the edge columns. The counts rest
on the script's mapping of files to windows, which sign-off does not report.
