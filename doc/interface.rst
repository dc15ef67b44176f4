======================
Sialkota-TNM interface
======================

The block has two AXI4-Stream ports on one clock, an ingest stream that carries rows and in-band
configuration, and a result stream that carries the surviving rows. It has no register interface.
Everything a host sets travels as a configuration beat on the ingest stream. The design behind the
ports is described in Sialkota-TNM plan. This document describes the current design, whose
function is that of releases 1.1 and 1.2. Section Differences from release 1.0 lists what release
1.0 does otherwise.

Ports
=====

Budgets are the external delays of the constraints, measured from the mean clock arrival at the
port registers. The reset value is the value while the internal reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 10 22 36

   * - Port
     - Dir
     - Width
     - Clock
     - Reset value
     - Budget
   * - ``clk``
     - in
     - 1
     -
     -
     - 0.714 ns period (func)
   * - ``scan_clk``
     - in
     - 1
     -
     -
     - 10 ns period (shift)
   * - ``rst_n``
     - in
     - 1
     - none
     -
     - asynchronous, low for at least 4 ``clk`` cycles
   * - ``scan_mode``
     - in
     - 1
     - none
     -
     - static, 0 in func and 1 in shift
   * - ``scan_en``
     - in
     - 1
     - none
     -
     - static, 0 in func and 1 in shift
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     -
     - 3.0 ns input (shift)
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - 0 in RTL, chain output once stitched
     - 3.0 ns output (shift)
   * - ``ingest_tdata``
     - in
     - 256
     - ``clk``
     -
     - 290 ps input
   * - ``ingest_tkeep``
     - in
     - 2
     - ``clk``
     -
     - 290 ps input
   * - ``ingest_tuser``
     - in
     - 1
     - ``clk``
     -
     - 290 ps input
   * - ``ingest_tlast``
     - in
     - 1
     - ``clk``
     -
     - 290 ps input
   * - ``ingest_tvalid``
     - in
     - 1
     - ``clk``
     -
     - 290 ps input
   * - ``ingest_tready``
     - out
     - 1
     - ``clk``
     - 0
     - 320 ps output
   * - ``result_tdata``
     - out
     - 256
     - ``clk``
     - not defined
     - 320 ps output
   * - ``result_tkeep``
     - out
     - 2
     - ``clk``
     - not defined
     - 320 ps output
   * - ``result_tuser``
     - out
     - 1
     - ``clk``
     - not defined
     - 320 ps output
   * - ``result_tlast``
     - out
     - 1
     - ``clk``
     - not defined
     - 320 ps output
   * - ``result_tvalid``
     - out
     - 1
     - ``clk``
     - 0
     - 320 ps output
   * - ``result_tready``
     - in
     - 1
     - ``clk``
     -
     - 355 ps input

Result data, keep, user and last have no meaning while ``result_tvalid`` is low. ``ingest_tready``
and ``result_tvalid`` are the control outputs that must be known from the first edge of reset. In
shift every stream port gets the 3.0 ns scan budget.

Rows and beats
==============

.. list-table::
   :header-rows: 1

   * - Bits of a row
     - Field
     - Order
   * - 127:96
     - group id
     - ascending, unsigned
   * - 95:32
     - sort key
     - descending, unsigned
   * - 31:0
     - row reference
     - carried unchanged

A beat holds row 0 in bits 127:0 and row 1 in bits 255:128. ``tkeep[0]`` marks row 0 and
``tkeep[1]`` row 1, and row 0 comes first in stream order. On ingest every ``tkeep`` value is legal
(10 carries only row 1, 00 carries none). ``ingest_tlast`` ends the current run after the beat's
rows, and a ``tlast`` beat with ``tkeep`` 00 just ends the run. A run must be sorted by group and
then by key. An unsorted run is not detected, and the result of its batch is then not defined.

Runs are counted per partition. A partition's run is the rows of one input run that hash to it, and
an input run that puts no row into a partition is no run there.

Configuration beat
==================

Any accepted ingest beat with ``ingest_tuser`` = 1 is a configuration beat, whatever ``tlast`` and
``tkeep`` say (the source should send ``tlast`` = 1). It carries no rows.

.. list-table::
   :header-rows: 1

   * - ``tdata`` bits
     - Field
     - Meaning
   * - 6:0
     - N
     - rows kept per group. 0 keeps every row, and 65 to 127 are taken as 64. Bit 7 is ignored, so
       a host that writes 128 in the low byte gets N = 0.
   * - 8
     - start
     - 1 opens a new batch after the close
   * - 63:32
     - seed
     - hash seed of the new batch (see Partition hash)
   * - all others
     -
     - ignored

A configuration beat ends the current run. If a batch is open, it closes that batch. Then, with
start = 1, it opens a new batch with its N and seed.

Configuration state
===================

These are the only values a host can set. None of them can be read back.

.. list-table::
   :header-rows: 1

   * - State
     - After reset
     - Set by
     - Used by
   * - batch open
     - no
     - a configuration beat (start = 1 opens, any closes)
     - ingest, write scheduler
   * - N
     - none
     - an opening configuration beat
     - its batch's truncation, copied at the close
   * - seed
     - 0
     - an opening configuration beat, when it passes the partitioner
     - rows after that beat
   * - overflow
     - 0
     - orphan rows before the open, a 257th row, a 17th run
     - ``result_tuser`` of the batch's last beat
   * - orphan rows
     - 0
     - a data row while no batch is open
     - the overflow of the next batch that opens, then cleared

Partition hash
==============

Every row goes to the partition, and so to the bank, that its group id and the batch seed select:

#. A CRC-32C (reflected polynomial 0x82F63B78, no final inversion) is taken over the four bytes of
   the group id, least significant byte first. The seed is loaded as it is into the right-shifting
   CRC register, so seed bit 0 meets group id bit 0. For a 32-bit id this is the same as 32 shifts
   of a register loaded with seed XOR group id.
#. The CRC is rotated right by seed bits 4:0.
#. Bits 3:0 of the rotated CRC are the partition.

For example, group id 0x12345678 under seed 0x9ABCDEF0 gives CRC 0x796AB9A9, rotated by 16 to
0xB9A9796A, so the row goes to partition 10.

The CRC is affine in the seed, and the rotation depends on seed bits 4:0 alone. There are therefore
32 hash functions, one for each value of bits 4:0, and the other seed bits only renumber the
partitions. Two seeds whose bits 4:0 differ by d (modulo 32) relate as follows:

* At d = 0 the seeds put exactly the same groups together. For example, 20 groups of 16 rows that
  all hash to one partition under seed S overflow it, and they overflow again with the same 64 rows
  dropped under S + 32, S + 0x10000, S XOR 0xFFFFFFE0 or any seed that differs from S only above
  bit 4.
* At d = 1, 2 or 3 (or 31, 30 or 29) the two partition numbers share 3, 2 or 1 of their four CRC
  bits, so the groups of one partition under the first seed fall into at most 2, 4 or 8 partitions
  under the second.
* At d = 4 to 28 the second seed takes four CRC bits that the first did not use, and a crowded
  partition is hashed afresh.

Batches
=======

In normal operation the host sends a configuration beat with start = 1, then the runs of the
batch, then a configuration beat that closes it (with start = 1 if the next batch follows). Rows
that arrived before the closing beat belong to the old batch and use the old seed, even when they
are still inside the block.

From the cycle after the closing configuration beat is accepted, ``ingest_tready`` is low until
after the last result beat of that batch has been accepted. The number of cycles depends on the
batch and on ``result_tready``. Sialkota-TNM plan, section Throughput and merge time, bounds the
close and gives the least time of the merge. Let edge L be the edge that accepts the last result
beat. The block marks the beat taken after edge L and signals the end of the merge after edge L+1,
and ``ingest_tready`` is high from the cycle after edge L+2. The earliest beat of the new batch, if
the closing beat opened one, is therefore taken at edge L+3.

The result of a batch holds, for every group, its first min(N, rows) rows in key order, or all its
rows when N is 0, where dropped rows never count. Rows with equal group and key leave in ingest order (the earlier run
first, and stream order within one run).

Result beats
============

* Every batch ends with exactly one beat that has ``result_tlast`` = 1. An empty batch gets one too.
* ``result_tuser`` is the batch's overflow flag on that beat and 0 on every other beat.
* The last beat carries the batch's final 0, 1 or 2 rows (``tkeep`` 00, 01 or 11). ``tkeep`` 00
  appears only there.
* Every other beat carries 1 or 2 rows (``tkeep`` 01 or 11). A one-row beat uses row 0, so
  ``tkeep`` 10 is never sent.

The order within a group is defined as above. The order of different groups is free, since it
depends on ``result_tready`` and on which engine owns each group, and rows of two groups can share a
beat. The testbench therefore sorts the result of a batch by group and compares it group by group
against the model.

Reset
=====

``rst_n`` is asserted asynchronously. ``ingest_tready`` and ``result_tvalid`` go low at once, and no
transfer happens on either port from the moment ``rst_n`` falls. A reset drops the batch in flight,
empties every queue and clears every item of the configuration state. The bank contents are kept but
are never read again.

Let edge R be the first rising edge of ``clk`` that samples ``rst_n`` high. The internal reset is
released just after edge R+1. ``ingest_tready`` is high from the cycle after edge R+1, so a beat
offered then is taken at edge R+2. Both stream neighbours reset with ``rst_n``, so a beat held by
the source through the reset is offered again as a new transfer.

With ``scan_mode`` high the synchronizer is bypassed and the internal reset follows ``rst_n``, so
the first beat after release can be taken at the first rising edge of ``scan_clk``. Every clock gate
is open in scan mode.

Outcomes where requests meet
============================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - two rows of one beat to one bank
     - Both are written, row 0 at the partition's next address and row 1 at the one after, in
       different cycles. Row 1 waits at least one cycle in the store.
   * - rows for a bank that is busy
     - They wait in the staging store and are written in admission order at consecutive addresses.
       Nothing is lost. A full store holds admission (see ``ingest_tready`` low).
   * - one beat closing runs in two partitions
     - Both closed runs enter the descriptor queue in the same cycle, row 0's first, and are written
       one a cycle. A full queue holds admission (see ``ingest_tready`` low).
   * - two banks with waiting rows and one free port
     - The bank with the older head row is written first.
   * - configuration beat inside a run
     - The run ends after the rows before it. The beat's own data and ``tkeep`` are ignored.
   * - configuration beat while a batch merges
     - Cannot arrive. ``ingest_tready`` is low from the cycle after the closing beat until edge L+2,
       two edges after the last result beat is accepted.
   * - configuration beat with start = 0 and no batch open
     - Ends the run. Nothing else happens.
   * - data with no batch open
     - Accepted and dropped. If any of those beats had a ``tkeep`` bit set, the next batch that opens
       reports overflow. A ``tlast`` beat with ``tkeep`` 00 sets nothing.
   * - the 257th row of a partition
     - Dropped and overflow set. Every later row of that partition in the batch is dropped too. The
       first 256 rows are merged.
   * - the 17th run of a partition
     - Every row of that run and of later runs in that partition is dropped, and overflow is set. The
       first 16 runs are merged.
   * - ``ingest_tready`` low
     - The source holds its beat, and content and order are unchanged. ``ingest_tready`` is low only
       in these cases:

       * while the internal reset is asserted, from the fall of ``rst_n`` until edge R+1 (see
         Reset),
       * from the cycle after a configuration beat that closes a batch is accepted until edge L+2
         (see Batches),
       * in the cycle after one that leaves more than two beats in the four-beat skid queue behind
         the port register.

       The skid queue fills only while the write scheduler admits no beat. Outside the close and
       the merge, the scheduler admits none in the cycle after one that leaves a half of the
       staging store (32 entries for row 0, 32 for row 1) without a free entry, or fewer than two
       of the descriptor queue's eight entries free. Data beats that arrive with no batch open are
       dropped ahead of the skid queue and never fill it.
   * - ``result_tready`` low
     - The block holds its beat, and the engines stall behind their survivor FIFOs. Nothing is lost
       or repeated.
   * - ``result_tready`` toggling every cycle
     - Every beat is transferred exactly once. Group contents and the order within each group are
       as with ``result_tready`` high.
   * - reset in mid-ingest
     - The open batch is dropped and no result beat is sent for it. After reset no batch is open,
       so data before the next opening beat is orphan data.
   * - reset in mid-drain
     - The result stream stops without ``result_tlast``. The sink resets with the block. No beat of
       that batch follows, and ``ingest_tready`` returns without waiting for a merge.
   * - first transfer after reset
     - A beat offered in the first cycle that ``ingest_tready`` is high is accepted once and handled
       as after any idle time. ``result_tvalid`` stays low until a batch closes and merges.
   * - empty batch (open, then close with no rows)
     - One beat with ``tkeep`` 00, ``result_tlast`` = 1, and ``result_tuser`` = 1 only if orphan rows
       flagged the batch.
   * - N out of range
     - 65 to 127 are taken as 64. N = 0 is no truncation, not an error.
   * - the same group in two batches
     - Treated as two groups. Truncation starts again in every batch.
   * - write and engine read on one bank
     - Cannot occur, since the banks are written only between batches' merges. The bank gives the
       write priority.
   * - several engines reading descriptors
     - One is granted a cycle, in round-robin order. At the ports this shows only in the merge
       time (Sialkota-TNM plan, section Throughput and merge time).
   * - several engines offering rows to the result unit
     - Up to two are taken a cycle, in round-robin order. The order across groups is free.

Throughput figures
==================

The testbench's workload run (+test=workload) prints each figure as ``FIGURE name value``, and
sign-off reads it as ``bench_name``. Its balanced batch has 4,096 rows, 256 rows and 16 runs in
every partition and 8 rows a group in each run, with group ids picked to hash evenly under the
batch seed. ``ingest_tvalid`` and ``result_tready`` stay high.

.. list-table::
   :header-rows: 1
   :widths: 28 52 10

   * - Figure
     - Measured as
     - Bound
   * - ``ingest_rows_per_cycle``
     - rows accepted per cycle from the first to the last data beat of the balanced batch
     - at least 1.95
   * - ``worst_ingest_rows_per_cycle``
     - the lowest of the next three figures, each measured as above on its own batch
     - at least 0.95
   * - ``one_partition_ingest_rows_per_cycle``
     - 256 rows in 16 runs of 16 rows, all hashing to one partition
     - reported
   * - ``one_beat_runs_ingest_rows_per_cycle``
     - 128 runs of one beat (``tkeep`` 11, ``tlast`` 1), beat k's rows in partitions 2k and
       2k + 1 (modulo 16)
     - reported
   * - ``one_row_runs_ingest_rows_per_cycle``
     - 256 runs of one row (``tkeep`` 01, ``tlast`` 1), beat k's row in partition k (modulo 16). At
       one row a beat, 1.00 is also its ceiling.
     - reported
   * - ``drain_rows_per_cycle``
     - rows leaving each engine's tree per cycle, from its first to its last row of the batch,
       averaged over engines. Measured on the balanced batch at a small N and on a second balanced
       batch of 32 groups of 128 rows (8 in each of 16 runs) at N = 32. Fewer than two rows a cycle
       survive in both. The lower value is printed.
     - at least 0.95

In both batches of short runs every row is a group of its own, and every partition gets 16 runs of
one row.

The N = 32 batch is the survivor burst case. Every engine meets the first 32 rows of its groups at
the same time, and the survivor FIFOs must keep the trees running while the port takes two rows a
cycle. Both balanced batches give every partition 16 rows from each run, more than the 5 that keep
the trees at one row a cycle (Sialkota-TNM plan, section Throughput and merge time).

The balanced batch reaches 2 rows a cycle because none of its beats closes more than one run. A run
closes the previous run in every partition that it reaches, and the descriptor queue writes one
closed run a cycle. A beat closes two runs only when its row 0 is a group with a single row in the
run and both rows start runs, in two partitions. For evenly hashed groups, ingest therefore depends
on the runs as follows:

* Runs whose groups have at least two rows each in the run are never held by the descriptor queue,
  whatever their length.
* Runs of one-row groups spread over all 16 partitions close 16 runs each, so they must be at least
  16 beats (32 rows) long for 2 rows a cycle on average. When the first 8 beats of every run each
  start runs in two new partitions, admission also waits 3 cycles a run, and runs of L beats are
  taken at about 2L / (L + 3) rows a cycle (1.95 from 117 beats).
* Runs of one beat over two partitions close two runs every beat and are taken at one row a cycle.

Host batch size
===============

The hashed unit is the whole group, because all rows of a group go to one partition. A partition
overflows at more than 256 rows or more than 16 runs. The table gives, for each number of rows a
group has over all its runs, the largest batch whose chance of overflow stays under 1% when group
ids hash uniformly.

The table assumes runs of 8 rows a group. A batch with groups of G rows is max(1, G/8) input runs,
and every run carries its share of every group. Run counts are the number of distinct input runs
that touch a partition, so several groups of one run count as one run there. Every partition that
gets a group thus holds max(1, G/8) runs, which stays within 16 up to G = 128, and it overflows
exactly when it gets more than c = floor(256/G) groups. The chance that k groups hashed uniformly
leave every partition at c groups or fewer is k!/16^k times the coefficient of x^k in
(1 + x + x^2/2! + ... + x^c/c!)^16. The table is computed exactly from it, and its last column is
the chance of overflow at the size given. ``python3 model/batch_limit.py`` estimates the same table
by simulation (20,000 trials a line), which gives sizes up to three groups larger.

.. list-table::
   :header-rows: 1

   * - Rows a group (all runs)
     - Runs a group spans
     - Largest batch (rows)
     - Groups
     - Overflow at that size
   * - 1
     - 1
     - 3,358
     - 3,358
     - 0.993%
   * - 2
     - 1
     - 3,086
     - 1,543
     - 0.978%
   * - 4
     - 1
     - 2,736
     - 684
     - 0.985%
   * - 8
     - 1
     - 2,296
     - 287
     - 0.947%
   * - 16
     - 2
     - 1,792
     - 112
     - 0.960%
   * - 32
     - 4
     - 1,248
     - 39
     - 0.883%
   * - 64
     - 8
     - 768
     - 12
     - 0.832%
   * - 128
     - 16
     - 384
     - 3
     - 0.391%
   * - 256
     - 32
     - none
     - 0
     - 100% for one group

For a group size between two lines, the host uses the line of the larger size.

Hashing whole groups can leave even a small batch overflowing when groups are large. At 128 rows a
group a bank holds two groups, and a batch of 3,200 rows (25 groups) overflows in 99.9% of cases,
and three groups is the limit. A group of 256 rows in runs of 8 spans 32 runs and overflows its
partition alone.

A batch whose last beat reports overflow can be sent again under a new seed whose bits 4:0 differ
from the old seed's by 4 to 28 (modulo 32), so that a crowded partition is hashed afresh (see
Partition hash). Batches whose group ids are picked to hash evenly under the seed can fill all 4,096
rows.

Differences from release 1.0
============================

Release 1.0 takes an N field of 0 as 1, so a batch configured with N = 0 keeps the first row of
each group. Release 1.1 keeps every row of such a batch, in the order given in Batches. A group of
more than 64 rows can therefore be returned whole only from release 1.1 on. N = 1 to 127, overflow,
orphan rows, reset, the ports and their timing budgets are the same in both releases.

With N = 0 every row survives, so the merge of a batch takes at least survivors / 2 cycles
(Sialkota-TNM plan, section Throughput and merge time), and long groups in one run lower the ingest
rate, as they do in release 1.0. Sixteen groups of 256 rows in one run, one group a partition, are
ingested at 1.32 rows a cycle, and the whole batch at 0.78.
