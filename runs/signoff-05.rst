signoff-05: whole sign-off of release 1.1 (SIGNOFF PASS)
========================================================

``make signoff SIGNOFF_FLAGS=--record`` in the working copy, from commit 990e71c for the layout (no
later commit changes the inputs of the flow, the ECO or the sign-off configuration), on the eco1-03
layout. The target rebuilt 1.0 (up to date), ran the ECO to its GDS, the project's floorplan, GDS
layer, layout reset and scan shift checks, and then ``signoff run signoff/tnm_eco1.toml -j 4
--record``, from 18:57 UTC on 2026-12-23. Sign-off took 5,968 s (about 100 minutes) and the whole
target 109 minutes. The lock beside the working copy was compared (``lock`` 1 of 1).

A first start at 17:12 was stopped by the kernel after 85 minutes, when a CI run beside it (ci-02)
left the machine without memory; its checks up to gatesim had passed. The run below had the machine
but for three DRC runs of its own at ``-j 2`` (drc-01).

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 497 s
   PASS  slack        42 of 42 items passed, 1176 s
   PASS  equiv        6 of 6 items passed, 1657 s
   PASS  ir           2 of 2 items passed, 2120 s
   PASS  routing      6 of 6 items passed, 3194 s
   PASS  gatesim      24 of 24 items passed, 4071 s
   PASS  clocks       10 of 10 items passed, 5768 s
   PASS  drc          3 of 3 items passed, 5830 s
         note: the deck ran on 173 of the die's 861 windows; --seed draws others
         note: 289598 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 5968 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tnm-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

(the other 19 checks passed too: size, placement, structure, grid, design, crossings, coverage,
electrical, parasitics, corners, lvs, rtl, bench, macros, power, exceptions, sdc and constrained).

=============================  ================  ================
Figure                         1.0 (signoff-04)  1.1 (signoff-05)
=============================  ================  ================
Setup, func SS                 +32.2 ps          +31.3 ps
Hold, FF (func and shift)      +7.0 ps           +7.0 ps (6.971)
Static IR, VDD / VSS           2.28% / 2.53%     2.28% / 2.53%
DRC outside the stock set      0                 0
Clock slew at TT               41.6 ps           41.6 ps
Port register skew, SS         11.0 ps           11.0 ps
Power at the workload (TT)     149.5 mW          149.6 mW
Cell area                      24,449 um2        24,468 um2
Synthesized cells              104,083           103,027
cells_added / removed          n/a               290 / 43
cells_moved / nets_rerouted    n/a               0 / 568
Surviving mutants              6, 13 and 93      6, 13 and 93
=============================  ================  ================

The hold margin of 1.0 is not spent: the worst hold slack is 6.971 ps at FF in both modes, the same
endpoint (an engine 0 tree node register) and the same figure as in 1.0's record. The worst setup
path now runs from the merge N register to the survivor FIFO's count, which the change touches, at
+31.3 ps against 1.0's +32.2. The three surviving mutants are the three of 1.0 (``runs/mutants.rst``).
The bench is the patched one, with the N = 0 runs of the review; gatesim ran it on the ECO's
netlist. ``runs/signoff.csv`` holds the 28 figures under the name tnm-eco1, beside 1.0's.

Not covered by this run: DRC judges 173 of the 861 windows (drc-01 adds three more draws); the SRAM
figures rest on abstract models. It ran in the working copy, not on a clean clone, so it is not the
release run of 1.1.
