ci-01: CI of release 1.1 on a clean clone, step by step
=======================================================

``.ci/run`` on a clean clone of commit b95e8f4 with an empty home and the CI's ``PATH``, on this
machine (15 cores) with nothing else running, from 15:17 UTC on 2026-12-23. It passed (exit 0) in
31 min 54 s, against 53 to 64 minutes for the 1.0 CI and the 30-minute aim. Each step printed its
time (``CI step`` lines of the log):

========================================  ========  ==============
Step                                      Time (s)  Runs beside
========================================  ========  ==============
model tests of 1.0 and of 1.1             1 + 1     the flow
bench of 1.0 (sign-off design and bench)  35        the flow
function checks of 1.1                    444       the flow
1.0 flow, synthesis to GDS                235
1.0 flow settings                         1
ECO to GDS                                250
early sign-off on the ECO's DEF           445
sign-off layout checks and proof          980       the five below
two-step proof against the patched RTL    37
reset check on the ECO's netlist          2
scan shift through 16 chains              25
hand-off views with their read-back       36
floorplan and GDS layer checks            49
========================================  ========  ==============

The function checks of 1.1 are sign-off's design, bench, coverage and mutants on the patched
sources. ECO to GDS holds the patched synthesis, seven proof rounds of the edits, the ECO, the fill
step and the GDS merge. The sign-off layout checks are placement, macros, grid, routing (975 s
alone), equiv and frozen.

The critical path is the 1.0 flow, the ECO, the early sign-off and sign-off's routing check
(235 + 250 + 445 + 980 s). The layout checks now run side by side, which took the proof, the
simulations and the views off that path. The early sign-off still runs ahead of them; run beside
them it would save about 7 minutes, to about 25. Sign-off's routing check is the longest single step,
and the ECO itself (incremental routing of about 1,700 nets) takes under a minute of the 250 s.

Results on the ECO's layout: placement, macros, grid, routing, equiv (the ECO's netlist against the
patched synthesized netlist) and frozen (7 of 7, with the 43 removed cells listed) passed; the proof
passed in both steps; the reset check passed and failed on its broken copy; the scan shift passed
all 16 chains of 2,454 to 2,455 flops; the floorplan and GDS layer checks passed and failed on their
broken copies. The function checks of 1.1 passed with the patched bench of twelve runs.
