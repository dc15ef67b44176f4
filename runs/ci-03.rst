ci-03: CI on a free machine with the early sign-off beside the layout checks
============================================================================

``.ci/run`` on a clean clone of commit fdd3bfb with an empty home and the CI's ``PATH``, on this
machine with nothing else running, from 21:07 UTC on 2026-12-23. It passed (exit 0) in 30 min 12 s.

========================================  =========  =========  =========
Step                                      ci-01 (s)  ci-02 (s)  ci-03 (s)
========================================  =========  =========  =========
model tests of 1.0 and of 1.1             1 + 1      1 + 2      1 + 1
bench of 1.0 (sign-off design and bench)  35         56         48
function checks of 1.1                    444        578        559
1.0 flow, synthesis to GDS                235        357        315
1.0 flow settings                         1          1          1
ECO to GDS                                250        278        240
early sign-off on the ECO's DEF           445 (a)    933        993
sign-off layout checks and proof          980        1140       1252
two-step proof against the patched RTL    37         67         41
reset check on the ECO's netlist          2          3          3
scan shift through 16 chains              25         62         28
hand-off views with their read-back       36         68         32
floorplan and GDS layer checks            49         77         58
whole CI                                  1914       1781       1812
========================================  =========  =========  =========

(a) ahead of the layout checks, on the critical path; in ci-02 and ci-03 beside them.

Moving the early sign-off beside the layout checks did not give the 7 minutes that ci-01's times
promised: it took it off the critical path, but sign-off's layout checks, which set that path, grew
from 980 to 1,252 s with the early checks (themselves 445 to 993 s) and the other checks beside
them, and the 1.0 flow took 315 s against 235. The whole CI took 30 min 12 s against 31 min 54 s in
ci-01, 12 s over the 30-minute aim. The time left is sign-off's routing check on the ECO's layout
and the 1.0 flow that the ECO starts from; neither can run earlier, since each needs the one before.
