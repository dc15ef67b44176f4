rate-02: ingest rate of long groups on the descriptor queue's RTL
=================================================================

``make rate-long-groups`` ran ``tb/tnm_long_group_rate_tb.sv`` on the RTL of the tree at commit
533110d, which has the write scheduler's descriptor queue: the batch of rate-01, 16 groups of 256
rows as one run at N = 0, each group in a partition of its own, with ``result_tready`` high
throughout. The figures equal rate-01's, because such a batch closes no run before its closing beat
and the queue never holds admission::

   FIGURE long_group_ingest_rows_per_cycle 1.3221
   FIGURE long_group_ingest_cycles 3098
   FIGURE long_group_merge_cycles 2141
   FIGURE long_group_batch_cycles 5240
   FIGURE long_group_batch_rows_per_cycle 0.7817
   RATE PASS

``long_group_merge_cycles`` counts from the closing beat to the beat with the last row, and
``long_group_batch_cycles`` from the first data beat to that beat. The ``result_tlast`` beat follows
two cycles after the last row (edge 5,253 against 5,251 in the log), so the batch ends 2,143 cycles
after the closing beat.

``make rate-long-groups-break`` failed on both faulty runs, as it must::

   RATE FAIL: tlast with 255 of 256 rows of group 01000005 out, next 01000005f00d000000000000000005ff (cycle 5241)
   RATE FAIL: group 01000009 row 101: expected 01000009f00d00000000003300000965, seen 01000009f00d00000000003300000966 (cycle 4841)
