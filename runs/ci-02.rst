ci-02: CI with the early sign-off beside the layout checks
=========================================================

``.ci/run`` on a clean clone of commit 4286165 with an empty home and the CI's ``PATH``, from 18:20
UTC on 2026-12-23. It passed (exit 0) in 29 min 41 s. Since ci-01 the early sign-off runs beside the
other layout checks (``make ci-eco-checks`` at ``-j 7``, the early checks at ``-j 2``), and the ECO
leaves nothing for the fill step to repair (eco1-03).

Unlike ci-01 the machine was not free: the whole sign-off run of release 1.1 (``-j 4``, about 14 GB)
ran beside it, and the machine ran out of memory during the CI's layout checks, at 18:37, so the
kernel stopped that sign-off run (it was started again after the CI). Every CI step ran slower than
in ci-01 as a result:

========================================  ========  ========  ==============
Step                                      ci-01 (s) ci-02 (s) Runs beside
========================================  ========  ========  ==============
model tests of 1.0 and of 1.1             1 + 1     1 + 2     the flow
bench of 1.0 (sign-off design and bench)  35        56        the flow
function checks of 1.1                    444       578       the flow
1.0 flow, synthesis to GDS                235       357
1.0 flow settings                         1         1
ECO to GDS                                250       278
early sign-off on the ECO's DEF           445       933       the six below
sign-off layout checks and proof          980       1140      the others
two-step proof against the patched RTL    37        67        the others
reset check on the ECO's netlist          2         3         the others
scan shift through 16 chains              25        62        the others
hand-off views with their read-back       36        68        the others
floorplan and GDS layer checks            49        77        the others
========================================  ========  ========  ==============

The critical path is now the 1.0 flow, the ECO and sign-off's layout checks (357 + 278 + 1140 s),
with the early sign-off off it. On a free machine the same steps took 235 + 250 + 980 s in ci-01,
which put this CI at about 25 minutes there; ci-03 measured 30 min 12 s on a free machine instead. CI and a whole sign-off run must not share this
machine: the two together need more than its 47 GB.
