drc-09: a DRC draw with seed 5 on the release 1.3 layout
========================================================

``signoff run signoff/tnm.toml --only drc --seed 5 -j 8 -D layout=build/saved/layout-01 --out
build/drc-seed5`` on the saved copy of route-15's DEF and GDS (DEF md5 86e41fc5), from 11:19 UTC on
2026-12-25, beside the timing audit of the release run release-05. It passed in 2,130 s::

   PASS  drc          3 of 3 items passed, 2130 s
         note: the deck ran on 173 of the die's 861 windows; --seed draws others
         note: 321565 markers lie in 13 rules that stock blocks break too, and are not judged

With the default draw (signoff-09) and the draws of seeds 2 to 4 (drc-06 to drc-08), the 1.3 layout
has 443 of its 861 windows judged, 70 of the bank row's 369 (``runs/drc-09-windows.csv``, written by
``scripts/drc_windows.py --die 405.594 202.8`` from the five runs' window files). 418 windows are
unjudged, 299 of them in the bank row.
