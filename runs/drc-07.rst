drc-07: a DRC draw with seed 3 on the release 1.3 layout
========================================================

``signoff run signoff/tnm.toml --only drc --seed 3 -j 6 -D layout=build/saved/layout-01 --out
build/drc-seed3`` on the saved copy of route-15's DEF and GDS (DEF md5 86e41fc5, the layout of
signoff-09), from 08:52 UTC on 2026-12-25, beside the timing audit of signoff-09. It passed in
2,731 s::

   PASS  drc          3 of 3 items passed, 2731 s
         note: the deck ran on 173 of the die's 861 windows; --seed draws others
         note: 318218 markers lie in 13 rules that stock blocks break too, and are not judged

With the whole run's default draw (signoff-09) and the seed-2 draw (drc-06), the 1.3 layout has
363 of its 861 windows judged, 51 of the bank row's 369 (``runs/drc-07-windows.csv``, written by
``scripts/drc_windows.py --die 405.594 202.8`` from the three runs' window files). 498 windows are
unjudged, 318 of them in the bank row.
