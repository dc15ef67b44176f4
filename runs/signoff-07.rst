signoff-07: whole sign-off of route-15, stopped by the out-of-memory killer
===========================================================================

``signoff run signoff/tnm.toml -j 8 --record`` in the working copy at commit 533110d, on the layout
of route-15 (the same DEF and GDS as ci-12), from 02:25 UTC on 2026-12-25, with the lock beside the
working copy. It did not end. At 04:49, while its two timing audits (func and shift at SS, one
thread each) were still running, the kernel's out-of-memory killer stopped sign-off's own process
(11 GB resident), because two power and ir runs at TT and FF (two compilations of the workload of
about 4 GB each) and three further DRC draws (about 4 GB each) had been started beside it on a
machine of 47 GB. No verdict and no record were written. The checks that had ended had all passed::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 91 s
   PASS  size         2 of 2 items passed, 94 s
   PASS  structure    6 of 6 items passed, 168 s
   PASS  bench        16 of 16 items passed, 187 s
   PASS  placement    4 of 4 items passed, 279 s
   PASS  coverage     3 of 3 items passed, 327 s
   PASS  grid         7 of 7 items passed, 362 s
   PASS  crossings    4 of 4 items passed, 483 s
   PASS  equiv        6 of 6 items passed, 620 s
   PASS  rtl          7 of 7 items passed, 2033 s
   PASS  macros       11 of 11 items passed, 2055 s
   PASS  electrical   13 of 13 items passed, 2393 s
   PASS  parasitics   3 of 3 items passed, 2410 s
   PASS  slack        42 of 42 items passed, 2433 s
   PASS  corners      11 of 11 items passed, 2436 s
   PASS  lvs          7 of 7 items passed, 2576 s
   PASS  power        4 of 4 items passed, 3001 s
   PASS  gatesim      24 of 24 items passed, 3446 s
   PASS  ir           2 of 2 items passed, 4022 s
   PASS  routing      6 of 6 items passed, 4900 s
   PASS  mutants      2 of 2 items passed, 5619 s
   PASS  drc          3 of 3 items passed, 5623 s
         note: the deck ran on 173 of the die's 861 windows; --seed draws others
         note: 314945 markers lie in 16 rules that stock blocks break too, and are not judged
   EXIT 137

Frozen and rebuilt had nothing to judge, and the kit has no antenna rules. Not ended: clocks, sdc,
constrained and exceptions (the timing audit, 100 minutes in when it was stopped), goals and record.

The timing and IR figures below were read from the run's reports (the worst of each report), and a
partial run of the slack, electrical, power and ir checks on the same layout before it gave the same
ones. They are not in ``runs/signoff.csv``.

=============================  ===================================  =================================
Figure                         route-15 (this run)                  release 1.2 (release-04)
=============================  ===================================  =================================
Setup, func                    +27.6 ps SS, +127.1 TT, +168.2 FF    +31.8 ps SS, +130.8 TT, +177.4 FF
Hold, func                     +4.4 ps FF, +19.8 SS, +12.6 TT       +7.0 ps FF, +18.4 SS, +12.3 TT
Shift, setup SS and hold FF    +6,398.7 ps and +4.4 ps              +6,430.5 ps and +7.0 ps
Static IR drop at SS           VDD 2.71% (17.1 mV), VSS 2.44%       VDD 2.63% (16.6 mV), VSS 2.43%
                               (15.4 mV)                            (15.3 mV)
=============================  ===================================  =================================

VDD keeps 1.8 mV of the 3% limit (18.9 mV) at SS, against 2.3 mV in release 1.2. Hold at FF is met
with the 8 ps uncertainty of the constraints, by 4.4 ps, 2.6 ps less than in releases 1.0 to 1.2.

Sign-off began again as signoff-08, alone on the machine apart from light work.
