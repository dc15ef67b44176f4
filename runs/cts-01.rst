cts-01 to cts-03: clock tree and SRAM clocks
============================================

The clock mux, which is the root of the tree, sits at the die centre, and the clock comes up to it from
the pin at the south centre. The tree is built with a skew limit of 25 ps. Setup and hold are then
repaired once the constraints are read again with the tree standing, so that the port budgets count
from the mean register arrival.

cts-01: stock tree
------------------

With the SRAM clock pins left on the tree, and then hung on the leaf net of their bank's address clock
gate, the repair needed 24,166 hold buffers (4.2% more cell area), and setup failed at two clock gate
enables::

   result_tready -> u_result.u_out_gate.u_gate/ENA     -21.8 ps
   result_tready -> u_result.u_skid_gate.u_gate/ENA    -19.1 ps
   clock at u_result.u_out_gate.u_gate/CLK 290.4 ps, mean register arrival 465.5 ps

* Most hold buffers sat on scan inputs. Chains were stitched by location alone, so nearly every hop ran
  between branches of different clock gates.
* The 25 fF SRAM clock pin on a leaf net slowed that branch. The descriptor store's address registers
  were clocked at 697 ps against 398 ps elsewhere.
* The gating checks fail because a clock gate is clocked up to 186 ps before its registers, while the
  input budget counts from their mean arrival.

cts-02: chains by clock gate, gates copied
------------------------------------------

Within each chain column the flops behind one clock gate now stay together. The tree may copy clock
gates, and repair may size them. Hold buffers fell to 12,471 and setup met (+11.4 ps); the copied
gates drive smaller branches and sit later in the tree.

cts-03: SRAM clock buffers
--------------------------

Each SRAM now gets its own BUFx6f beside a driver of the tree. The driver is found by walking up the
tree from the earliest register that drives an SRAM input, first to a net 120 ps ahead of it, and then
further until every SRAM input meets hold by 10 ps without hold buffers. A first try that judged the
lead by arrival alone left the SRAM clocked after its registers, because the buffer drove a 70 um wire
(68 ps) and the timing derates move the two arrivals apart.

========================  =========  =========  =========
Figure                    cts-01     cts-02     cts-03
========================  =========  =========  =========
Setup WNS (ps)            -21.8      +11.4      +1.7
Hold WNS (ps)             +10.0      +10.0      +10.0
Hold buffers              24,166     12,471     6,940
Gate copies               6          1,033      1,033
Latency (ps)              410-433    429-449    429-449
Utilization               60.9%      60.5%      59.9%
========================  =========  =========  =========

Setup and hold here are on placement parasitics with clock wires priced as M5. Still open: about 1,100
hold buffers remain on bank inputs, and the tree's own skew report (241 ps between a clock gate and
the latest register) counts clock gates as sinks.
