ci-04: CI on a clean clone of release 1.1 (37674c7) on a new machine
=====================================================================

``.ci/run`` on a clean clone of commit 37674c7 with an empty home and the CI's ``PATH``, from 00:28
UTC on 2026-12-24, on a newly provisioned machine of the same kind (15 cores, 47 GB), with nothing
else running. It passed (exit 0) in 25 min 31 s. The CI is unchanged since ci-03 (37674c7 changes
only the ``signoff`` target, which CI does not run).

========================================  =========  =========
Step                                      ci-03 (s)  ci-04 (s)
========================================  =========  =========
model tests of 1.0 and of 1.1             1 + 1      1 + 1
bench of 1.0 (sign-off design and bench)  48         43
function checks of 1.1                    559        528
1.0 flow, synthesis to GDS                315        270
1.0 flow settings                         1          1
ECO to GDS                                240        208
early sign-off on the ECO's DEF           993        832
sign-off layout checks and proof          1252       1042
two-step proof against the patched RTL    41         42
reset check on the ECO's netlist          3          1
scan shift through 16 chains              28         30
hand-off views with their read-back       32         40
floorplan and GDS layer checks            58         49
whole CI                                  1812       1531
========================================  =========  =========

The critical path is the same as in ci-03: the 1.0 flow, the ECO and sign-off's layout checks
(270 + 208 + 1,042 s of the 1,531). Each of them ran 13 to 17% faster than in ci-03 with the same
inputs and the same thread counts, so the gain is the machine's, not the CI's; on this machine the
run is within the 30-minute aim, and on the earlier one it was 12 s over it.
