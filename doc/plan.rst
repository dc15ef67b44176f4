=================
Sialkota-TNM plan
=================

Sialkota-TNM merges partial top-N lists for one HBM3 channel of the query accelerator. Rows arrive
on a 256-bit AXI4-Stream as sorted runs, two rows a beat. A seeded CRC-32C of each row's group picks
one of 16 partitions, and the write scheduler stores the row in that partition's bank. When a batch
closes, the merge engines read every partition's runs back through a 16-leaf loser tree, keep the
first N rows of each group (every row when N is 0) and send the survivors out on a second 256-bit
stream. The block runs on
one clock at 1.40 GHz and is hardened flat on the seven-layer ASAP7 stack (M1 to M7). The chip
places it 16 times.

The ports, beat formats and every outcome that a testbench checks are given in Sialkota-TNM
interface. The review findings and the runs that cover them are in Sialkota-TNM design review.

Data flow
=========

A batch is ingested first and then merged. The two phases never overlap, because the banks are
single-port and hold one batch.

#. The ingest port register takes a beat, and a 4-entry skid queue holds it. Configuration beats
   travel in the same queue, in stream order.
#. The partitioner hashes the group id of both rows and registers the beat with two partition
   numbers.
#. The write scheduler admits the beat, gives each row its bank address (the partition's row count)
   and either passes it straight to a write port or keeps it in the 64-row staging store. Two write
   ports (A and B) reach the 16 banks, one row each a cycle, never to the same bank.
#. A row that opens a new run in a partition closes the run before it there. The closed run's
   descriptor (start, length) waits in an eight-entry queue, which writes one a cycle into the
   descriptor SRAM at address {partition, run}.
#. A configuration beat closes the batch. The scheduler empties the descriptor queue and the
   staging store, writes the last run of every partition and hands the batch to the batch control,
   which starts the engines.
#. Each engine merges the partitions it owns, one after another, truncates each group to N rows
   (N = 0 keeps them all) and offers the survivors to the result unit through its survivor FIFO.
#. The result unit packs up to two rows a beat and ends the batch with exactly one beat that has
   ``result_tlast`` set and carries the overflow flag in ``result_tuser``. Ingest then resumes.

Units
=====

Ingest (``tnm_ingest``)
-----------------------

The port register and the 4-entry skid queue let ``ingest_tready`` come from a register. It is high
while the queue can take every beat that may still arrive. The unit decodes configuration beats
(N, start, seed; an N of 65 to 127 is taken as 64, and 0 passes as 0), tracks runs (a ``tlast`` beat or a configuration beat ends the
run) and whether a batch is open. Data beats with no batch open are accepted and dropped, and a
dropped row sets the orphan flag, which the next opening configuration beat carries as
``beat_orphan``. After a closing configuration beat, ``ingest_tready`` is held low until
``merge_done``. The output is ANDed with the internal reset.

Partitioner (``tnm_partitioner``)
---------------------------------

One valid/ready stage that hashes the group id of both rows, whatever ``tkeep`` says. The hash, a
seeded CRC-32C rotated by seed bits 4:0, is defined with a worked value in Sialkota-TNM interface,
section Partition hash. The CRC is linear in seed XOR group id, so each partition bit is the parity
of the group id under a mask, XORed with the parity of the seed under the same mask. The four masks
are the rows of the CRC matrix that seed bits 4:0 select. Masks and seed parities depend on the seed
register alone, so only the masked parities of the two group ids depend on the incoming beat.

Without the rotation the seed would only XOR a constant into the partition number, and groups that
collide under one seed would collide under all. With it, seed bits 4:0 choose one of 32 linear
functions of the group, and the other seed bits only renumber the partitions. What that means for a
host that changes the seed is given in the same interface section. The seed register (reset 0) loads
from an opening configuration beat when that beat passes the stage. Rows that entered before it keep
the old seed.

Write scheduler (``tnm_write_scheduler``)
-----------------------------------------

Admission takes at most one beat a cycle, in stream order. Per partition it keeps the row count
(0 to 256), the run count (0 to 16), the start of the current run, a "run ended" flag that every
``beat_last`` sets for all partitions, and a dropping flag for a 17th run. A row that would be the
257th of its partition, and every row of a 17th or later run, is dropped and sets the batch's
overflow flag. A dropped row is never written.

The staging store holds 64 rows as 16 linked per-bank queues with a free list. Row 0 of a beat is
held in the lower 32 entries and row 1 in the upper 32, so that no entry needs a choice of inputs.
Each cycle the two banks with the oldest head rows are popped onto write ports A and B. A row
admitted in the current cycle is younger than every stored row, and row 0 of a beat is older than
row 1. A new row bypasses the store when its bank has no stored row and a port is free. The ports
are registers (``write_a_valid``, ``write_a_bank``, ``write_a_address``, ``write_a_data`` and the
same for B), valid for one cycle a write.

Oldest-first popping keeps a single row from waiting behind a long queue of another bank, which is
what gives the latency bound below. Longest-queue-first popping had let such a row wait 51 cycles.

A partition's run closes when an accepted row opens the next run in it. The closed run's
descriptor (partition, run index, length[8:0] and start[7:0]) enters the descriptor queue, which
has 8 entries. A beat closes at most two runs, one in each row's partition, and both enter in the
same cycle, row 0's first. Each cycle the oldest entry goes out on ``descriptor_write_valid``,
``descriptor_write_address`` ({partition, run}) and ``descriptor_write_data`` ({length, start}).
The last run of each partition is written at the close, as described below.

The scheduler's ``in_ready`` is a register, because the next beat is not known when it is set. In
an open batch, or with no batch open, it is high only if after the current cycle the store has a
free entry in each half and the descriptor queue has at least two free entries, which is all that
one beat can need. A stream that closes two runs with every beat is therefore admitted at one beat
every other cycle, the rate at which the queue empties. While admission waits, the partitioner
stage and then the skid queue fill, and ``ingest_tready`` falls. Sialkota-TNM interface, section
Outcomes where requests meet, lists every case in which it is low.

When the closing configuration beat reaches admission, admission stops. The descriptor queue empties
first. Then the last run of every partition that has runs is written, one a cycle, lowest partition
first, with its descriptor read straight from the admission counts, which no longer change. The
store drains at the same time. When both are done, ``batch_closed`` pulses for one cycle with
``batch_overflow`` and ``batch_n``. The scheduler waits for ``merge_done`` before it applies the
beat's opening part (counts cleared, new N, overflow set to ``beat_orphan``). A configuration beat
that only opens a batch is applied at once. The run counts (``run_count``, 5 bits a partition) are
registers, stable from ``batch_closed`` until ``merge_done``.

Banks (``tnm_bank``, 16)
------------------------

Each bank has an input register (chip enable, write enable, address, data) in front of its
``fakeram_256x128``. The register loads from write port A or B when that port's bank field equals
the bank's index, and otherwise from the owning engine's read request. Writes and reads never meet,
because the batch control keeps ingest and merge apart. If they did, the write would win. A read
request in cycle t is registered at the end of t, read by the SRAM at the end of t+1, and its data
is valid in cycle t+2 (only that cycle).

Descriptor store (``tnm_descriptor_store``)
-------------------------------------------

A ``fakeram7_256x32`` with a registered input, addressed by {partition, run}. The scheduler's write
has priority. Engine reads go through a round-robin arbiter that grants one engine a cycle. A read
granted in cycle t returns ``response_valid`` for that engine and the 17-bit {length, start} on the
shared bus in cycle t+2.

Merge engines (``tnm_merge_engine``, ``ENGINES`` of them)
---------------------------------------------------------

Engine e owns partitions floor(16e/E) to floor(16(e+1)/E) - 1 (``first_partition`` and
``partition_count`` in ``tnm_pkg``). At 2 engines that is 8 and 8, at 3 it is 5, 5 and 6, at 4 it
is 4 each. Each engine sits under its own banks and drives ``read_valid`` for each of them with one
shared read address, one bank read a cycle.

On ``start`` the engine merges its partitions in order. Leaf j (0 to 15) takes run j of each owned
partition that has one, in partition order. Each row carries its partition sequence number (its
place in the engine's list). With it a leaf can load the next partition's run as soon as its current
run ends, and the partitions drain back to back without emptying the tree.

The tree has 16 leaves and 15 nodes in four levels, each node a register holding the winner of its
two children. The compare key is {sequence, group, ~key}, 98 or 99 bits, and the smaller wins. A
tie goes to the left child, which holds the lower leaf and so the earlier run. All 15 compares run
in parallel from registers. When the root is taken, each node on the winning path loads its winning
child, and a node's pop is the AND of the select bits on its path. A leaf that is empty but not
finished holds the matches above it. Leaves are therefore refilled ahead of use.

Group truncation and survivor FIFO
----------------------------------

``tnm_group_truncate`` compares each row's group with the previous one and passes the first N rows
of every group. N comes from the merge side (``merge_n``, copied at the close) and the state is
cleared on ``start``. With N = 0 it passes every row. The row count ``kept`` (7 bits) is loaded
with 1 by the first row of a group and counts on only while it is below N. It therefore stops at N,
at most 64, and holds at 1 when N is 0, so a group of up to 256 rows needs no wider count. A row is
passed when it starts a group, when ``kept`` is below N, or when N is 0. Survivors then enter ``tnm_survivor_fifo``, whose depth is
``tnm_pkg::survivor_depth(ENGINES)`` (see Survivor FIFO depth). ``done`` is high when tree,
truncation and FIFO are empty, low from ``start`` until then, and high after reset.

Result (``tnm_result``)
-----------------------

Takes up to two rows a cycle from the engines' FIFOs in round-robin order (``row_ready`` is a
register), packs them into beats (two rows, or one row in row 0) and sends them through a 2-entry
output skid buffer. Only that buffer's control sees ``result_tready``. When ``merging`` is high,
every engine is done and nothing is left inside, it sends the last beat with any final rows (or
``tkeep`` 00), ``result_tlast`` set and ``result_tuser`` equal to the batch's overflow flag.
The flag that this beat was accepted is registered inside the output stage, so ``last_sent``
pulses in the cycle after the acceptance. ``result_tvalid`` is ANDed with the internal reset.

Batch control (``tnm_batch_control``)
-------------------------------------

Three states: idle, merging and flushing. On ``batch_closed`` it latches ``merge_n`` and
``merge_overflow``, waits 4 cycles for the last bank and descriptor writes to land, pulses
``engine_start`` and raises ``merging``. On ``last_sent`` it returns to idle and pulses
``merge_done`` from a register, one cycle later. Counted from the edge that accepts the last result
beat (L), ``merge_done`` is high after edge L+1, ``ingest_tready`` is high from the cycle after edge
L+2, and the first beat of the next batch is taken at edge L+3 at the earliest.

Pipeline and latency
====================

Edges are counted from the edge that accepts the beat (E0).

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Edge
     - Unit
     - Register loaded
   * - E0
     - ingest
     - port register takes the beat
   * - E1
     - ingest
     - beat enters the skid queue. The head is offered to the partitioner in the next cycle.
   * - E2
     - partitioner
     - output register holds the beat and both partition numbers
   * - E3
     - write scheduler
     - admission. Each row goes into the staging store or straight into write port A or B.
   * - E4
     - bank
     - input register takes the write (ce, we, address, data)
   * - E5
     - SRAM
     - the row is written

A row without contention is written at E5, so ingest to bank write takes at most 6 cycles. A row
has contention when, at its admission, an older row for the same bank is waiting in the store, or
two older rows for other banks hold both ports. Row 0 of the same beat counts as an older row in
both cases. Row 1 thus has contention whenever row 0 goes to the same bank. An assertion in the
scheduler checks that every admitted row without contention is on a write port at E3.

Valid/ready between ingest, partitioner and scheduler is the usual transfer on valid and ready. Each
unit drives its ``ready`` from its own registers through at most a couple of gates. No combinational
ready chain then crosses more than one unit boundary.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Corner
     - Use
   * - ``clk``
     - 0.714 ns (1.40 GHz)
     - SS, 0.63 V, 100 C
     - every register in function
   * - ``scan_clk``
     - 10 ns (100 MHz)
     - same
     - scan shift only, asynchronous to ``clk``

At 32 bytes a cycle, ``clk`` matches one HBM3 channel (64 DQ at 5.6 Gb/s).

There are two modes. In ``func``, ``scan_mode`` and ``scan_en`` are 0. In ``shift`` both are 1.
``tnm_clock_mux`` (an inverter and an AO22 from the kit) selects ``scan_clk`` when ``scan_mode`` is
high, and its output is the single clock of the design. The constraints fix the mux by case analysis
on ``scan_mode`` and ``scan_en``, and each mode times one clock. The two clocks are never timed
together. Uncertainty is 25 ps for setup and 8 ps for hold, at the slow and fast corners, with 5%
OCV.

``clk`` enters on the south edge, 12.7 um west of the centre, because 262 pins precede it
(place-04). The clock mux is the root of the tree and sits at the die centre. The tree is built
with a skew bound of 25 ps and may copy clock gates to split their branches (cts-02).

Clock tree
----------

The tree of route-12 was measured with the flow's extraction, one corner a session
(``runs/clocks.rst``). Arrivals are the midpoint of early and late unless marked late.

==================================  ==============  ==============  ==============
Figure (ps)                         SS              TT              FF
==================================  ==============  ==============  ==============
Register mean                       449.6           324.3           252.9
Register skew                       34.5            31.5            33.4
SRAM clock pins                     348.3 to 403.3  256.1 to 296.4  204.2 to 236.2
SRAM advance on input registers     48.9 to 96.5    31.5 to 69.7    20.9 to 53.1
==================================  ==============  ==============  ==============

The tree has 3,130 cells. ``clk`` passes a buffer and about 100 um of wire to the clock mux at the
centre, then seven or eight more cells, buffers from BUFx5 to BUFx24 with a clock gate among the
last three for most registers. 33,774 registers sit 9 cells below the pin, 5,498 sit 10 and
8 sit 11. 36,107 registers are behind one of 900 clock gates, of which 561 are copies made by the
tree builder, and 3,173 are on free branches. Each SRAM has its own BUFx6f, taken from a net of the
upper tree (the 6th or 7th cell from the pin), so the SRAMs are clocked 49 to 97 ps ahead of their
input registers at SS, 21 to 53 ps at FF.

The insertion is what it is for three reasons, each read on the path to the median register (late
arrival at SS):

* The entry costs 114 ps before the root: the pin's driver and wire (24 ps), the first buffer
  (40 ps), and the AO22 of the clock mux with its input wire (49 ps).
* The upper levels span the 400 x 200 um die, and at 0.63 V and 100 C each buffer with its wire
  takes 56 to 64 ps. The last two cells take 34 to 38 ps.
* The tree builder balances the branches to the slowest ones, the bank input registers in the
  channels far from the centre (latest 509.6 ps at g_bank[7]).

The mean of 449.6 ps is 63% of the period. The 483.1 ps (68%) read on route-11 with sign-off's own
extraction was the mean of the latest arrivals, not of the midpoints. On route-14 with sign-off's
extraction from signoff-04, the midpoint mean is 445.0 ps and the latest mean 482.0 ps
(``runs/clocks.rst``), so the figures agree once the same arrival is compared. On route-15, the
layout of release 1.3, the midpoint mean is 498.7 ps (70% of the period) and the latest mean
536.1 ps, with sign-off's extraction from signoff-09 (clocks-01). The figures above describe the
tree of route-12.

A shallower tree would save little power. At SS, with the default activity, the tree draws 7.2 mW of
the block's 106 mW. The first seven levels (245 cells, nearly all above the clock gates) draw
1.8 mW. The gates and leaf buffers draw 5.4 mW, and they stay at any depth, because their load is
the 39,280 register clock pins (18.2 pF of the 50.0 pF on clock nets) and the leaf wire (17.2 pF).
Taking out one or two upper levels therefore saves well under 1.8 mW, under 2% of the block.

Nor would it lower the drop at the clock buffers in the bank channels. At SS, with the default
activity, the cells in the bank row draw 4.9 mW (11,757 of its 14,173 cells matched by name), and
its 173 clock cells 0.59 mW: the 16 SRAM clock buffers about 0.15 mW, 14 buffers of the upper levels
about 0.08 mW, and 143 leaf buffers and gates 0.35 mW. Only the 14 upper buffers would go with a
shallower tree, under 2% of the row's power. The drop there comes from the long M1 rails at the
channel ends and the sparse straps over the row (ir-01, signoff-03), not from the depth of the tree.

The derates cost a path less than the insertion suggests. Sign-off derates cells and nets by 5%
early and late and the SRAMs by 10%, and gives back the derate on the part of the tree that launch
and capture share. On the worst setup path at SS (engine 1, tree node 13 to node 6) the derates
cost 46.3 ps of the 714 ps period. Of that, 29.1 ps fall on the 582 ps data path and 17.2 ps on the
179 ps and 151 ps of clock below the point where launch and capture part. The 284 ps of shared tree
above it cost nothing. Over the 2,035 setup endpoints with the least slack the cost is 51.7 ps at
the median and 68.4 ps at most (7% and 10% of the period). A shallower tree would lower only the
clock share, and only below the parting point, so it would give back a few picoseconds a path.

Reset
=====

``rst_n`` is active low. It is asserted asynchronously and released synchronously by
``tnm_reset_sync``, two of the kit's asynchronous set/reset flops (``DFFASRHQNx1_ASAP7_75t_L``). The
internal ``reset_n`` falls as soon as ``rst_n`` falls, with or without a clock, and rises after the
second rising edge of ``clk`` following the release of ``rst_n``. In ``shift``, ``scan_mode``
bypasses the synchronizer and ``reset_n`` follows ``rst_n``. The bypass is built from kit cells (an
inverter and an AO22), because synthesis had otherwise folded ``rst_n`` into the clock gate enables
behind ``reset_n``. ``rst_n`` must stay low for at least 4 ``clk`` cycles.

Every other flop is a scan flop, which has no reset pin. It resets synchronously from ``reset_n`` or
has no reset at all (data registers). ``reset_n`` also forces ``ingest_tready`` and
``result_tvalid`` low through AND gates behind their registers, so no port accepts a transfer while
the logic behind it is in reset, from the moment ``rst_n`` falls.

A reset does the following:

* drops the batch in flight, ingest and merge alike,
* empties every queue (skid queue, staging store, descriptor queue, leaf buffers, tree, survivor
  FIFOs, result skid buffer),
* clears all control state (no batch open, seed 0, counts, overflow and orphan flags, batch
  control idle, engines done),
* keeps the bank and descriptor SRAM contents, which are never read again because the run counts
  are cleared.

``clk`` is the only domain with a reset. A reset of the block is therefore a reset of that domain
alone. ``rst_n`` is also the reset of both stream interfaces. The source and the sink reset with the
block, to avoid a sink joining the beats of a cut batch to the next one.

Clock gating
============

Registers that load together (a row register, a store entry, a leaf slot, a tree node, a write port
register) sit behind one ``tnm_clock_gate``, an ``ICGx1_ASAP7_75t_L`` whose test enable is
``scan_en`` OR ``scan_mode``. Its enable is the load condition, ORed with ``!reset_n`` when any
register behind it has a reset value. Without that term a gate whose enable is 0 at reset would keep
the reset edge from its registers, and a count could leave reset unknown. A gated register has no
enable of its own. Small control registers are not gated. Every gate is open whenever ``scan_mode``
is high, in shift and in capture alike.

Scan
====

Every flop except the two of the synchronizer is a scan flop. The chains are stitched in layout, so
the RTL leaves ``scan_in`` unread and ties ``scan_out`` to 0. The 16 chains are stitched by
location after the first global placement, from ``scan_in[i]`` to ``scan_out[i]``, and each chain's
length is within 1% of the mean. Within each chain column the flops behind one clock gate stay
together, which roughly halved the hold buffers (cts-02). In route-15, the layout of release 1.3,
the 16 chains hold 2,446 to 2,447 flops (2,454 to 2,455 in place-04), so a load takes about 25 us at
100 MHz. The synchronizer is left out of the chains, and no chain ends on its first stage.
``scan_en`` gets its own buffer tree.

Release 1.1 change
==================

Release 1.0 took an N of 0 as 1. From release 1.1 on, N = 0 means no truncation: the batch's result
holds every row of every group that the batch did not drop, in the same order as for any other N
(key order within a group, ties in ingest order). Hosts use it for plain sorted merges, which 1.0
could not give for a group of more than 64 rows. N = 1 to 64, N = 65 to 127 (taken as 64), overflow,
orphan rows and reset behave as in 1.0.

Two units change: the configuration decode of the ingest unit, which passes 0 where it gave 1, and
the group truncation of every engine (see Group truncation and survivor FIFO). No register is added
or removed. Release 1.1 made the change as an ECO on the routed 1.0 database, whose size is derived
in ECO size below. From release 1.3 on, the sources carry the change and the layout is built from
them, so it needs no functional ECO.

ECO size
--------

This section gives the ECO of release 1.1, whose make targets, scripts and patches run at commit
d24ecb0.

The patched RTL is synthesized with the 1.0 script. Synthesis restructures the whole netlist, so a
structural comparison with the 1.0 netlist marks a third of the register pins as different. The
pins whose function changed are found by proof instead: the 1.0 netlist, with the edits made so far,
is proved register by register against the new one, and every pin found to differ joins the edits,
until the proof passes (``make eco-edits``). From an empty list it passes after seven rounds, with 22
register and clock gate pins; a rebuild starts from the list that such a derivation ended with,
committed with its generator, and passes in its first round with the same edits:

- the N bit 0 of the four skid queue entries of the ingest unit (``stored[1]``)
- in each engine's survivor FIFO, the write pointer, the two counts, ``space``, ``row_valid`` and
  the enables of its two clock gates, which all follow ``out_valid`` and so the new ``keep``

The count ``kept`` keeps its next state, as intended. The tree builder's copies of the two FIFO clock
gates follow their originals, which makes 43 pins in the layout. The cones of these pins are copied
from the new netlist back to registers, ports and macros, because reusing 1.0 gates deeper down
tied the new paths to loaded 1.0 nets and missed setup by 130 ps (eco1-01). That gives 288 cells,
and 43 cells of the old cones drive nothing afterwards. Setup repair of the copied gates, which
come at the smallest drive, adds buffers and larger cells, about two for each copied cell.

The goals of the ECO's sign-off configuration follow from these counts:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Reason
   * - ``cells_added``
     - at most 1,200
     - 288 copied cells and about 600 from repair, with a third in reserve
   * - ``cells_removed``
     - at most 60
     - the 43 dead cells, with a reserve for hold and repair buffers on the old cones
   * - ``cells_moved``
     - 0
     - no start cell moves; new cells go where fillers were
   * - ``nets_rerouted``
     - at most 3,000
     - every net of a new or changed cell (about 1,800)

Fillers are left out of these figures by sign-off. The ECO removes those near the new logic and
places fillers again in what is left free.

Measured on the ECO's layout (eco1-03): 290 cells added (the 288 copied cells and two buffers; one
round of repair sized 42 of them), 43 removed, none resized or moved among the start cells, and 568
nets routed again. Setup repair needed far less than the 600 cells planned: 42 sizings and two
buffers took the copied paths from -145.7 ps to +13.3 ps. The first ECO script missed two goals
(eco1-02: 1,965 cells and 5,737 nets), because its hold repair padded 1.0 paths that met hold; it
now repairs hold only where an endpoint fails.

Release 1.2 grid change
=======================

Release 1.1 meets the static IR limit at TT, where sign-off judged it, but not at SS, the corner at
which ``clk`` is signed off. Measured on the 1.1 layout (ir-05):

.. list-table::
   :header-rows: 1

   * - Corner
     - Supply current
     - Drop on VDD
     - Drop on VSS
   * - SS (0.63 V)
     - 232 mA
     - 2.80% (17.6 mV), bank 4
     - 3.11% (19.6 mV), bank 3
   * - TT (0.70 V)
     - 214 mA
     - 2.28% (16.0 mV), bank 4
     - 2.53% (17.7 mV), bank 3
   * - FF (0.77 V)
     - 207 mA
     - 2.00% (15.4 mV), SRAM clock buffer 8
     - 2.12% (16.3 mV), bank 3

Release 1.2 mends it with metal alone on the routed 1.1 database. Every cell, its place and
orientation, the fill and every connection stay. The feed points stay where they are, because the
chip above does not change. From release 1.3 on, the grid script draws the same metal after the
stock straps (``flow/tnm/pdn_feed_metal.tcl``, sourced at the end of ``flow/tnm/pdn_straps.tcl``),
so the router sees it from the start and a new layout needs no metal ECO. In route-15 it drew the
same 6 strap pieces and 23,697 cut rows.

Drop budget
-----------

We split the drop at the worst SRAM by taking out the resistance of the layers of its path one after
another, from the feed points down to the rails, each time on the whole grid
(``scripts/ir_budget.py``, with sign-off's cell power at SS, the specification's SRAM power and
sign-off's feed points). The first step reproduces sign-off's figure to 0.01 mV.

.. list-table::
   :header-rows: 1

   * - Segment
     - VSS at bank 3 (mV)
     - VDD at bank 4 (mV)
   * - M7 straps from the feed points
     - 15.93
     - 13.59
   * - M6 straps
     - 2.32
     - 2.47
   * - M6 to M4 via stacks over the bank, with their M5 pads
     - 0.96
     - 0.85
   * - the bank's M4 bars
     - 0.38
     - 0.70
   * - rails and cell vias
     - 0.00
     - 0.00
   * - whole drop
     - 19.58
     - 17.62

The M7 straps take four fifths of the drop in this order. The shares depend on the order: taken
alone, an ideal M6 leaves 8.3 mV at bank 3 and ideal stacks below M6 leave 17.2 mV (ir-06). A bank draws about 11 mA at SS, spread over its 84 um
height, and the bank row has feed points only at y = 142 and 182 um, 40 um apart along every fifth
pair. The current of the row therefore runs up to 20 um along M7 and gathers into each feed point
along the fed strap. Each VDD feed point in the bank row has an M6 VDD strap through its square,
which brings current in from the straps beside it, but no VSS feed point has one: the nearest M6
VSS strap lies 1.7 um away. Bank 3 is the worst because it lies between fed VSS columns, and the
column at its west edge has only one of its two straps in the bank row.

Metal
-----

The change adds:

* an M6 strap of the net through the square of every feed row that has none (the five VSS rows at
  y = 22.1, 62.2, 102.1, 142.0 and 182.0 um, 0.208 or 0.288 um wide by the grid's own rules), over the
  core's width and cut round the descriptor SRAM where it misses that macro's bars, so that the two
  VSS feed points above that macro (x = 178.3 and 178.8 um, y = 62.1 um) keep none
* further rows of M6 to M7 cuts, 80 nm apart as in the stacks, at every crossing of an M6 and an M7
  strap of one net (about 23,700 rows)

The feed rows of the two nets lie 0.27 um apart. The VDD rows at 62.4 and 102.4 um have no strap
either, but none fits beside the new VSS straps, and VDD's worst point lies in the bank row, whose
VDD feed rows already have one. The cuts lie inside the crossing of two straps of their net and
displace no signal wire. A strap of its net crosses every M7 strap of the net, and the grid's stacks
join it wherever it crosses one, so no new strap is unfed.

Alternatives and why they do less, each tried at TT on the 1.1 powers:

.. list-table::
   :header-rows: 1

   * - Metal
     - VSS at bank 3, TT (mV)
     - Cost
   * - none (1.1)
     - 17.71
     -
   * - feed-row M6 straps
     - 14.97
     - 0.8% of the M6 tracks, about 570 nets routed again
   * - feed-row straps and further cuts at their crossings
     - 14.56
     - as above
   * - feed-row straps and further cuts at every crossing (chosen)
     - 14.06
     - as above
   * - feed-row straps and the missing half of the fed pair west of bank 3, unfed
     - 14.56
     - 0.06% of the M7 tracks, of the 0.17% left
   * - a wider M7 strap
     - not tried
     - M7 stands at 29.83% of its tracks against the 30% share

More M6 straps near the feed rows would take more of the drop, since M6 alone leaves 8.3 mV when it
is ideal, but each full-width strap displaces about a hundred more signal nets, and the chosen metal
meets the limit at SS. They are the next lever if more margin is needed, VDD over the bank row above
all. Denser stacks below M6 take at most 2.4 mV, and their M5 pads are where the M5 width rule broke
in signoff-03. M5 is not a layer of the grid.

With the chosen metal the drop at SS falls to 15.33 mV (2.43%) on VSS and 16.58 mV (2.63%) on VDD
(signoff-06), so 3.57 and 2.32 mV of the 3% limit (18.9 mV) remain. At TT the drop is 2.15% and
1.98%, at FF 1.80% and 1.66% (ir-06). The layout of release 1.3 carries the same metal under cells
placed afresh, and drops 15.4 mV (2.44%) on VSS and 17.1 mV (2.71%) on VDD at SS (signoff-09). That
leaves 3.5 mV on VSS and 1.8 mV on VDD. At TT it drops 2.35% on VDD and 1.98% on VSS (ir-07), and at
FF 2.12% on VDD and 1.66% on VSS (release-05).

Grid ECO size
-------------

This section and the next give the ECO of release 1.2, which also runs at commit d24ecb0. A layout
built from the tree has the metal before it is routed and displaces no net.

A signal net is displaced where a wire, a patch or a via pad of it on M6 lies within 72 nm (M6's
wide-metal spacing) of a new strap. ``make grid-eco-plan`` draws the metal on the 1.1 database alone
and counts them (``scripts/grid_eco_nets.py`` on the 1.1 DEF): 572 of the 136,200 nets. These nets,
and no other, lose their wires and are routed again, global and detailed. The goals of the ECO's
sign-off configuration were set before its first run, with 572 for ``nets_rerouted``. Sign-off counts
every net whose wiring changed, so VDD and VSS, which take the new metal, count as well: the ECO met
574 (eco2-05), exactly the 572 displaced nets and the two supplies, and the goal became 574 for that
reason.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Reason
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0
     - a metal-only change
   * - ``nets_rerouted``
     - at most 574
     - the 572 displaced nets, and VDD and VSS

Counted over each layer's tracks across the die, the measure of the limit since 1.0, the grid takes
24.0% of the M6 tracks (23.2% in 1.1) and 29.8% of the M7 tracks (unchanged), as it does in
route-15. Over the core box alone the shares are 25.1% and 31.1%, and over the bank row 16.9% and
30.0%. M7 over the core box has stood above 30% since 1.0, because of the unfed 0.288 um straps
(3.2% of the tracks) on top of the regular pairs (27.9%); the ECO adds no M7.

Routing of the displaced nets
-----------------------------

The router moves wires that are in its way, and it enters a pin anew where a net has lost part of
its wiring. Routed in the full layout, the displaced nets pulled 667 more nets along and moved the
pin access vias (M1 and V1) of 397 nets (eco2-02). The ECO therefore routes them in scratch layouts
written from DEF (``scripts/grid_eco_route.py``):

* every other signal net is held as special wiring of the same shapes, which the router leaves alone
* each displaced net keeps all of its wiring but the statements that the new metal displaces
* after each pass the routed nets go back into the patched layout, the router checks the whole of
  it, and the nets whose pin access moved or that stand in a violation are routed again from the same
  start, with V1 blocked round their pin access vias, the places of the violations blocked on their
  layers and another seed

The router keeps only the plain spacing from special wiring, so the first pass leaves end-of-line and
corner spacing violations against held nets, which the later passes mend. The last layout must pass
the router's check with no violation, with every pin access via and every component of the 1.1
layout in place.

Sizes and margins
=================

The figures here were estimates for the plan. Where a run has since measured one, the measured
value is given with the run's name. Figures that rest on the abstract SRAM models are marked so and
stay estimates.

Period
------

Of the 714 ps period, 25 ps go to setup uncertainty, which leaves 689 ps. With the 5% late derate a
path may be 689 / 1.05 = 656 ps at nominal delay. The loop that sets the clock is a tree node's
compare and select, estimated in LVT at SS as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Estimate (ps)
   * - clock to output of the node register
     - 45
   * - 96-bit magnitude compare with the sequence bits (about 8 levels)
     - 280
   * - select fan-out to 128 bits and the pop AND of the path
     - 135
   * - 2:1 select
     - 40
   * - setup of the node register
     - 30
   * - total at nominal delay
     - 530

With derate and uncertainty that is 530 x 1.05 + 25 = 582 ps, about 130 ps inside the period. The
estimate assumes that each engine's tree is placed as one cluster, which keeps the loop's wires
short.

At layout the worst setup slack at SS was +17.7 ps after placement (place-04). The routed layout
showed no router violation, and sign-off's extracted timing passed setup and hold in both modes at
every corner in signoff-03 (+35.3 ps setup at SS, +7.0 ps hold at FF, on route-11). The slowest
routed paths are the tree's node registers and the partitioner's CRC stage (route-01). On the layout
of release 1.3 (route-15) the flow's own report after routing gives +11.8 ps of setup and +7.5 ps of
hold, and sign-off's extracted timing gives +27.6 ps of setup at SS and +4.4 ps of hold at FF
(signoff-09).

The bank read path runs from the SRAM clock through 218 ps of clock to output (abstract model,
estimate), 240 ps with the 10% macro derate, to the leaf buffers in the band below the banks. That
leaves about 450 ps for the engine's read multiplexer and the wire.

Port budgets
------------

Port budgets are measured from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Port group
     - Outside
     - Left inside
     - Use of the inside share
   * - ingest data, keep, user, last, valid (in)
     - 290 ps
     - 424 ps
     - wire to the port register by the pins, no logic
   * - ``result_tready`` (in)
     - 355 ps
     - 359 ps
     - the output skid buffer's control only
   * - ``ingest_tready``, result data, keep, user, last, valid (out)
     - 320 ps
     - 394 ps
     - clock to output of a register, one AND gate for the two valid/ready outputs, wire to the pin

The 25 ps uncertainty comes out of each inside share. ``result_tready`` travels farthest, and its
359 ps must cover the input wire and the skid buffer's next-state logic. It cannot reach the
engines or the packing logic, so ``row_ready`` is a register and the skid buffer absorbs the one
cycle of delay (R1 in Sialkota-TNM design review).

Area and outline
----------------

The macros take 16 x 16.72 x 84.0 + 8.36 x 42.0 = 22,823 um2. Utilization counts cells, taps and
macros over the core, as sign-off does. The cell area is estimated at 0.21 um2 a cell.

.. list-table::
   :header-rows: 1

   * - ``ENGINES``
     - Cells (estimate)
     - Cell area (um2)
     - Core at 57% (um2)
     - Core at 2:1 (um)
   * - 3, before survivor FIFOs
     - 90,500
     - 19,000
     - 73,370
     - 383 x 192
   * - 2
     - 71,300
     - 15,000
     - 66,310
     - 364 x 182
   * - 3
     - 103,800
     - 21,800
     - 78,280
     - 396 x 198
   * - 4
     - 136,700
     - 28,700
     - 90,400
     - 425 x 213

The first line is the estimate the floorplan was drawn for (about 383 x 192 um). The first
synthesis measured 18,323 um2 of cells at 2 engines (synth-02), and the scan flops and taps bring
that to 21,494 um2 at the floorplan. With the macros that is 44,317 um2, or 77,750 um2 of core at
57%.

The core height is 84 um (the bank row) plus a multiple of 2.16 um, so that the bank row stands
flush with the core top on the row, site and track grids. The nearest such height at or under 57%
gives the frozen outline (place-04):

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - core
     - 396.954 x 198.48 um (78,787 um2), 2:1
   * - die
     - 405.594 x 202.8 um (82,254 um2), 2:1
   * - utilization
     - 56.2% at the start, 57.5% after placement

Bank row
--------

The row holds 8 facing pairs. Each pair is two banks with their pin edges towards a 10 um channel,
and the pairs abut back to back. The width is 16 x 16.72 + 8 x 10 = 347.5 um. A 2:1 core is at least
that wide when its area is at least 347.5^2 / 2 = 60,380 um2, that is, for cells above
0.57 x 60,380 - 22,823 = 11,600 um2. Every legal ``ENGINES`` is above that. In the frozen outline
the row is 347.7 um wide and leaves about 24.6 um of rows at each end (place-04). The banks of a
back-to-back pair stand 74 nm apart. At 20 nm their M4 supply bars came 68 nm from the next bank's
obstruction, where 72 nm is needed (route-02).

Pins
----

The block has 561 pins: 262 for ingest (256 data, 2 keep, user, last, valid, ready), 262 for result,
5 for clock, reset and mode, and 32 for scan. All sit on the south edge, at a pitch of 0.707 um in
the frozen outline (place-04). With the pins alternating between M3 and M5, each layer has a pin
every 1.41 um, at least 39 M3 tracks (36 nm) or 29 M5 tracks (48 nm).

Power grid pitch
----------------

VDD and VSS straps on M7 each repeat every 8 um, which is 125 tracks at the 64 nm pitch. VDD and VSS
are offset by 4 um, and any bank (16.72 um wide) has both nets over it. Feed points sit on every
fifth strap, 40 um apart in x, and 40 um apart in y along each strap. At most 30% of the tracks may
go to the grid, which is 37 of every 125 M7 tracks for the two straps. Each strap may therefore take
up to 18 tracks (about 1.1 um of width with its spacing). The M6 straps follow the same share
limit.

The grid as built gives each net a pair of 0.416 um M7 straps, 0.576 um apart, every 8 um, and an M6
strap every 3.24 um. The drop concentrates where rows end beside an SRAM. A channel row meets the
regular straps of a net anywhere up to 7 um from its ends, and the SRAM clock buffers and bank input
registers sit at those ends, so in ir-02 the last 3 um of 0.018 um rail before them dropped 10 mV.
Each such row end therefore gets an unfed 0.288 um M7 strap of any net that has none within 2 um,
and so do the rows beside the descriptor SRAM and the 28 um round the clock root, where the clock
gates and upper tree buffers gather. Only the regular pairs are fed. The grid takes 23.2% of the M6
tracks and 29.8% of the M7 tracks (route-14), counted over each layer's tracks across the die, so M7
has no room left. Over the core box alone M7 stands at 31.1%. In route-03 the M6 straps
took 34.4% of the M6 tracks and starved the signal routing; at 23.2% route-13 and route-14 route
clean. Sign-off measured 2.28% on VDD and 2.54% on VSS on route-13 (ir-03). The feed-row straps of
release 1.2 (Release 1.2 grid change), which the grid script draws from release 1.3 on, raise M6 to
24.0%, and route-15 routes clean with them.

Staging store depth
-------------------

A group's rows in one run all go to one bank. At 8 rows a group they arrive in 4 cycles, while the
bank writes one a cycle. Every burst thus leaves 4 rows waiting (8 at 16 rows a group, 16 at 32).
While the next group arrives for another bank, port A writes the new bank and port B drains the old
one, so the backlog moves from bank to bank and grows only when consecutive groups hash to the same
bank. Sixteen fixed queues of 4 rows hold the same 64 rows, but the first burst fills its queue and
stalls all ingest (1.54 rows a cycle at 8 rows a group in the queue simulation of R6). A shared
store of 64 rows lets one bank's backlog take most of it and gave 2.00 rows a cycle up to 16 rows a
group and 1.99 at 32. The store costs 64 x 128 = 8,192 data flops, the largest item in the
scheduler, and we keep it at 64.

Leaf buffer depth
-----------------

A slot freed by a pop is refilled three edges later: the request from the registered occupancy, the
bank input register, and the SRAM read, after which the leaf loads the row. A leaf that feeds the
root every cycle (a partition with a single run) has three rows in flight. It holds the loop plus
one row, 4 rows. A one-engine model drained 0.50, 0.75 and 0.99 rows a cycle at depths 2, 3 and 4
(R8). A shorter loop would save 16 rows an engine, but it would need a request from the registered
occupancy to reach the SRAM's address pins in one cycle.

Survivor FIFO depth
-------------------

Survivors come in bursts. In a balanced batch with 16 runs of 8 rows a group, a group has 128 rows
and its first N leave the tree as survivors. Every engine meets such groups at the same time, and
then all engines offer a row a cycle while the result port takes two. With 4 engines and N = 32 the
128 survivors take 64 cycles, and a stalled engine needs 160 cycles for the group, 0.80 rows a cycle
(0.89 at 3 engines).

A FIFO per engine lets the tree run on. During a burst of N cycles each engine gets 2/E of the port,
so its FIFO grows by N(E - 2)/E rows. The truncated rest of the group drains it. At N = 64 that is
64(E - 2)/E, and 2 more entries cover the registered ``row_ready``. Two engines never offer more
than the port's two rows a cycle and need only the 2 entries.

.. list-table::
   :header-rows: 1

   * - ``ENGINES``
     - Depth
     - Flops an engine
     - Flops in all (estimate)
     - Cells in all (estimate)
   * - 2
     - 2
     - 260
     - 520
     - 800
   * - 3
     - 23
     - 2,959 (2,944 data)
     - 8,900
     - 13,300
   * - 4
     - 34
     - 4,370 (4,352 data)
     - 17,500
     - 26,200

Pointers and count add under 20 flops an engine. The cell estimate allows 1.5 cells a data flop for
the flop and its share of the read multiplexer. Bursts that average two survivors a cycle or more
are port-bound whatever the depth. The depth assumes an N of 1 to 64. With N = 0 no truncated tail
drains the FIFO, so at 3 and 4 engines it fills within about 64 cycles and the trees stall, and the
merge is port-bound at survivors / 2, as Throughput and merge time gives. At 2 engines nothing
changes.

Size and ``ENGINES``
--------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Cells
   * - ingest, partitioner, control
     - 1,300
     - 3,000
   * - write scheduler (64-row store)
     - 9,000
     - 19,000
   * - bank wrappers (16)
     - 500
     - 4,500
   * - descriptor store
     - 400
     - 1,500
   * - merge engine, each, 4-row leaves
     - 10,300
     - 20,000
   * - result
     - 1,200
     - 2,500
   * - total at 2 engines, with survivor FIFOs
     - 33,500
     - 71,300
   * - total at 3 engines, with survivor FIFOs
     - 52,200
     - 103,800
   * - total at 4 engines, with survivor FIFOs
     - 71,100
     - 136,700

All are estimates, and they were low. The first synthesis of the same RTL measured:

.. list-table::
   :header-rows: 1

   * - ``ENGINES``
     - Cells
     - Flops
     - Run
   * - 2
     - 104,520
     - 39,279
     - synth-02
   * - 3
     - 144,858
     - 59,251
     - synth-03
   * - 4
     - 184,906
     - 78,953
     - synth-04

The write scheduler came to about 32,000 cells and each 8-partition engine to about 27,000.
``ENGINES`` had to stay under about 110,000 synthesized cells, the most that sign-off takes on this
machine, and only 2 engines do. ``ENGINES`` = 2 is set.

Throughput and merge time
-------------------------

Ingest takes 2 rows a cycle for evenly hashed groups, as long as the runs close no faster than the
descriptor queue writes them. Sialkota-TNM interface, section Throughput figures, gives the runs
for which that holds. Three legal inputs are taken at about one row a cycle, each for its own
reason:

* every row in one partition, because its bank writes one row a cycle once the staging store is
  full,
* runs of one beat whose two rows go to two partitions, because every beat closes two runs and the
  descriptor queue writes one a cycle, so a beat is admitted every other cycle,
* runs of one row, because a beat then carries one row.

The testbench takes ``worst_ingest_rows_per_cycle`` as the lowest rate of the three.

Each engine's tree gives one row a cycle while its leaves are fed, and the result port carries two.
Every run of every partition takes one descriptor read before its rows can be read, and the
descriptor store answers one read a cycle for all engines together. Merging a batch therefore takes
at least max(largest engine share, survivors / 2, runs) cycles, where runs counts the runs of all
partitions, at most 256.

.. list-table::
   :header-rows: 1

   * - ``ENGINES``
     - Largest share (rows)
     - Merge, few survivors (cycles)
     - Full batch rate, few survivors
     - Full batch rate, all survive
   * - 2
     - 2,048
     - 2,048
     - 4096 / (2048 + 2048) = 1.00
     - 1.00
   * - 3
     - 1,536
     - 1,536
     - 4096 / (2048 + 1536) = 1.14
     - 1.00
   * - 4
     - 1,024
     - 1,024
     - 4096 / (2048 + 1024) = 1.33
     - 1.00

The rates are rows a cycle against the channel's 2. With every row surviving, the port sets the time
(2,048 cycles) at any ``ENGINES``. The balanced batch has 256 runs, fewer than the largest share at
any ``ENGINES``.

A leaf asks for the descriptor of its next run only when it takes up the current one, and the answer
is loaded 4 cycles later, so a leaf starts a new run at most every 5 cycles. The trees therefore
give one row a cycle when every run of every partition has at least 5 rows, as in the balanced
batch, whose partitions get 16 rows from each run. Shorter runs drain slower. A leaf then gives at
most r rows in 5 cycles from runs of r rows, and all engines together take at most one run a cycle.

The table leaves out the close and the start of the merge. We bound both from the edge at which the
scheduler admits the closing configuration beat. That edge comes 3 edges after the port takes the
beat, or later while beats ahead of it wait for the store or the descriptor queue.

* The descriptor queue then holds at most 6 closed runs, because admission kept two entries free,
  and it writes one a cycle. The last runs of up to 16 partitions follow, one a cycle. With 3
  cycles of sequencing, ``batch_closed`` is high at most 25 cycles after the edge.
* The staging store then holds at most 62 rows, 31 in each half, because admission kept an entry
  free in each. It writes at least one row a cycle, so ``batch_closed`` is high at most 63 cycles
  after the edge.
* The engines start 5 cycles after ``batch_closed``, at most 68 cycles after the edge.
* A tree gives its first row only when every leaf that has a run holds a row. One descriptor
  read and one bank read take a row to the port 16 cycles after the engine start. Until the last
  leaf's row arrives, the descriptor store grants one read a cycle, each for another run, and the
  engine's bank reads go to the other leaves and the 11 tree nodes off that leaf's path, at most
  71 of them (4 for each other leaf). The first result row therefore leaves at most runs + 86
  cycles after the engine start.

From the admission of the closing beat to the first result row, the close and the start thus take
at most runs + 154 cycles, 410 with 256 runs. The figures that the testbench measures are defined
in Sialkota-TNM interface, section Throughput figures.

Long groups in one run set the ingest rate, whatever N is. A group's rows in a run all go to one
bank, which writes one a cycle, so a group of more than about 64 rows a run fills the staging store
and admission falls to a beat every other cycle until it drains. A cycle model of the store (review
C1) gave 2.00 rows a cycle up to 64 rows a group and run, 1.94 at 128, 1.45 at 200 and 1.32 at 256.
At 256 rows the rate is measured (rate-02): a batch of 16 groups of 256 rows, one a partition, in
one run at N = 0, is ingested at 1.322 rows a cycle (3,098 cycles). Its last row leaves 2,141
cycles after the closing beat, and the ``result_tlast`` beat follows two cycles later. From the
first data beat to the last row the batch takes 5,240 cycles, 0.78 rows a cycle. The engines'
share of 2,048 rows sets the merge, since every row of the batch passes through the tree whatever N
is, so keeping every row costs no merge time here. The rest of the 2,141 cycles is the close, behind
a full staging store, and the start, within the bounds above. Such a batch closes no run before its
closing beat, so the descriptor queue does not limit its ingest. The same batch took one cycle less
on the 1.0 RTL. The figures at 128 and 200 rows stay estimates of the model.

Batch size for random groups
----------------------------

The hashed unit is the group, not the row, because all rows of a group go to one partition. A bank
holds 256 rows and 16 runs. The usable batch of random groups therefore falls as the rows a group
has over all runs grow, and a group of 256 rows in runs of 8 spans 32 runs and overflows alone. The
host guidance and its exact computation are in Sialkota-TNM interface, section Host batch size.

Floorplan
=========

The floorplan follows the data flow. Rows come in at the south edge, cross to a bank in the north
row and come back south through an engine to the result pins.

::

    north +-----------------------------------------------------------------+
          | 0 |c| 1 | 2 |c| 3 | 4 |c| 5 | ... | 12 |c| 13 | 14 |c| 15 |       | bank row, 84 um
          +-----------------------------------------------------------------+
          |   engine 0 under banks 0-7   [descr]   engine 1 under 8-15      | engine band
          |                                                                 |
          | ingest, partitioner | staging store, write ports | result       |
    south +--------------------------- pins ------------------------------+
            ingest 0..255, ctrl   clk, reset, scan   result ctrl, 255..0

* The 16 banks stand in one row along the north edge. In each pair the left bank is mirrored, so
  both pin fields face a 10 um channel that holds the two banks' input registers. Pairs stand back to
  back, 74 nm apart.
* Each engine sits in the band below the banks it owns. At 3 engines the bands are 5, 5 and 6 banks
  wide.
* The descriptor SRAM sits in the engine band, 22 um west of the centre line under the fed VSS and
  VDD pairs there, so that its supply bars reach the feed points through one via stack. At the
  centre, midway between two feed columns, it dropped 26 mV in signoff-03.
* Ingest and the partitioner sit in the south-west under their pins.
* The staging store and the write ports sit at the south centre. The two write buses run north and
  then along the bottom of the bank row to every channel.
* The result unit sits in the south-east under its pins. The far engine's rows reach it in one cycle,
  over up to about 300 um of wire, with no pipeline register. The placed and routed layouts meet
  timing on that path.
* The SRAMs need 50 ps of hold at every pin (abstract model, estimate). Each SRAM clock pin has its
  own buffer, taken from an earlier net of the tree, so each bank is clocked ahead of its input
  registers (cts-03). This replaces about five delay buffers on each of the 2,250 SRAM inputs.

The pin order and layers are given in Sialkota-TNM integration notes, section Pins.

Layers and power grid
=====================

Signals route on M2 to M7. M1 carries the cell rails. The grid is VDD and VSS straps on M6
(horizontal) and M7 (vertical), shared with signals. M7 straps reach the M1 rails through via
stacks, and reach the macros' M4 supply pins the same way. Feed points on the M7 straps stand for
the chip above.

The stack script (``flow/platform/derive_stack.py``) derives the seven-layer platform from a
run-time copy of the kit's technology LEF. It removes M8, M9, V7 and V8, with the vias, via rules
and tracks that name them. V9 and Pad go too, as they have no metal below once M9 is gone. Nothing
else changes, so the kit's DRC and LVS decks still apply. A check on the GDS fails on any shape of
V7, M8, V8, M9 or V9.

Static IR uses 3.0 mW for each bank and 1.0 mW for the descriptor SRAM (estimates, since the SRAM
models are abstract) and the activity of the workload run for the cells. The limit is 3% of the
supply on each rail, for the block's own drop from its feed points.

Memories
========

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Use
     - Wrapper
   * - ``fakeram_256x128``
     - 16
     - 16.72 x 84.0
     - partition banks
     - ``tnm_sram_256x128``
   * - ``fakeram7_256x32``
     - 1
     - 8.36 x 42.0
     - run descriptors
     - ``tnm_sram_256x32``

The pins are on one vertical edge on M4 and the obstructions cover M1 to M4, so M5 to M7 pass over
the macros. Read data is registered inside the macro. The Liberty views give 218 ps clock to output
and 50 ps setup and hold at every pin, with flat tables and one view for every corner. Every SRAM
figure in this plan (timing, hold, power) rests on these abstract models and is an estimate. The
constraints derate the macros by 10%, twice the cells' margin, for that reason.

The kit's behavioural model ORs a write into the old word. Simulation uses the project's own models
(``tb/models/``), in which a write replaces the word.

Not yet judged
==============

The layout of release 1.3 (route-15) is signed off (signoff-09 and the release run release-05).
DRC draws have judged 482 of the die's 861 windows on it (signoff-09 and drc-06 to drc-10). The
512 windows that eleven draws judged (drc-03 to drc-05) were on the 1.2 layout, whose placement and wiring 1.3 does not keep. Sialkota-TNM releases, section Release
1.3, lists what else stays open.

Every SRAM figure (timing, hold and power) stays an estimate while the macro models are abstract.
