route-10: the scan_en tree is kept
==================================

Sign-off on route-09 passed every setup and hold item in both modes and at all corners (setup
+28.4 ps, hold +4.6 ps), and failed slew at 38 pins in the scan_en tree::

   fail slew/func/SS: 38 pins over; worst clkgate_enable26844/A 0.4697 ns (at most 0.32)
   net1133: rebuffer1133 (BUFx2) drives 12 loads, among them BUFx24 buffers that feed the SE pins
            of copied clock gates

The tree is repaired after the clock tree with scan_en's case analysis lifted, but once the constraints
hold scan_en constant again the setup repair sees its nets as untimed and sizes their drivers down.
The 2,486 buffers and inverters of the repaired tree are now dont_touch (cts.tcl).

==========================  ==========  ==========
Figure                      route-09    route-10
==========================  ==========  ==========
Flow WNS routed (ps)        +17.3       +27.2
Flow hold routed (ps)       +4.8        +6.3
Worst scan_en slew (ps)     470 (SS)    233 (flow)
Utilization                 60.5%       60.6%
Router DRC, check_drc       0, 0        0, 0
==========================  ==========  ==========

Sign-off on route-10 passed slack again (setup +27.3 ps, hold +6.8 ps) but still found 30 pins over
the slew limit, worst 483 ps at clkgate_enable26844/A: net1133, one BUFx2 driving nine BUFx24 inputs
and three other buffers over 33 fF of wire, which the flow estimated at half that slew. route-11
bounds the wires of that repair to 100 um before the tree is kept. Its routed layout meets setup by
33.4 ps in the flow's report with no router violation; its sign-off run was still going when this was
written.
