mutants: survivors of the mutant check
======================================

The sign-off mutant check changes one bit of the RTL at a time (an operator, a condition, a constant, a
register or a reset) and reruns the twelve runs of the top-level testbench. It draws 30 mutants over all
modules and 20 more in control logic. A mutant is caught when a run fails or hangs. With the bench as it
stood, 26 of 30 and 19 of 20 were caught, which meets the bars, and five survived.

Each survivor was reproduced in a copy of the RTL, and the sign-off's own mutated
netlist was rebuilt with the new bench. The bench only gained stimulus. Every check and expected value still comes
from its own model of the specification.

================  ========  ================================  ====================================
Mutant            Draw      Change                            Now
================  ========  ================================  ====================================
6                 all       reset of the row count of         changes no port
                            partition 12 lost
13                all       descriptor SRAM write enable      changes no port
                            stuck at 1
21                all       ``scan_clk`` inverted at the      caught by ``test=reset``
                            clock mux
24                all       leaf 2 of engine 0 counted as     caught by ``test=batches``
                            finished while its descriptor
                            is on the way
93                control   link priority of store entry 51   changes no port
                            lost
================  ========  ================================  ====================================

Mutant 21: scan clock inverted
------------------------------

No run ever raised ``scan_mode``, so ``scan_clk`` never reached a register and the mux input could be
anything. The reset run now ends with a phase in scan mode. The bench resets the block, raises
``scan_mode`` while ``rst_n`` is low and then clocks itself from ``scan_clk`` (10 ns). It drives a
quarter period after each rising edge and reads every output a quarter period after the edge and again
just before the next one. The two readings must agree, because every output comes from a register or
from ``rst_n``. An empty batch is sent and must complete as usual. Since ``scan_mode`` bypasses the
reset synchronizer, the first beat after release must be taken at the first rising edge.

``scan_en`` stays low in this phase, so every flop keeps its functional input as in a capture cycle.
With ``scan_en`` high the stitched netlist would shift its chains and the batch could not complete. With
the mutant the registers load on the falling edge, and ``ingest_tready`` falls in the middle of a cycle::

   BENCH FAIL an output moved between rising edges of scan_clk: 2000...0 became 0000...0 (test reset, cycle 7226)

The phase also covers the bypass branch of ``tnm_reset_sync``, which no run reached before.

Mutant 24: merge leaf finished too early
----------------------------------------

In this mutant the idle output of one leaf cursor ignores a pending descriptor fetch. The leaf then looks
finished for the cycles between the fetch of its last descriptor and the answer, provided its buffer is
empty by then. Its sibling in the tree may then pass a row that must wait for the leaf's last run. None
of the old batches left leaf 2 empty while that fetch was out, because the descriptor of the next run is
fetched as soon as a run starts and the rows of the current run take as long to arrive.

The batches run now adds twelve batches of short runs with the result port always ready. Engine 0's
partitions hold one-row runs after a first partition of four-row runs, so its leaves wait on descriptor
fetches, and the other engine's one-row runs keep the descriptor store busy. Run 2 has the lowest keys in
the early partitions and the highest in the one before its last, so leaf 2 trails at first and its row
there is taken as soon as it arrives. Only the last partition of leaf 2 has a run 3, keyed below run 2,
and the row of leaf 3 must leave after the rows of leaf 2::

   BENCH FAIL batch 4 group 59792bbd: expected row 59792bbd000000000000038a000004ea, seen 59792bbd000000000000023a000004c4 (test batches, cycle 2338)

The timing depends on the descriptor store's round-robin state, so not every batch shows it. In the hand
copy the first short batch caught the mutant with 21 of 24 bench seeds and the second with the rest.
With the sign-off seed it fails in the first one.

Mutant 6: row count not reset
-----------------------------

The row count of partition 12 keeps its value through a reset. A row count is only read for a data beat
admitted while a batch is open (acceptance and bank address) and for a descriptor captured when a run of
that batch closes. After a reset no batch is open, and the configuration beat that opens the next batch
clears every row count at the same edge. The stale count is therefore always overwritten before it is
read, and no input sequence makes it visible. The equivalence proof did not finish, as it would first
have to show that every reset leaves the scheduler with no batch open.

Mutant 13: descriptor write enable stuck at 1
---------------------------------------------

Every engine read of the descriptor SRAM also writes the write data register into the word being read.
The SRAM returns the stored word in such a cycle, so the engine gets the right descriptor. The damaged
word is never read again. Each leaf reads descriptor {partition, run} once per batch, and the engines
read run r of partition p only when r is below that batch's run count for p. The scheduler writes the
descriptor of every one of those runs in the same batch before ``batch_closed``, and the merge starts
four cycles later. A reset keeps the SRAM contents but clears the run counts, so the next batch also
writes before it reads.

Note that this rests on the macro returning the old word in a write cycle, as the model in
``tb/models`` does. A macro that returned the new word would show the mutant as a wrong descriptor.

Mutant 93: link priority in the staging store
---------------------------------------------

In the mutated netlist the link for the bank of row 0 still writes entry 51, but the link for the bank
of row 1 is no longer held back behind it. Entry 51 would take ``row1_entry`` only when both links
name entry 51 in one cycle, that is when two different banks, both holding rows, share a tail. The
second link already requires a bank other than the first. A bank's tail is its last pushed row, and that
row stays in the store until the bank is empty, since rows leave from the head in order. Two banks with
rows therefore have their tails in two different live entries, and an entry is only taken from the free
list. The condition never holds.

As a check we ran the twelve runs on a copy of the store that printed whenever both links were active
with the same tail. It printed nothing, over 115 cycles in which both links were active.

Results
-------

The sign-off was run with ``--only lock,design,bench,coverage,mutants``. All five checks passed::

   PASS  bench        16 of 16 items passed, 98 s
   PASS  coverage     3 of 3 items passed, 101 s
   PASS  mutants      2 of 2 items passed, 563 s
      all      93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
      control  95 % (at least 70), 19 of 20 caught (3 others proved equivalent)

========================  ====================  ====================
Figure                    Before                After
========================  ====================  ====================
Mutants caught, all       26 of 30 (86.7%)      28 of 30 (93.3%)
Mutants caught, control   19 of 20 (95%)        19 of 20 (95%)
Line coverage             749 of 753 (99.47%)   754 of 758 (99.47%)
Branch coverage           309 of 315 (98.10%)   312 of 317 (98.42%)
Bench, twelve runs        2.5 s                 2.6 s
========================  ====================  ====================

The line and branch totals grew because the result unit gained a register between the two runs. Bench
times are the CPU time of the twelve runs, averaged over six passes of each bench. The sign-off measured
3.0 s of simulation for the new bench.

Not checked here: the gate-level runs of the new scan phase, since gatesim was not part of this
sign-off. The short-run batches are laid out for two engines. At three or four engines they still run
and are checked, but leaf 2 of engine 0 then sees another timing.

Release 1.3: survivors of signoff-09
------------------------------------

On the release 1.3 RTL (the descriptor queue), the whole run signoff-09 caught 28 of 30 mutants over
all modules (93.3%) and 18 of 20 in control logic (90%), against bars of 85% and 70%. Four survived::

   survivor 6 (all): rtl/tnm_admission.sv:84: 'rows_q[partition] <= '0' stuck at 0, in the logic of u_write_scheduler.u_admission.rows_q
   survivor 13 (all): rtl/tnm_descriptor_store.sv:76: u_descriptor_store.write_enable_q stuck at 1
   survivor 90 (control): rtl/tnm_descriptor_writer.sv:117: 'last_q == '0' stuck at 1, in the logic of u_write_scheduler.u_descriptor_writer.idle
   survivor 94 (control): rtl/tnm_staging_store.sv:179: 'link0 && (tail0 == entry[5:0])' stuck at 0 as the condition of 'entry_next[entry] <= tail0_target;', in the logic of u_write_scheduler.u_store.entry_next

6 and 13 are the mutants of the same names above, and the arguments above hold for the 1.3 RTL: the
admission counts and the descriptor store did not change. 94 lies on the staging store's link
priority line, where survivor 93 above came from; the store did not change either, but the argument
for 93 was made on that mutant's own netlist and has not been repeated for 94.

Mutant 90: the batch closes before the last runs are written
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the mutant, the descriptor writer reports idle once its queue is empty, while the last run of
each partition may still wait to be written, so the scheduler can close the batch up to 16 cycles
earlier. The engines then ask for descriptors sooner, but a scheduler write takes the descriptor
SRAM's cycle ahead of any read, and the last runs are written on consecutive cycles, so every read
still comes after the write of its run and returns the new descriptor. The outcomes at the ports stay
the same; only the results leave earlier.

The twelve bench runs on a copy of the RTL with line 117 changed to ``assign idle = queue_empty &&
1'b1;`` (``make bench-runs RTL_DIR=build/mutant90/rtl``, 2026-12-25) all passed, and the results
came out earlier: in the all-survive batch the merge took 2,158 cycles against 2,165 and the first
survivors reached the port at cycle 2,168 against 2,175; the workload run ended at cycle 10,324
against 10,352.

No test catches this mutant yet. The bench checks every outcome and the rate bounds, which are lower
bounds on speed, and the specification sets no exact cycle for a batch's first result, so a test
would need a cycle count that only the RTL itself gives. It stays a listed survivor.
