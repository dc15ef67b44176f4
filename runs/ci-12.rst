ci-12: CI on the layout built from the tree
===========================================

``.ci/run`` on a clean clone of commit 533110d with an empty home and the CI's ``PATH``, from 02:03
UTC on 2026-12-25. It passed (exit 0) in 45 min 33 s (2,733 s), over the 30-minute aim, because it
shared the machine with two sign-off runs of eight and six threads (signoff-07, and a partial run
of the timing, power and ir checks). The free-space check read 107 GB free, and ``build/`` held
8.5 GB at the end.

CI no longer applies ECOs: the flow builds the layout from synthesis to GDS on the tree's sources,
and ``scripts/check_flow.py`` reads the final report of that layout, the one that CI delivers::

   PASS setup slack (ps): 11.8229
   PASS hold slack (ps): 7.48624
   FLOW CHECK PASS
   FAIL hold slack (ps): -1.5
   FAIL setup slack (ps): cannot read finish__timing__setup__ws from .../flow_logs/unread/6_report.json

(the two FAIL lines are the check refusing its broken copies, as it must). Sign-off's design, bench,
coverage, mutants, placement, macros, grid, equiv, routing and early checks passed, as did the
two-step proof, the reset check with both broken copies failing, the scan shift, the views and the
floorplan, grid share and GDS layer checks with their broken copies failing, and the rate bench with
its two faulty runs failing. ``lock`` was not applicable: the clone has no lock beside it.

===========================================  ========  ========
Step                                         ci-11     ci-12
===========================================  ========  ========
Function checks                              568 s     745 s
Flow to the final DEF (ci-11: 1.2 DEF)       623 s     677 s
GDS merge, beside the routing check          n/a       47 s
Early sign-off                               917 s     1,992 s
Sign-off layout checks and proof             n/a       277 s
Sign-off routing check, in its own run       996 s     1,885 s
Whole run                                    1,623 s   2,733 s
===========================================  ========  ========

The routing check, which took about 1,000 s alone in ci-10 and ci-11, took 1,885 s here under load,
so this run says nothing of the time on a free machine. Its critical path is still the flow and the
routing check, about 1,700 s when the machine is free. The layout equals the working copy's
route-15: DEF md5 86e41fc5, GDS digest d0913146 (``scripts/gds_digest.py``).
