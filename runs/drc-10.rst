drc-10: DRC draws with seeds 6 and 7 on the release 1.3 layout
==============================================================

``signoff run signoff/tnm.toml --only drc --seed S -j 6 -D layout=build/saved/layout-01 --out
build/drc-seedS`` for S = 6 and 7, side by side, on the saved copy of route-15's DEF and GDS (DEF
md5 86e41fc5), from 11:56 UTC on 2026-12-25, beside the timing audit of the release run release-05.
Both passed::

   seed 6:  PASS  drc          3 of 3 items passed, 2446 s
            note: the deck ran on 173 of the die's 861 windows; --seed draws others
            note: 322458 markers lie in 16 rules that stock blocks break too, and are not judged
   seed 7:  PASS  drc          3 of 3 items passed, 2458 s
            note: the deck ran on 173 of the die's 861 windows; --seed draws others
            note: 313069 markers lie in 13 rules that stock blocks break too, and are not judged

With the default draw (signoff-09) and the draws of seeds 2 to 5 (drc-06 to drc-09), the 1.3 layout
has 482 of its 861 windows judged, 86 of the bank row's 369 (``runs/drc-10-windows.csv``, written by
``scripts/drc_windows.py --die 405.594 202.8`` from the seven runs' window files). 379 windows are
unjudged, 283 of them in the bank row.
