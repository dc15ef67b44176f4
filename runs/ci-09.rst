ci-09: CI after the full disk, passed but over the 30-minute aim
=================================================================

``.ci/run`` on a clean clone of commit 4ae5247 (release 1.2 with the free-space check of ci-08) with
an empty home and the CI's ``PATH``, from 14:51 UTC on 2026-12-24, with the machine to itself but
for a sampler that read the size of ``build/`` every 20 s. It passed (exit 0) in 33 min 29 s
(2,009 s), over the 30-minute aim by 3 min 29 s.

The free-space check read 91 GB free. ``build/`` held 18 GB at the end; the largest size the sampler
read was 17.6 GiB (18,430,296 KiB), so a run needs about as much as ci-07 left behind, within the
25 GB that the check asks for.

===========================================  ========  ========
Step                                         ci-07     ci-09
===========================================  ========  ========
Bench of 1.0                                 33 s      57 s
Function checks (1.2 configuration)          413 s     594 s
1.0 flow to routing, 1.1 synthesis           209 s     337 s
1.0 GDS beside the 1.1 edits                 127 s     179 s
ECOs to GDS                                  247 s     352 s
Early sign-off                               695 s     884 s
Sign-off layout checks and proof             903 s     1,131 s
Whole run                                    1,490 s   2,009 s
===========================================  ========  ========

Every step was slower than in ci-07 on the same machine, by 25% to 60%; the flow's own stage times
were 5% to 30% longer than those of the main build (global route 63 s against 53 s). The critical
path was the one of ci-07: the flow to the 1.2 layout (874 s) and sign-off's routing check (1,126 s
of the layout step). Two parts of it were found to be shortened without changing any result:

- The 1.1 edits took seven rounds of proof (about 2 min 40 s) to find, again, the points that each
  earlier derivation had found. Starting from the list that a derivation ended with, the proof
  passes in its first round with the same edits (33 s).
- Sign-off's routing check prepares its nets in one thread and then checks twelve strips of the die
  one after another at four threads each. Alone on the machine (rt-01, ``runs/ci-10.rst``) its
  preparation took 40 s; here, among the other layout checks at the same priority, it took 3.5
  minutes.

The grid ECO's layout equals release-04's (DEF md5 18ed87b3); its router check ended at 0
violations after four rounds, with pin access changed on none of the 572 nets, and the components
as in the start layout. Every check passed as in ci-07, and the rate bench failed, as it must, on
both faulty runs.
