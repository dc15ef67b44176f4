First synthesis
===============

The block was synthesized at the slow corner (SS, LVT and SLVT cells) against the functional
constraints, with a clock of 714 ps, once every unit had landed. The same RTL was built at
``ENGINES`` = 2, 3 and 4 (``make synth-engines``), each from a copy of the package in the build
folder, so the committed package was not touched. The script, its settings and the report files
are described in ``tools/README.rst``.

Results
-------

Standard-cell area leaves out the 17 SRAM macros (22,359 um2). The slack is the synthesis estimate
of the layout, which counts the clock-tree, wire and fan-out buffers that placement will add. The raw
slack is timed with ideal clocks and no buffers on nets of high fan-out, so it only points at
structure.

=======  =======  =========  ===============  =====  ==============  ==============
ENGINES  Cells    Registers  Cell area (um2)  SLVT   Slack est (ps)  Raw slack (ps)
=======  =======  =========  ===============  =====  ==============  ==============
2        104,520  39,279     18,323           10.0%  +14             -232
3        144,858  59,251     26,368           8.8%   +9              -252
4        184,906  78,953     34,217           8.5%   +9              -200
=======  =======  =========  ===============  =====  ==============  ==============

We recommend ``ENGINES`` = 2, the value that the package already holds. It comes nearest the planned
80,000 cells and is the only one under the 110,000 cells that sign-off takes on this machine. The
count is about 1.48 times the plan's estimate of 70,500 cells at 2 engines, with 39,279 flops
against 33,000. Each engine
holds 11,700 flops at 2 engines, 14,400 at 3 and 15,700 at 4, because the survivor FIFO grows from
2 to 23 and 34 rows of 128 bits. Keeping every register by name for the sign-off proof adds about
5% to each count.

The SLVT share stays far under the 32% limit without any restriction. The synthesis script counts it
from the cell report and stops with an error above 32%. We saw that check fail once on purpose: a
build of the stub RTL with every LVT logic cell barred gave 99.2% and exit code 1.

Port paths and the clock-tree estimate
--------------------------------------

In the first builds with the merge engine in place, synthesis reported the clock missed by 45 ps on
the path from the reset synchronizer to ``result_tvalid``. Its estimate added the depth of the
clock tree (159 ps) to every port path, while our port budgets count from the mean clock arrival
at the registers, where that depth cancels. Synthesis then relaxed the whole clock to meet the
port path. We set the tree depth at the ports to zero and added a further 5% late derate between
registers as margin for layout.

=========================  ========  =======
ENGINES 2, scheduler stub  Before    After
=========================  ========  =======
Slack est (ps)             -45       +3
Worst path                 reset to  leaf head to
                           result    leaf
                           port      reservation
=========================  ========  =======

Constraints and the early sign-off
----------------------------------

Two faults of the SDC showed in early sign-off runs on trial netlists, and were fixed:

- The shift SDC gave the stream ports the scan budget of 3 ns. Sign-off refuses a port delay that
  the specification does not budget in that mode, so the stream ports are now bounded by one shift
  period with ``set_max_delay`` and have no hold relation to ``scan_clk``.
- The functional SDC bounded ``scan_in`` and ``scan_out``, but before the chains are stitched those
  exceptions match no path. The bounds are now set only when ``scan_in`` has a load, which keeps
  them real after stitching.

An early run on the layout's database after the clock tree, with the chains stitched, passed
placement (taps), exceptions (16, the four scan bounds among them), sdc and constrained.

The early run on the ``ENGINES`` = 2 netlist
(``signoff run signoff/tnm.toml --early build/synth/tnm.v``) gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  exceptions   3 of 3 items passed, 186 s
    PASS  sdc          21 of 21 items passed, 187 s
    PASS  constrained  19 of 19 items passed, 188 s
            note: timed by set_max_delay alone, with no port budget: rst_n
    SIGNOFF PARTIAL tnm (not signed off): 4 passed; not applicable: placement

The equivalence check proved the netlist equal to the RTL in 40 s, with ``scan_en`` and
``scan_mode`` held low and registers matched freely (``make equivalence``). A copy with one AND2 turned
into an OR2 was found not equivalent, after 20 minutes.

Worst paths by unit
-------------------

These are at ``ENGINES`` = 2. The raw paths are before any fan-out buffering. The estimate lists only
the latest paths of the whole design.

=================  =========  ==============================================================
Unit               Raw (ps)   Worst path and its cause
=================  =========  ==============================================================
write scheduler    -232       partitioner ``main_stage`` to ``u_descriptor_writer.run_q``:
                              the partition number fans out to 43 and then 29 loads before
                              12 cells of admission logic. By the estimate the latest paths
                              are ``u_store.list_bank_q`` to ``port_a_data_q`` and
                              ``second_before_q`` to ``second_bank_q``, at +14 ps.
merge engine       -181       SRAM ``rd_out`` (240 ps with the macro derate) through the bank
                              select onto nets of 49 and 16 loads into the leaf
                              ``head_row`` registers. At 3 and 4 engines the estimate's
                              latest path is the loser-tree pop from ``node_row`` into the
                              leaf ``reserved`` and ``queue_count`` registers (+9 to +11 ps).
partitioner        +46        ``seed`` through the CRC and rotation into ``main_stage``
                              (17 cells); +17 ps by the estimate.
banks              +53        ``port_a_bank_q`` decode (137 loads) into ``address_q``.
batch control      +117       ``result_tready`` to ``merging``; +65 ps by the estimate.
result             +131       ``result_tready`` to ``result_tlast``.
ingest             +246       ``ingest_tvalid`` to ``tready_q``.
descriptor store   +342       reset to ``grant_q``.
=================  =========  ==============================================================

The reset synchronizer's output drives both the reset of about 39,000 flops and the gates that
force ``ingest_tready`` and ``result_tvalid`` low. By the estimate the path to ``ingest_tready`` has
+25 ps against its 320 ps budget, so the port gates must be fed ahead of the reset buffer tree.

Nine register bits are unread and were removed: ``node_row[130:128]`` of the root node and the
survivor ``read_pointer`` in each engine, and ``u_store.second_before_q[0]``.

Not checked here
----------------

- Hold is not timed in synthesis.
- The SDC after scan stitching was judged only by the early run on the layout's database, with ideal
  clocks.
- The slack figures rest on the synthesis estimate and on the abstract SRAM timing views, and are
  estimates until the routed layout is timed.
