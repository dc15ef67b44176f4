route-05 to route-07: sign-off timing and the last port and slew faults
=======================================================================

Sign-off's slack and electrical checks on route-04 (with its own extraction, at the slow, typical and
fast corners and in both modes) found three kinds of fault::

   fail hold/shift/SS: -0.068 ns, scan_in[7] to g_engine[0].u_merge_engine.u_tree.g_node[1].node_row[64]/SI
        10 of 81651 endpoints miss
   fail slew/func/SS: 49 pins over; worst g_engine[0]...u_head_gate.u_gate/SE 0.3565 ns (at most 0.32)
   fail port_buffers: 7 ports meet logic with no buffer: scan_in[10], scan_in[4], scan_in[5], ...

* The scan inputs count from the mean clock arrival (427.8 ps, at u_partitioner.seed[24]), and the
  first flop of ten chains is clocked up to 81 ps later (508.8 ps). Each scan input now passes its port
  buffer and two HB4xp67 hold cells (about 75 ps each at SS, 37 ps at FF), all dont_touch.
* The scan port buffers of route-04 had been taken out again by the setup repair, hence the port
  faults. They are now dont_touch.
* The scan_en tree is repaired after the tree with a 25% slew margin, because no later repair sees
  it while case analysis holds scan_en.

The repairs now aim 20 ps past zero setup slack (route-05); 35 ps (route-06) gave no better result. On
route-06, sign-off passed every setup and hold item in both modes and all corners (42 of 43 items; the
one left is a pending row that must now go), while the flow's own final report read -7.0 ps. Of the
electrical items only 13 pins on one net stayed over the slew limit, by 5.7 ps::

   rebuffer20897/A  limit 0.320  slew 0.3257  (INVx1 driving 12 loads)

route-07 adds a 10% slew margin to the flow's own design repairs. Its flow report reads -17.7 ps, at four
enables of the engine 0 leaf head clock gates, whose clock comes 160 ps before the registers that
launch into them. A trial with the tree allowed 30 ps of useful skew gave the same layout.

==============  ==========  ==========  ==========
Figure          route-05    route-06    route-07
==============  ==========  ==========  ==========
Setup margin    20 ps       35 ps       20 ps
Flow WNS (ps)   -5.8        -7.0        -17.7
Flow TNS (ps)   -5.8        -21.7       -35.9
Sign-off slack  not run     pass        not run
Router DRC      0           0           0
==============  ==========  ==========  ==========

Not yet known: sign-off's slack on route-07 and its clock check (still running when this was written),
IR at the workload, DRC and LVS.
