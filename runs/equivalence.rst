equivalence: routed netlist against the RTL
===========================================

We prove the flow's last netlist (``6_final.v``, after scan stitching, clock tree, repair and
routing) equal to the RTL with scan held off. ``scan_en`` and ``scan_mode`` are held at 0, and
``scan_out`` is taken off the reference and off copies of the netlists, because the RTL ties it low
and the layout drives it from the 16 chains. The check runs in ``build/equivalence``::

   make equivalence-layout

The job files, the checker's settings and its log lines are in ``tools/README.rst``.

Netlists
--------

=====================  ===========  =======  ===================  ==========================
Routed netlist         Written      Cells    Copied clock gates   Used for
=====================  ===========  =======  ===================  ==========================
md5 ``5186f5e1``       06:44        134,497  725                  pass and failing copy
md5 ``0c67fb08``       05:50        132,694  711                  direct proof, failing copy
md5 ``98cbf65e``       04:02        137,271  598                  trials below
=====================  ===========  =======  ===================  ==========================

The two newer layouts start from the synthesized netlist of 05:46 (``build/synth/tnm.v``), which is
byte for byte the flow's input. The flow writes no fill, tap or decap cells into its Verilog, so
nothing had to be dropped.

Cause and fix
-------------

A direct proof of the routed netlist against the RTL gave no answer within its budget. The clock
tree step copies busy clock gates, and these copies have no partner in the RTL. The checker lets
them stand only beside registers paired one to one, and the RTL cannot be paired that way, because
synthesis removed some unused register bits. With free registers, the hints from the synthesis
stages carry the proof down to the synthesized netlist, but then refute the clock pins of the
flip-flops behind the copies, and the search for a relation ran out of time.

We now prove the chain in two steps, and both must exit 0.

1. RTL against the synthesized netlist, with free registers and the synthesis stages as hints. This
   is the claim of ``make equivalence``, on copies without ``scan_out``.
2. Synthesized netlist against the routed one, register by register. Register names survive the
   layout, so the registers pair by name. The copies of a clock gate are taken to power up
   like their original, which holds because the gate's latch follows its enable while the clock is
   low.

==========================  ========  ==============  ====  ==================================
Proof                       Netlist   Wall time       Exit  Verdict
==========================  ========  ==============  ====  ==================================
Direct, RTL against routed  05:50     812 s           2     no answer at the 806 s search share
Two steps                   05:50     30 s            0     equivalent in both steps
Two steps                   06:44     26 s            0     equivalent in both steps
==========================  ========  ==============  ====  ==================================

On the 06:44 netlist the checker itself took 17.0 s for the first step and 5.9 s for the second,
with four threads. The budgets (240 s and 300 s) keep the target within 10 minutes.

Trials of the direct proof
--------------------------

These ran on the 04:02 netlist with four threads, each until its budget.

=================================================================  ====  ==========
Change to the direct job                                           Exit  Wall time
=================================================================  ====  ==========
free registers, no hints                                           2     13 min 41 s
synthesis stages as hints, copies of clock gates allowed           2     13 min 55 s
clock gates as enables                                             2     13 min 50 s
reset held for 4 cycles                                            2     13 min 31 s
stages with ``scan_out`` taken off, as the reference               2     13 min 47 s
synthesized netlist added to the hints as a middle stage           2     13 min 59 s
settled mode                                                       2     9 min 34 s
two ticks left unseen after power-up                               2     9 min 28 s
=================================================================  ====  ==========

Every trial reported the copied clock gates as registers without a partner. The step from the
synthesized to the routed netlist, register by register, passed in 9 s on the same netlist.

Failing demonstration
---------------------

``make equivalence-layout-break`` turns the first AND2 of the synthesized logic in a copy of the
routed netlist into an OR2 and runs the proof on it. The first step passes and the second must fail
with points that differ.

========  ============================  ====  ==========  ==============================
Netlist   Changed cell                  Exit  Step time   Report
========  ============================  ====  ==========  ==============================
06:44     ``_107720_`` AND2x2 to OR2x2  1     7 s         not equivalent, 455 points
05:50     ``_107282_`` AND2x2 to OR2x2  2     183 s       no answer, 276 points differ
========  ============================  ====  ==========  ==============================

In both runs the checker named the changed cell as a suspect, and the target exited non-zero. The
second run ended without an answer because, once a difference is found, the copied clock gates no
longer pair, but it still failed as it must.

Not checked
-----------

- The proof covers functional mode only. Shift and capture through the chains are left to the scan
  shift simulation, which passed on the 06:44 layout in 17 s in the four-state simulator (16 chains
  of 2,454 to 2,455 flops, no unknown bits).
- Glitches on clocks and resets are not looked for, because the design has two clocks.
- The copies of a clock gate are assumed to power up like their original.
- The direct proof stays a listed miss (``make equivalence-layout-direct``).
- The drop of fill and tap cells has not met a netlist that holds them.
- The failing copy changes the first AND2 of the synthesized logic. Should a later netlist place a
  redundant gate there, the break target fails and a different gate must be chosen.
