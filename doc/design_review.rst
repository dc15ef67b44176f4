==========================
Sialkota-TNM design review
==========================

The plan was reviewed against the requirements before design work began. Each finding was shown
with a failing case, and the plan was fixed before the RTL was written. A second review of the
changed plan found S1 and S2. Bench runs are named by their +test argument. The last column names
the covering runs that now exist, from the bench, synthesis, placement, routing and the first whole
sign-off run that completed (signoff-03).

.. list-table::
   :header-rows: 1
   :widths: 5 7 28 28 18 14

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Existing runs
   * - R1
     - serious
     - With ``result_tready`` taken straight into the output register, ready rising a cycle after
       valid loses or repeats a beat, or the port sends only every other cycle.
     - A 2-entry output skid buffer. ``result_tready`` drives only its control.
     - +test=ready_random, with ready random and toggling every cycle, beat for beat against the
       model
     - +test=ready_random +seed=1 and +seed=2
   * - R2
     - serious
     - Scan flops have no reset. A synchronous reset lets the ports accept beats for 2 or 3 edges
       after ``rst_n`` falls and loses the beat of the clearing edge. With ``clk`` stopped the reset
       never asserts.
     - A synchronizer of two asynchronous set/reset flops, asserting at once and releasing after
       two edges, bypassed by ``scan_mode`` and left out of the chains. Its output forces
       ``ingest_tready`` and ``result_tvalid`` low.
     - +test=reset, with reset between edges in mid-traffic, no handshake during reset and a
       transfer in the first cycle after release
     - +test=reset. The bypass built from kit cells passed sign-off's crossings check in the whole
       run signoff-04.
   * - R3
     - serious
     - A register with a reset value behind a clock gate whose enable is 0 or unknown in reset
       never sees the reset edge. A queue count and ``ingest_tready`` then leave reset unknown.
     - The internal reset is ORed into every such gate enable.
     - +test=reset in the four-state simulation (no control output unknown after reset), and on
       the netlist from a random start state
     - +test=reset
   * - R4
     - serious
     - A reset during the drain leaves the batch without ``result_tlast``, and a sink that is not
       reset joins its beats to the next batch.
     - ``rst_n`` is the reset of both stream neighbours, and a reset drops the batch in flight.
       The interface says so.
     - +test=reset, in mid-drain with the stream models reset too, then a full batch from clean
     - +test=reset
   * - R5
     - serious
     - A closing configuration beat overwrote the merging batch's N, and a seed applied at decode
       hashed the old batch's waiting rows with the new seed, so one group gave up to 2N rows.
     - The configuration beat moves in stream order and the seed loads at the partitioner. N is
       copied at the close and truncation is cleared every batch.
     - +test=batches, back to back with different N and seed, ingest held so old rows wait behind
       the new beat, and two batches of one group
     - +test=batches
   * - R6
     - serious
     - All rows of a group go to one bank. Sixteen fixed 4-row queues gave 1.93 rows a cycle at 4
       rows a group and 1.54 at 8, against 1.95.
     - A shared 64-row store of 16 linked per-bank queues, popping the two oldest heads.
     - +test=workload (``ingest_rows_per_cycle`` at 8 rows a group) and +test=groups32
     - +test=workload, +test=groups32
   * - R7
     - serious
     - A 4,096-row batch of random groups overflows some partition in every trial. The full
       batch figures could not be measured on random groups.
     - Overflow drops and flags rows. The bench's full batch uses group ids that hash evenly.
       The host limit is given (and replaced by S1).
     - +test=workload (balanced, no overflow), +test=overflow (random full batch with the flag),
       +test=limits (256 and 257 rows, 16 and 17 runs)
     - +test=workload, +test=overflow, +test=limits
   * - R8
     - serious
     - 2-row leaves with a 3-edge refill drain a one-run partition at 0.50 to 0.67 rows a cycle.
       The size table left out the deeper leaves and about 11,000 hold buffers at the SRAM pins.
     - 4-row leaves. Banks clocked ahead of their input registers. Size table updated.
     - +test=one_run, the first synthesis (cell count) and the placement run (hold at the SRAM
       pins)
     - +test=one_run, synth-02, cts-03 and signoff-03 (hold passed at every corner)
   * - R9
     - serious
     - The bank row with 4 um gaps (375.5 um) was wider than the 2:1 core at 3 or 2 engines.
     - Pairs abut back to back, giving 347.5 um, which fits any cell area above 11,600 um2.
     - The floorplan check and the first placement run
     - place-04 (floorplan check passes)
   * - R10
     - serious
     - At 3 engines, ownership of 4 partitions an engine leaves banks without an engine.
     - Engine e owns floor(16e/E) to floor(16(e+1)/E) - 1. The sequence field fits the largest
       share.
     - +test=cases and +test=workload at ``ENGINES`` 2, 3 and 4
     - +test=cases and +test=workload at ``ENGINES`` = 2. synth-03 and synth-04 built 3 and 4.
   * - R11
     - minor
     - Longest-queue-first popping left single rows waiting up to 51 cycles with their bank idle.
     - Oldest-first popping and bypass. Contention is defined for the latency assertion.
     - The latency assertion, in every bench run
     - every bench run
   * - R12
     - minor
     - Merge time ignored the two-row result port. With every row surviving, a merge takes 2,048
       cycles and the rate is 1.0, not 1.33.
     - Merge time is at least max(largest engine share, survivors / 2, runs), where runs counts the
       runs of all partitions, because the engines read one descriptor a cycle between them.
     - +test=all_survive
     - +test=all_survive
   * - R13
     - minor
     - The interleaving of groups depends on ``result_tready``, so the output was not fully
       defined.
     - Order is defined within a group only. The bench compares group by group.
     - +test=ready_random
     - +test=ready_random
   * - R14
     - minor
     - M7 straps 20 um apart left some banks with only one supply net over them.
     - Straps of each net every 8 um, feed points on every fifth strap.
     - The grid and macro checks and the IR run
     - route-04 (grid share). signoff-03 measured 3.74% and 3.92% of IR drop, over the 3% limit.
   * - R15
     - serious
     - The CRC is affine in its initial value. Groups that collide under one seed collide under all.
     - The CRC is rotated right by seed bits 4:0 before bits 3:0 are taken, which gives 32 hash
       functions. Seeds that agree in bits 4:0 still put the same groups together, so a retry must
       change those bits (Sialkota-TNM interface, section Host batch size).
     - The model's unit test that two seeds split colliding groups, and the seeds test, which runs
       inside +test=overflow
     - +test=overflow
   * - S1
     - serious
     - The host limit of about 3,300 rows hashed rows one by one. At 128 rows a group (16 runs of
       8), a 3,200-row batch is 25 groups, a bank holds two, and 99.9% of such batches overflow.
     - Fixed. The limit is computed with whole groups as the hashed unit and published against
       rows a group (384 rows at 128). Even small batches of large groups can overflow, and the
       seed can be changed.
     - The interface's host table, computed exactly and checked by simulation with
       ``python3 model/batch_limit.py``, and +test=overflow with randomly hashed multi-row groups
     - +test=overflow
   * - S2
     - serious
     - At 4 engines, N = 32 and 128-row groups, all engines offer survivors at once and the port
       takes two a cycle, so a group takes 160 cycles (0.80 rows a cycle, 0.89 at 3 engines).
     - Fixed. A survivor FIFO per engine of ``survivor_depth(ENGINES)`` rows (2, 23 and 34 at 2,
       3 and 4 engines), counted in the size table (about 8,900 and 17,500 flops at 3 and 4). 2
       engines are planned.
     - +test=workload, with ``drain_rows_per_cycle`` taken at N = 32 as well, at ``ENGINES`` 2, 3
       and 4
     - +test=workload at ``ENGINES`` = 2

The review also checked and found sound: the macro sizes and pin layout, the 561 pins at about 0.68
um on the south edge (0.707 um in the frozen outline, place-04), the three port budgets, the tree's
one-cycle loop (about 580 ps with derate and uncertainty), the SRAM read path, the write broadcast
across the die, the worst-case ingest of 1.0 rows a cycle, the descriptor fields and the M1 rail
drop at a 40 um feed pitch.

Since the review, the tree's loop and the SRAM read path have met timing in layout. Placement left
+17.7 ps of setup slack at SS (place-04), and sign-off's extracted timing passed setup and hold in
both modes at every corner in signoff-03. The IR drop at the workload (R14 and the grid) missed the
3% limit there (3.74% on VDD, 3.92% on VSS) and is open.

Release 1.1 change
==================

The change of release 1.1 (N = 0 keeps every row, Sialkota-TNM plan, section Release 1.1 change)
was reviewed against the requirements, the change and the changed plan before the patch was
written. The review worked each case below through the plan and reported the four findings in the
table. The runs named are those of the patched bench (Sialkota-TNM interface gives the outcomes).

.. list-table::
   :header-rows: 1
   :widths: 5 7 28 28 18 14

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Existing runs
   * - C1
     - serious
     - N = 0 and one run of 16 groups of 256 rows, one group a partition. Each group goes to one
       bank, which writes a row a cycle, so the 64-row staging store fills and admission falls to a
       beat every other cycle. A cycle model of the store gave 1.32 rows a cycle (1.45 at 200 rows,
       1.94 at 128, 2.00 at 64 or fewer), and the whole batch 0.79 rows a cycle with every row
       surviving, against the 1.00 that the plan gave.
     - No design change. The rate follows from the store and the bank write, not from N, and the
       ECO adds no register. The plan (Throughput and merge time) and the interface (Differences
       from release 1.0) now state the lower rate for long groups as an estimate.
     - +test=no_limit_batches checks the ingest back-pressure of runs of 150 to 170 rows of one
       group. The rate bench (``make rate-long-groups``) measures 1.322 rows a cycle at 256 rows a
       group and 0.78 for the batch, which the plan and the interface now state; the figures at 128
       and 200 rows stay estimates.
     - +test=no_limit_batches, rate-01, rate-02
   * - C2
     - minor
     - A host writes N = 128 in the low byte. The field is bits 6:0, so 1.1 reads N = 0 and returns
       every row, where 1.0 returned one.
     - The interface's configuration beat now says that bit 7 is ignored and that 128 gives N = 0.
       Saturating on the whole byte would change the field's width, which the interface fixes.
     - +test=no_limit and +test=no_limit_batches (fields 0x80, 0xC1 and 0x85), +test=limits
     - +test=no_limit, +test=no_limit_batches
   * - C3
     - minor
     - The plan's opening paragraph and step 6 of Data flow still said that every group is cut to N
       rows, so read alone N = 0 would give an empty result.
     - Both now say that N = 0 keeps every row.
     - +test=no_limit (groups of 65, 128, 200 and 256 rows at N = 0)
     - +test=no_limit
   * - C4
     - minor
     - Release 1.1 change referred to a section on the ECO's size that the plan did not have, so the
       cells that the ECO touches were never derived.
     - Added: Sialkota-TNM plan, section ECO size, with the goals of the ECO's configuration.
     - The 1.1 ECO's run records and the goals check of its sign-off configuration, which run at
       commit d24ecb0
     - eco1-02

Cases found sound: groups of 65, 128, 200 and 256 rows in one partition at N = 0 (the term N = 0
keeps every row while ``kept`` holds at 1); a group over several runs and over both rows of one beat;
the 7-bit count, which stops at N and never wraps (the 256-row group also runs at N = 64 in
+test=no_limit); N going 0, 1, 0 on consecutive batches (N is copied at the close); reset in
mid-drain at N = 0; a 257th row and a 17th run at N = 0 (dropped with overflow as before); an empty
batch at N = 0; equal keys at N = 0 (ties in ingest order); N of 65 to 127 (still 64). The survivor
FIFO's depth assumes N of 1 or more; at N = 0 and 3 or 4 engines the merge is port-bound, which the
plan now says.

Release 1.2 grid change
=======================

The grid change of release 1.2 (Sialkota-TNM plan, section Release 1.2 grid change) was reviewed
against the requirements, the change and the plan by a reviewer who had no part in it. The review
came after the ECO script's first runs, not before the script was written, so it worked its cases on
the drawn metal of eco2-05 as well as on the plan: the drop budget recomputed on that layout, the new
metal against the write buses and over the banks, the cut pitch and the M5 pads, shorts against the
SRAMs' pins and obstructions, the grid share, hold and slew on the rerouted nets, the drop at TT and
FF, and the drop of a weakly fed strap. Timing figures below are sign-off's slack check on eco2-05
against release-03, endpoint by endpoint.

.. list-table::
   :header-rows: 1
   :widths: 5 7 28 28 18 14

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Runs
   * - G1
     - serious
     - Over the core box alone the grid takes 31.1% of the M7 tracks, over the 30% share (27.9% for
       the regular pairs and 3.2% for the unfed 0.288 um straps of the 1.0 grid). The share script
       counts every track of the layer over the die, 29.8%, and the plan called that the share over
       the core.
     - No metal change: the ECO adds no M7, and taking out some ten unfed straps would raise the drop
       that they were added for. The script now also prints the shares over the core and the bank
       row, and the plan gives both measures. The limit stays judged over the layer's tracks, as in
       1.0 and 1.1; the core figure is listed as open.
     - ``make check-floorplan`` (grid share lines)
     - eco2-05, signoff-06
   * - G2
     - moderate
     - The budget's shares depend on their order. Taken alone, an ideal M6 leaves 8.3 of the 19.6
       mV at bank 3, and ideal stacks below M6 leave 17.2 mV. The plan bounded more M6 at 2.3 mV and
       denser stacks at 1.0 mV, which only holds with M7 already ideal. On 1.2, an ideal M6 alone
       takes VDD at bank 4 from 16.6 to 5.2 mV.
     - The plan now gives the figures with each layer alone, and names more M6 near the feed rows
       (VDD over the bank row above all) as the next lever. The metal of 1.2 stays, as it meets the
       limit at SS.
     - ``scripts/ir_budget.py --alone``
     - ir-06, signoff-06
   * - G3
     - moderate
     - The displaced nets include the write-data bits that cross the bank row on M6 near y = 182 um.
       ``net4621`` (bit 89 to banks 4 to 8) grew from 90.5 to 123.4 um, and the ECO's own report
       compares the 1.2 layout only with itself.
     - The slack check compared endpoint by endpoint: at SS the largest setup loss is 36.4 ps, at
       ``g_bank[12].u_bank.write_data_q[95]`` (191.6 to 155.2 ps), and the worst setup slack went
       from +31.3 to +31.8 ps. No endpoint under +46 ps lost more than 0.5 ps.
     - sign-off's slack check
     - eco2-05, signoff-06
   * - G4
     - moderate
     - A clock trunk (``clknet_3_1_0__041359_``) and a scan net (``net18367``) were rerouted, which
       moves the clock of a subtree by about 2 ps and the data of a scan input by several ps, and
       the plan gave no reason for any hold spent.
     - Compared endpoint by endpoint at FF: the worst hold slack stays +6.971 ps at the same endpoint
       in both modes. Of the endpoints under +12 ps, five lost 0.6 to 1.3 ps (the lowest from 7.62
       to 7.02 ps, a staging store scan input). Delays change only on the displaced nets and on
       wires beside the new straps, whose capacitance grows; two of the five are clocked by a
       displaced leaf clock net. That is the written reason for the hold spent at those endpoints;
       none of the block's margin is spent.
     - sign-off's slack check at FF, both modes
     - eco2-05, signoff-06
   * - G5
     - moderate
     - The drops of the block and the chip above add, and the plan gives the block the whole 3% of
       its own. After 1.2 the chip has 2.3 mV left on VDD at SS within 3%.
     - The specification's limit is the block's own drop from its feed points. The integration notes
       now give the block's drop at SS, TT and FF, so that the chip's budget adds its own on top.
     - Sialkota-TNM integration notes, section Power
     -
   * - G6
     - minor
     - The plan's drop after the change (15.21 and 16.38 mV) came from a trial with 23,928 cut rows;
       the drawn layout has 23,697 and drops 15.32 and 16.57 mV in the budget run.
     - The plan gives sign-off's figures on the drawn layout.
     - sign-off's ir check at SS
     - signoff-06
   * - G7
     - minor
     - The VSS strap at y = 62.16 um stops round the descriptor SRAM, whose bars it misses, so the two
       VSS feed points at x = 178.3 and 178.8 um, y = 62.1 um, have no strap through them (the drop
       there is 7.2 mV). The plan said that every feed point gets one.
     - The plan now names the two points. No metal is added there, since the drop is far below the
       limit.
     - sign-off's ir check
     - signoff-06

Cases found sound: the drop on the drawn metal (VSS 15.3 mV, VDD 16.6 mV at SS, within 0.01 mV of
sign-off); only the 572 displaced nets differ between the layouts, with no router violation; the ECO
adds no M5 shape and no shape above M7; every new cut keeps at least 48 nm from the stacks' cuts,
the wide cuts and the other new cuts, and 150.9 nm from signal cuts, with M7 and M6 enclosing it as
the LEF requires; the SRAMs' pins and obstructions lie on M1 to M4, and the new straps over the
banks lie on VSS bars with the VDD pads at least 213 nm away; no VDD strap fits the VDD feed rows at
62.4 and 102.4 um; every new piece passes through 8 to 20 feed squares and has a cut at every
crossing of its net, so none is weakly fed; at TT the drop is 2.15% on VDD and 1.98% on VSS, at FF
1.80% and 1.66%, where the worst point on VDD moves from SRAM clock buffer 8 to bank 4; no displaced
net reaches an SRAM input; no M7 strap enters the bank row near a back-to-back gap. Not checked by
the review: DRC, LVS and EM, and the voltage along the new straps, which sign-off's results do not
give.
