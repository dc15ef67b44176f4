route-08: the clock mux stays one cell
======================================

Sign-off on route-07 failed hold in shift at 1,350 to 1,600 endpoints, by up to 105 ps at SS::

   fail hold/shift/SS: -0.10459 ns, g_engine[0]...g_leaf[5].u_buffer.head_row[40]/QN
        to g_engine[0]...u_tree.g_node[10].node_row[40]/D
   launch:  scan_clk -> input952 -> clkgate_enable26823 -> clone_5_u_clock_mux_u_mux     0.173 ns
   capture: scan_clk -> input952 -> clkgate_enable26823 -> load_slew26825
            -> clone_3_u_clock_mux_u_mux                                                0.321 ns

The tree builder had copied the clock mux along with the clock gates. The tree balances the copies
from clk, but each copy took scan_clk over a branch of its own that repair had buffered for slew and
nothing balanced, so in shift the copies fed the tree up to 148 ps apart. Func timing did not show it.

The mux is now dont_touch before the tree is built (cts_setup.tcl). The tree then made 711 copies of
gates instead of 1,033, all of them clock gates, and the flow's own timing improved as well.

==================  ==========  ==========
Figure              route-07    route-08
==================  ==========  ==========
Flow WNS (ps)       -17.7       +25.3
Flow TNS (ps)       -35.9       0
Flow hold (ps)      +7.8        +6.7
Gate copies         1,033       711
Hold buffers        10,979      7,140
Utilization         60.1%       60.2%
Router DRC          0           0
==================  ==========  ==========
