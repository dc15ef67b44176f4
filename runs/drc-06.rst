drc-06: a DRC draw with seed 2 on the release 1.3 layout
========================================================

``signoff run signoff/tnm.toml --only drc --seed 2 -j 2 -D layout=build/saved/layout-01`` on a saved
copy of route-15's DEF and GDS (the layout of ci-12 and signoff-07), from 02:53 UTC on 2026-12-25,
beside signoff-07. It passed in 6,602 s, slowed by the runs beside it::

   PASS  drc          3 of 3 items passed, 6602 s
         note: the deck ran on 173 of the die's 861 windows; --seed draws others
         note: 309125 markers lie in 14 rules that stock blocks break too, and are not judged

Its 173 window files lie in 172 distinct die windows, 22 of them in the bank row. With the draw of
the whole run's default seed (signoff-07 and signoff-08 drew the same windows, and both passed),
the 1.3 layout has 287 of its 861 windows judged, 36 of the bank row's 369
(``runs/drc-06-windows.csv``, written by ``scripts/drc_windows.py`` from signoff-08's and this run's
window files). Draws with seeds 3 to 5 were started twice and stopped both times, to give the
memory and the cores to the whole sign-off runs; they judged nothing.
