drc-08: a DRC draw with seed 4 on the release 1.3 layout
========================================================

``signoff run signoff/tnm.toml --only drc --seed 4 -j 6 -D layout=build/saved/layout-01 --out
build/drc-seed4`` on the saved copy of route-15's DEF and GDS (DEF md5 86e41fc5), from 09:49 UTC on
2026-12-25, beside the end of signoff-09's timing audit and then beside the release run release-05,
which slowed it. It passed in 3,508 s::

   PASS  drc          3 of 3 items passed, 3508 s
         note: the deck ran on 173 of the die's 861 windows; --seed draws others
         note: 321326 markers lie in 16 rules that stock blocks break too, and are not judged

With the default draw (signoff-09) and the draws of seeds 2 (drc-06) and 3 (drc-07), the 1.3 layout
has 409 of its 861 windows judged, 60 of the bank row's 369 (``runs/drc-08-windows.csv``, written by
``scripts/drc_windows.py --die 405.594 202.8`` from the four runs' window files). 452 windows are
unjudged, 309 of them in the bank row.
