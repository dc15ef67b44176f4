ir-04: static IR drop at the power of the slow and fast corners
===============================================================

Sign-off's power and ir checks (``--only power,ir``) with ``[power] corner`` set to SS and to FF
(``signoff/tnm_power_SS.toml`` and ``tnm_power_FF.toml``, which ``make power-corners`` now runs), on
the route-14 layout of release 1.0, at commit a9790b9, one run a corner at ``-j 2``, beside the
whole sign-off of release 1.1 (signoff-05). The FF run took 18 minutes and the SS run 21. Sign-off
runs the ir check at the corner that ``[power]`` names: each run simulated the workload at its
corner, took the power from it, and judged the drop at that corner's supply, with the same 98 feed
points a net, 3.0 mW a bank and 1.0 mW for the descriptor SRAM.

::

   tnm-power-FF
   PASS  power        4 of 4 items passed, 723 s
   PASS  ir           2 of 2 items passed, 1058 s
   tnm-power-SS
   PASS  power        4 of 4 items passed, 844 s
   FAIL  ir           1 of 2 items passed, 1269 s

From each run's report (TT from signoff-04, the whole run on route-14):

====================  =========================  =========================  =========================
Figure                SS (0.63 V)                TT (0.70 V)                FF (0.77 V)
====================  =========================  =========================  =========================
Power at the workload 146.2 mW                   149.5 mW                   159.6 mW
Supply current        232 mA                     214 mA                     207 mA
Drop on VDD           2.80% (17.6 mV), bank 4    2.28% (16.0 mV), bank 4    2.00% (15.4 mV), SRAM
                                                                            clock buffer 8
Drop on VSS           3.11% (19.6 mV), bank 3    2.53% (17.7 mV), bank 3    2.12% (16.3 mV), bank 3
====================  =========================  =========================  =========================

(The current is the power over the corner's supply.) At FF the block draws more power but less
current than at TT, since the supply is 10% higher, so the drop falls to 2.00% and 2.12%. At SS the
current is the highest of the three, and the drop on VSS is 3.11%, over the 3% limit by 0.7 mV at the
SRAM of bank 3; VDD stays at 2.80%. Sign-off judges the limit at TT, where both rails pass.

The SS miss is written down as a weakness of the grid, not repaired: release 1.1 is an ECO that keeps
the 1.0 grid, and a wider grid is a new layout. Its cause is the same spot as the TT worst case, the
SRAM supply pins of banks 3 and 4 along the bank row, whose power is an estimate (3.0 mW a bank).
The ECO of release 1.1 changes 290 of about 133,000 placed cells and not the grid, so these figures
stand for its layout too; they were not measured on it.
