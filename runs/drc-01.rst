drc-01: DRC with other seeds on the release 1.1 layout
======================================================

Sign-off's drc check alone, ``signoff run signoff/tnm_eco1.toml --only drc --seed N --out
build/drc-seedN``, on the eco1-03 layout (the GDS that signoff-05 judged), on 2026-12-23, beside the
whole sign-off run: seed 2 at ``-j 4`` (26 minutes), seeds 3 and 4 at ``-j 2`` (54 and 55 minutes).
Each run draws 173 of the die's 861 windows of about 10 um (a fifth) and runs the kit's deck on them.

=========  =======  ================================  ==================
Seed       Result   Markers in the stock rules        Rules outside them
=========  =======  ================================  ==================
default    PASS     289,598 in 16 rules (signoff-05)  none
2          PASS     287,136 in 16 rules               none
3          PASS     290,329 in 12 rules               none
4          PASS     294,270 in 16 rules               none
=========  =======  ================================  ==================

Every run also passed ``gds/wires`` and ``gds/cells`` (the GDS holds every wire, via, pin and cell
of the database). No rule outside the stock set broke, so there was nothing to fix.

``scripts/drc_windows.py`` names the window of each file that the deck ran on (the centre of its
shapes on the clipped layer 7/0), and ``runs/drc-01-windows.csv`` is its output for the four runs.
Any two draws share 60 to 67 windows. Together the four judged 402 distinct windows, so 459 of the
861 (53% of the die) have not been judged in any run. The count rests on that mapping of files to
windows, which the script derives and sign-off does not report.
