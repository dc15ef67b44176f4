ci-11: CI on the commit that lands, 27 min 3 s
==============================================

``.ci/run`` on a clean clone of commit bdde6c6 (ci-10's make and scripts, with the records of
ci-08 to ci-10, drc-05 and their documents) with an empty home and the CI's ``PATH``, from 17:27
UTC on 2026-12-24, with the machine to itself. It passed (exit 0) in 27 min 3 s (1,623 s), within
the 30-minute aim. The free-space check read 82 GB free, and ``build/`` held 18 GB at the end.

The 1.1 ECO's proof passed in its first round. The critical path was the flow to the 1.2 DEF (623
s: 287, 32, 1 and 303 s) and sign-off's routing check (996 s); the early checks took 917 s and the
function checks 568 s beside them. The grid ECO's layout equals release-04's (DEF md5 18ed87b3,
GDS digest f594d1e3), and the same 25 checks passed as in ci-10, with every broken copy failing.
