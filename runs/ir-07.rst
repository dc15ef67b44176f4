ir-07: power and static IR drop of the release 1.3 layout at TT
===============================================================

``signoff run signoff/tnm_power_TT.toml --only power,ir -j 2 --out build/power-TT`` on route-15's
layout (the configuration of ``make power-corners``), from 05:55 UTC on 2026-12-25, beside
signoff-08 once that run had passed its own power and ir checks. It passed in 2,070 s::

   PASS  power        4 of 4 items passed, 1472 s
   PASS  ir           2 of 2 items passed, 2070 s
   VDD: Worstcase IR drop: 1.65e-02 V, Percentage drop: 2.35 %
   VSS: Worstcase IR drop: 1.39e-02 V, Percentage drop: 1.98 %

=============================  ==================  ==================
Figure at TT                   1.3 (ir-07)         1.2 (release-04)
=============================  ==================  ==================
Power at the workload          148.4 mW            149.6 mW
Of which in the SRAMs          115.4 mW            115.4 mW
Static IR drop, VDD            2.35% (16.5 mV)     2.15%
Static IR drop, VSS            1.98% (13.9 mV)     1.98%
=============================  ==================  ==================

The same run at FF followed it and had not ended when the session closed, so FF is not measured on
1.3. Two earlier starts of both corners, beside signoff-07, were stopped: they were part of the load
under which the out-of-memory killer stopped signoff-07 (``runs/signoff-07.rst``).
