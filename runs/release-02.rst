release-02: make release of 1.1 on a clean clone of 240b7f6 (failed: no ECO design description)
===============================================================================================

A clean clone of commit 240b7f6 with an empty build folder, placed so that the lock lies
beside it (a link), ran ``make release`` from 22:21 UTC on 2026-12-23, alone on the
machine. It stopped after 9 min 53 s.

The flow rebuilt 1.0, the ECO ran to its GDS, and the project's checks on the ECO's layout passed::

   ok   scan chains: 16 chains of 2454 to 2455 flops (0.04% apart), all from scan_in to scan_out, 39278 of 39278 scan flops
   ok   SLVT share: 20.3% of 133541 cells (at most 32%)
   PASS: no shape on M8, M9, V7, V8, V9 in .../build/eco1/final/tnm.gds
   RESET CHECK PASS: no control output unknown in 50 cycles after reset
   scan shift: shift took 3 s, SCAN SHIFT PASS: 16 chains, 4974 shift cycles

Sign-off then stopped at once: every check ended ``error run: design: there is no file
build/eco1/design.json``, and the run ended ``SIGNOFF FAIL tnm-eco1 (not signed off)``.

Cause: the ECO's design description, which the sign-off configuration names, is written by the
``eco-sources`` target, and ``make signoff`` did not depend on it. In the working copy, and in CI
(``ci-function`` depends on it), an earlier target had written it, so signoff-05 did not show the
miss. Fix: ``signoff`` depends on ``eco-sources``. The release run is made again from the commit
with the fix.
