ci-07: CI of release 1.2 on a clean clone, with the ECO steps overlapped
========================================================================

``.ci/run`` on a clean clone of commit 317718f (release 1.2, d24ecb0, with the make changes of
90c060a and 317718f) with an empty home and the CI's ``PATH``, from 14:03 UTC on 2026-12-24, with the
machine to itself. It passed (exit 0) in 24 min 50 s (1,490 s), within the 30-minute aim.

The make changes: the 1.1 synthesis runs beside the 1.0 flow, and the 1.1 edits beside the 1.0 GDS
merge; the 1.1 ECO starts from the routed 1.0 database (``make routed``), so the 1.0 GDS, which
ci-06 merged twice, is merged once; and the copy of the sources no longer counts the byte code that
the model's tests leave beside them, which in ci-06 had made a later make copy the sources again
and synthesize them again while the function checks read the copy. Here the copy was made once,
at 14:03.

===========================================  ========  ========
Step                                         ci-06     ci-07
===========================================  ========  ========
Bench of 1.0                                 44 s      33 s
Function checks (1.2 configuration)          563 s     413 s
Long-group rate bench and its faulty runs    1 s       1 s
1.0 flow (ci-07 to routing, 1.1 synthesis)   318 s     209 s
1.0 GDS beside the 1.1 edits                 n/a       127 s
ECOs to GDS                                  532 s     247 s
Early sign-off                               848 s     695 s
Sign-off layout checks and proof             1,070 s   903 s
Two-step proof, reset, scan, views, GDS      197 s     133 s
Whole run                                    1,924 s   1,490 s
===========================================  ========  ========

The critical path is the same: the 1.0 flow, the edits, the two ECOs and sign-off's layout checks,
whose routing check took 899 s. Every step was faster than in ci-06, which ran beside other work;
the saving from the overlap and the single merge is about 90 s of the 434, and the rest is the free
machine.

The grid ECO's layout equals signoff-06's and release-04's (DEF md5 18ed87b3). On it sign-off's
placement, macros, grid, routing, equiv and frozen checks passed (frozen 10 of 10), as did the early
checks, the two-step proof, the reset check with both broken copies failing, the scan shift through
16 chains, the views, and the floorplan, grid share and GDS layer checks::

   Router check: 0 violations, 0 displaced nets to route again
   Pin access changed on 0 of 572 nets
   Components: as in the start layout
   M7 over the core (4.32 to 401.27 by 2.16 to 200.61 um): grid metal  22.2% of the tracks, tracks taken  31.1%
   PASS  frozen       10 of 10 items passed, 248 s
   PASS  routing      6 of 6 items passed, 899 s

The rate bench passed and failed, as it must, on both faulty runs. ``lock`` was not applicable: the
clone has no lock beside it.
