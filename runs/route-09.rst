route-09: M2 rails
==================

Sign-off's IR check (ir-01) put the worst drop at cells at the far end of bank channel rows, 47.5 mV
(6.8%), while 99% of the pins stayed under 19 mV. We added M2 rails beside the M1 rails, as the kit's
own grid has, joined them to M1 along the rails and to the M7 straps by the via stacks that had
started on M1. The M7 pairs, the M6 straps and the feed points are unchanged.

To compare grids without a sign-off run, we used the flow's own IR analysis at the slow corner with
the plan's feed points, 4 mW on each bank, 2 mW on the descriptor SRAM and an activity of 0.04
elsewhere (172 mW in all, more logic power than the workload's 34 mW). On route-08 this estimate put
the worst pin at 45.0 mV, close to sign-off's 47.5 mV, so its worst case tracks sign-off's.

============================  ==========  ==========
Figure                        route-08    route-09
============================  ==========  ==========
IR estimate, VDD worst (mV)   45.0        23.2
IR estimate, VDD 99% (mV)     18.9        16.9
IR estimate, VSS worst (mV)   28.5        26.9
Flow WNS routed (ps)          +25.3       +17.3
Flow hold routed (ps)         +6.7        +4.8
Hold buffers                  7,140       13,676
M2 global route usage         22.3%       20.7%
Router DRC, check_drc         0, 0        0, 0
============================  ==========  ==========

The worst pins are now the descriptor SRAM's, on which the estimate puts twice sign-off's power. The
M2 rails take the M2 track on each row boundary, and the global route moved some wiring to M4 and M6
(37.9% and 37.1% of their tracks). The placed design meets setup by 26.3 ps.

Not run: sign-off's IR check on this grid, and its slack check. The extra hold buffers came in the
global route stage (4,297) and are not yet explained.
