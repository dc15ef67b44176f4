ci-05: CI on a clean clone of 5f97e08 (layout reset check with the clock stopped)
=================================================================================

``.ci/run`` on a clean clone of commit 5f97e08 with an empty home and the CI's ``PATH``, from 01:50
UTC on 2026-12-24, with nothing else running. It passed (exit 0) in 24 min 47 s (1,487 s; ci-04
1,531 s). Its steps took 1 + 1 s (model tests), 38 s (bench of 1.0), 502 s (function checks of 1.1),
256 s (1.0 flow), 225 s (ECO to GDS), 786 s (early sign-off), 1,003 s (sign-off layout checks and
proof), 37 s (two-step proof), 3 s (reset check), 21 s (scan shift), 35 s (views) and 47 s
(floorplan and GDS layer checks).

The ECO's routed DEF and resynthesized netlist equal release-03's byte for byte. The reset check on
the ECO's netlist ran with the clock stopped at first, passed, and failed on both broken copies, as
it must::

   RESET CHECK PASS: no control output unknown in 50 cycles after reset
   RESET CHECK FAIL: a control output was unknown in 50 of 50 cycles after reset
   SETN of u_reset_sync.u_second tied high
   at                 2100 with the clock stopped: ingest_tready x result_tvalid x
   RESET CHECK FAIL: with the clock stopped, rst_n low did not take ingest_tready and result_tvalid to 0

(the first FAIL is the copy whose ``result_tlast`` register has no reset; the second is the copy
without the synchronizer's preset). Run with the clock going from the start, the check passes that
second copy, which is why it now starts with the clock stopped.
