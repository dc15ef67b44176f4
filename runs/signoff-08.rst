signoff-08: whole sign-off of route-15 again, not ended in the session
======================================================================

``signoff run signoff/tnm.toml -j 12 --record`` in the working copy at commit c992af1 (the sign-off
inputs of signoff-07), on route-15's layout, from 04:50 UTC on 2026-12-25, after signoff-07 was
stopped. Nothing heavy ran beside it until its own power, gatesim, ir, drc and routing checks had
passed; then the power and ir checks at TT and FF ran beside it one after the other (ir-07). The
lock beside the working copy was compared. Every check that ended passed::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 82 s
   PASS  design       14 of 14 items passed, 108 s
   PASS  bench        16 of 16 items passed, 154 s
   PASS  structure    6 of 6 items passed, 160 s
   PASS  placement    4 of 4 items passed, 183 s
   PASS  coverage     3 of 3 items passed, 269 s
   PASS  grid         7 of 7 items passed, 270 s
   PASS  crossings    4 of 4 items passed, 403 s
   PASS  equiv        6 of 6 items passed, 483 s
   PASS  mutants      2 of 2 items passed, 746 s
   PASS  macros       11 of 11 items passed, 1267 s
   PASS  rtl          7 of 7 items passed, 1303 s
   PASS  lvs          7 of 7 items passed, 1393 s
   PASS  gatesim      24 of 24 items passed, 1799 s
   PASS  electrical   13 of 13 items passed, 2098 s
   PASS  parasitics   3 of 3 items passed, 2106 s
   PASS  slack        42 of 42 items passed, 2126 s
   PASS  corners      11 of 11 items passed, 2128 s
   PASS  power        4 of 4 items passed, 2250 s
   PASS  ir           2 of 2 items passed, 2950 s
   PASS  drc          3 of 3 items passed, 3045 s
   PASS  routing      6 of 6 items passed, 3397 s

Frozen and rebuilt had nothing to judge, and the kit has no antenna rules. The timing audit (func
and shift at SS, one thread each), which the clocks, sdc, constrained and exceptions checks wait for,
started at 05:27 and had not ended when the session closed at about 07:10, which also ended the
run, so goals and record were not reached and ``runs/signoff.csv`` was not written. In 1.2 the audit
took about 90 minutes (release-04). Release 1.3 therefore has no SIGNOFF PASS yet.

Compared with signoff-07, the same checks passed with the same outcome; the drc draw judged the same
173 windows (drc-06 counts them with its own).
