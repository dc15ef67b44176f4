route-12: via stacks for the M5 width rule, narrow M6 straps over the bank row
=============================================================================

Two changes to the grid after signoff-03, both in flow/tnm:

* The M2-M7 stacks of the core grid and the M4-M7 stacks of the SRAM grid use an 80 nm cut pitch.
  At 78 nm the five-cut stacks drew 336 nm M5 pads, which the M5 width rule (M5.W.3) forbids; the
  pads are now 344, 264 and 104 nm wide, none a multiple of 48 nm. The V6 cuts stand 48 nm apart
  (45 nm asked).
* Where the 0.288 um M6 strap cannot lie within 27 nm of its own rail, a 0.208 um strap may lie
  within 67 nm, over the bank row only. Over a bank either width stays within 120 nm of its own
  bar. The narrow strap clears the stacks of the other net's rails by 72 nm (the wide-metal spacing) and its bars' stacks by
  133 nm.

The IR figures come from the flow's own IR analysis at the slow corner with the committed feed points
(signoff/tnm.power.toml, unchanged), 4 mW on each bank, 2 mW on the descriptor SRAM and an activity
of 0.04 elsewhere, as in route-09.

==============================  ==========  ==========
Figure                          route-11    route-12
==============================  ==========  ==========
M6 straps (pieces)              59 (77)     84 (101)
IR estimate, VDD worst (mV)     21.7        18.4
IR estimate, VSS worst (mV)     25.4        20.8
Grid share of M6 tracks         12.7%       16.5%
Grid share of M7 tracks         26.8%       26.8%
Flow WNS routed (ps)            +33.4       +25.1
Flow hold routed (ps)           n/a         +8.8
Utilization                     60.6%       60.1%
Router DRC                      0           0
==============================  ==========  ==========

Scaled by signoff-03's ratio of sign-off to estimate, the drop would still be about 3.2% on each
rail. Next: an M7 strap of each net near the far end of each bank channel row, and M6 over the
descriptor SRAM, judged with ``signoff run --only power,ir`` before the next whole run.
