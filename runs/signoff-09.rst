signoff-09: whole sign-off of release 1.3 (SIGNOFF PASS)
========================================================

``signoff run signoff/tnm.toml -j 12 --record`` in the working copy at commit a9a8357, on route-15's
layout (``build/flow/final``, DEF md5 86e41fc5), from 07:28 UTC on 2026-12-25, with the lock beside
the working copy compared (``lock`` 2 of 2). Nothing that compiles the workload ran beside it. From
08:19 a clean clone built its layout for the release run (release-05), and from 08:31 the clock
reports of clocks-01 and the DRC draws of drc-07 (seed 3, from 08:52) and drc-08 (seed 4, from 09:49)
ran beside its timing audit. The run ended SIGNOFF PASS after 8,915 s (2 h 29 min), of which the
timing audit (func and shift at SS, one thread each, which the clocks, sdc, constrained and
exceptions checks wait for) took about two hours, from 07:55 to 09:56::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 61 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 101 s
   PASS  bench        16 of 16 items passed, 134 s
   PASS  structure    6 of 6 items passed, 136 s
   PASS  placement    4 of 4 items passed, 161 s
   PASS  coverage     3 of 3 items passed, 264 s
   PASS  grid         7 of 7 items passed, 266 s
   PASS  crossings    4 of 4 items passed, 350 s
   PASS  equiv        6 of 6 items passed, 426 s
   PASS  mutants      2 of 2 items passed, 730 s
   PASS  lvs          7 of 7 items passed, 1133 s
   PASS  rtl          7 of 7 items passed, 1135 s
   PASS  macros       11 of 11 items passed, 1328 s
   PASS  gatesim      24 of 24 items passed, 1570 s
   PASS  electrical   13 of 13 items passed, 1611 s
   PASS  parasitics   3 of 3 items passed, 1615 s
   PASS  slack        42 of 42 items passed, 1632 s
   PASS  corners      11 of 11 items passed, 1634 s
   PASS  power        4 of 4 items passed, 1653 s
   PASS  ir           2 of 2 items passed, 2233 s
   PASS  drc          3 of 3 items passed, 2424 s
         note: the deck ran on 173 of the die's 861 windows; --seed draws others
         note: 314945 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  routing      6 of 6 items passed, 2793 s
   PASS  exceptions   3 of 3 items passed, 8901 s
   PASS  clocks       10 of 10 items passed, 8908 s
   PASS  sdc          21 of 21 items passed, 8912 s
   PASS  constrained  19 of 19 items passed, 8915 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       33 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tnm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` (written by this run) holds its 33 recorded figures and was committed as
f7d5f59. Figures from its report (``build/signoff/tnm/report.json``):

=================================  =============================================================
Figure                             Value
=================================  =============================================================
Setup, func                        +27.6 ps at SS (TT +127.1, FF +168.2)
Hold, func                         +4.4 ps at FF (SS +19.8, TT +12.6)
Shift, setup SS / hold FF          +6,398.7 / +4.4 ps
Clock slew at TT                   36.7 ps (at most 60)
Register skew (clk)                41.1 ps
Port register skew                 func 12.8 ps SS, 10.4 TT, 9.8 FF (at most 35.7); shift 13.3 ps
Mean register arrival, clk         498.7 ps SS, 355.5 TT, 273.9 FF
Mean register arrival, scan_clk    560.4 ps SS, 395.9 TT, 303.7 FF (shift)
Static IR drop at SS               VDD 2.71% (17.1 mV), VSS 2.44% (15.4 mV)
Power at the workload, SS          145.5 mW, of which 115.4 mW in the SRAMs (estimate), 10.4 mW
                                   in the clock and 5.6 mW leakage
Cells                              103,836 synthesized; 135,577 placed, of which 103,639 logic;
                                   39,150 registers
Cell area, utilization             24,479 um2; 60.4%
Wire length                        1,424,146 um, 1,665,750 vias
Timed endpoints, exceptions        163,513; 16 exceptions covering 5,640 endpoints
Mutants                            93.3% caught over all modules, 90% in control logic
Branches and lines covered         98.4%, 99.5%
=================================  =============================================================

The mutant check left four survivors: 6 and 13 (all modules) and 94 (control), which change no port
(``runs/mutants.rst``), and 90 (control), ``last_q == '0`` held at 1 in the descriptor writer's
``idle``, which ``runs/mutants.rst`` discusses: no test catches it yet.
