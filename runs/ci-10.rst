ci-10: CI with the routing check on its own path, 26 min 24 s
==============================================================

``.ci/run`` on a clean clone of commit aabf892 with an empty home and the CI's ``PATH``, from 16:01
UTC on 2026-12-24, with the machine to itself. It passed (exit 0) in 26 min 24 s (1,584 s), within
the 30-minute aim by 3 min 36 s, on the same machine on which ci-09 took 33 min 29 s. The
free-space check read 91 GB free, and ``build/`` held 18 GB at the end.

What changed since ci-09, none of it in a result:

- The 1.1 ECO's proof rounds start from the committed list of points (under ``tools/``, written by
  ``make eco-points-seed``), and the proof passed in its first round with the same ``edits.tcl``
  (md5 de3cb5c7, as in ci-09).
- Sign-off's routing check runs in a sign-off run of its own, on the 1.2 DEF, at normal priority;
  the 1.2 GDS merge, the other layout checks and the function checks run beside it under ``nice
  -n 10``.

Two runs of the routing check alone, on the saved copy of the 1.2 layout (build/eco2-04/final),
measured its floor before this run:

- rt-01, with ``-j 12``: 1,000 s. It checks twelve strips one after another at four threads each,
  whatever ``-j`` gives, so more cores do not shorten it; its preparation of the nets took 40 s.
- rt-02, with the DEF alone in the layout folder: passed in 958 s, so the check needs no GDS and
  may start before the merge.

===========================================  ========  ========  ========
Step                                         ci-07     ci-09     ci-10
===========================================  ========  ========  ========
Bench of 1.0                                 33 s      57 s      43 s
Function checks (1.2 configuration)          413 s     594 s     527 s
1.0 flow to routing, 1.1 synthesis           209 s     337 s     258 s
1.0 GDS beside the 1.1 edits                 127 s     179 s     30 s
ECOs to the 1.2 DEF (ci-07, ci-09: GDS)      247 s     352 s     291 s
1.2 GDS, beside the routing check            n/a       n/a       24 s
Early sign-off                               695 s     884 s     923 s
Sign-off layout checks and proof             903 s     1,131 s   283 s
Sign-off routing check, in its own run       n/a       n/a       999 s
Whole run                                    1,490 s   2,009 s   1,584 s
===========================================  ========  ========  ========

The critical path is now the flow to the 1.2 DEF (580 s) and the routing check (999 s). The check's
preparation of the nets took 37 s, as alone (rt-01), against 3.5 minutes in ci-09. Its strips took
the same time as alone, so the remaining margin rests on the machine's speed: the check took 899 s
in ci-07 and 999 s here.

The grid ECO's layout equals release-04's: DEF md5 18ed87b3, and GDS digest f594d1e3 by
``scripts/gds_digest.py``. Its router check ended at 0 violations after four rounds, pin access
changed on none of the 572 nets, and the components are those of the start layout. Sign-off's
placement, macros, grid, routing, equiv and frozen checks passed (frozen 10 of 10), as did the
early checks, the two-step proof, the reset check with both broken copies failing, the scan shift,
the views, and the floorplan, grid share and GDS layer checks with their broken copies failing.
The rate bench failed, as it must, on both faulty runs. ``lock`` was not applicable: the clone has
no lock beside it::

   Router check: 0 violations, 0 displaced nets to route again
   Pin access changed on 0 of 572 nets
   Components: as in the start layout
   PASS  frozen       10 of 10 items passed, 279 s
   PASS  routing      6 of 6 items passed, 997 s
   CI step sign-off routing check: 999 s, exit 0
