clocks: insertion delay and skew of clk on the frozen layout
============================================================

The sign-off timing run measures clk at the flops only. We report the tree ourselves with
scripts/clock_report.tcl, which also covers the 17 SRAM clock pins (16 fakeram_256x128 banks and the
descriptor store's fakeram7_256x32) and the 937 clock gates, and splits the flops by top-level unit.
It reads the routed DEF, its SPEF and the functional constraints in one OpenROAD session for each
corner, with propagated clocks and the constraints' case analysis (scan_mode and scan_en low). The
SRAMs read their single view at both corners. ASAP7 has one set of extraction rules, so the fast
corner reads the same SPEF::

   make -f Makefile -f scripts/clock_report.mk clock-report \
     DEF=build/frozen/run1/tnm.def SPEF=build/signoff/run1/parasitics/SS.spef

The layout is route-11, which signoff-03 judged, with that run's own extraction. Every arrival is
given early and late. Skew, SRAM lead and port offsets are taken on the midpoint of
the two, which is the arrival that the port budgets count from. An SRAM's lead is the mean midpoint of
the registers that start paths into its inputs, less its own.

Results
-------

==============================  ===========================  ===========================
Figure (ps)                     SS                           FF
==============================  ===========================  ===========================
Registers, earliest             429.9 / 444.9 / 463.6        239.4 / 253.4 / 271.4
Registers, latest               501.0 / 521.3 / 540.2        279.1 / 294.9 / 315.4
Register skew, midpoint         36.0 (39.2 latest)           33.3 (36.3 latest)
SRAM clock pins, latest         421.6 to 451.0               238.6 to 270.4
SRAM lead                       62.3 to 87.3                 22.4 to 48.6
Clock gates, latest             306.1 / 457.1 / 502.1        175.9 / 259.0 / 288.9
Port registers, largest offset  11.8                         13.0
==============================  ===========================  ===========================

Triples are min, mean and max. Lines from the SS report::

   INSERTION DELAY FROM PORT clk (ps)    earliest                  latest
   sinks                          pins       min    mean     max       min    mean     max
   registers                     39280     429.9   444.9   463.6     501.0   521.3   540.2
     u_ingest                     1351     431.4   439.5   446.1     509.8   516.4   522.4
     u_partitioner                 588     431.9   441.9   449.2     506.5   518.1   524.7
     u_write_scheduler           10546     429.9   445.4   458.4     501.0   521.8   537.4
     g_bank[*]                    2208     438.4   445.5   459.1     513.2   521.5   531.0
     u_descriptor_store             33     435.5   439.3   445.4     511.0   514.9   528.0
     g_engine[*]                 23488     431.2   444.9   463.6     507.1   521.5   540.2
     u_result                     1049     432.0   445.0   452.6     508.1   521.5   529.3
     u_batch_control                15     436.1   436.8   441.1     509.4   510.2   515.6
     u_reset_sync                    2     442.0   442.1   442.1     515.5   515.6   515.6
   SRAM clock pins                  17     363.7   376.7   391.6     421.6   435.7   451.0
   clock gates                     937     261.6   390.5   428.8     306.1   457.1   502.1

   midpoint arrival                36.0
   midpoint mean                  483.1

   macro                                  early    late registers    mean    lead
   g_bank[0].u_bank.u_sram.u_macro        387.6   448.8       138   480.5    62.3
   g_bank[5].u_bank.u_sram.u_macro        363.7   421.6       138   479.9    87.3
   u_descriptor_store.u_sram.u_macro      364.3   427.1        27   477.5    81.8

   registers                      pins     min     max largest
   all port registers              527   -11.8    +7.9    11.8

* The register figures agree with the sign-off run of the same layout to 0.1 ps (midpoint 465.5 to
  501.5 ps at SS, mean 483.1, and 259.3 to 292.6 ps at FF, mean 274.1).
* Every SRAM is clocked ahead of its own input registers at both corners. The smallest lead is
  g_bank[14] at FF (22.4 ps). Hold into the SRAMs is still judged by sign-off, since the lead leaves
  out the data paths and the derates.
* At SS the clock gates arrive on average 64 ps before the register mean (latest arrival), and the
  earliest gate 215 ps before it.
* The port registers are the 263 that the ingest inputs reach, the 7 that result_tready reaches and
  the 263 that drive result_* and ingest_tready (527 in all). They stay within 13 ps of the mean, and
  sign-off allows 5% of the period or 30 ps.

A run takes about 3 minutes a corner with 4 threads and 4.7 GB. Most of it goes to the SPEF and to the
mean arrival that the constraints compute.

Failures and open points
------------------------

The script exits 1 when an input cannot be read, when the SPEF leaves a loaded net of the layout
without parasitics, or when clk reaches no register. ``make clock-report-break`` runs it on a DEF
that does not exist and passes only if it fails::

   Error: cannot read CLOCK_DEF /work/main/build/clocks/missing.def

By hand, a SPEF with every 50th net left out stopped it with "leaves 2796 loaded nets ... without
parasitics", and constraints that put clk on scan_clk, which the clock mux holds off, with "clk
reaches no register".

* The typical corner was not run.
* The default inputs (build/flow/final/tnm.def with the flow's 6_final.spef) were not tried, because
  the flow was writing a new layout during this work.
* Sign-off reads the sequential Liberty with the clock gates' "when" conditions removed. We read the
  kit's files as they are, and the arrivals came out the same.
* The Makefile does not include scripts/clock_report.mk yet, hence the second -f above.

route-12: the HEAD layout with the flow's extraction
====================================================

We ran the same report on the routed layout of route-12 (build/flow/final/tnm.def) with the flow's
own SPEF (6_final.spef), at SS, TT and FF, one corner a session::

   make clock-report-SS DEF=build/flow/final/tnm.def OUT=build/clocks13
   make clock-report-TT DEF=build/flow/final/tnm.def OUT=build/clocks13 \
     CLOCK_SPEF_TT=build/flow/results/asap7/tnm/base/6_final.spef
   make clock-report-FF DEF=build/flow/final/tnm.def OUT=build/clocks13

==============================  =====================  =====================  =====================
Figure (ps)                     SS                     TT                     FF
==============================  =====================  =====================  =====================
Registers, earliest             401.9 / 413.3 / 434.1  284.8 / 298.8 / 316.0  218.6 / 233.7 / 249.9
Registers, latest               471.9 / 485.9 / 509.6  334.0 / 349.9 / 367.7  253.1 / 272.1 / 289.2
Register mean, midpoint         449.6                  324.3                  252.9
Register skew, midpoint         34.5                   31.5                   33.4
SRAM clock pins, midpoint       348.3 to 403.3         256.1 to 296.4         204.2 to 236.2
SRAM lead                       48.9 to 96.5           31.5 to 69.7           20.9 to 53.1
Port registers, largest offset  12.3                   10.8                   10.6
==============================  =====================  =====================  =====================

The mean at SS is 449.6 ps, 63% of the period, against 483.1 ps on route-11 with sign-off's
extraction. The two differ in layout and in extraction, and we did not split the difference. The
smallest SRAM lead is g_bank[9] at every corner, the largest the descriptor SRAM.

Tree structure
--------------

A second OpenROAD session at SS, on the same DEF and SPEF with the functional constraints, walked the
tree from the clk port and compared setup slack with and without the derates. Its script stayed in
the build folder and is not committed.

=====  =====  ==================================  ===================
Level  Cells  Kinds                               Late arrival at input
=====  =====  ==================================  ===================
1      1      port buffer (BUFx12f)               23.7
2      1      clock mux (AO22x2)                  73.7
3      1      buffer                              113.8
4      2      buffers                             170.8
5      8      buffers                             238.5
6      33     buffers, 2 SRAM clock buffers       302.6
7      199    buffers, 15 SRAM clock buffers,     358.3
              4 clock gates
8      576    clock gates (391), buffers (185)    407.7
9      1998   buffers (1653), clock gates (345)   441.3
10     310    buffers (151), clock gates (159)    448.7
11     1      clock gate                          467.2
=====  =====  ==================================  ===================

* 3,130 cells carry clk: 2,212 buffers, the mux, 17 SRAM clock buffers and 900 clock gates, of which
  561 are copies that the tree builder made of the 339 gates in the netlist.
* 33,774 registers sit 9 cells below the port, 5,498 sit 10 and 8 sit 11. 36,107 registers are
  behind a clock gate and 3,173 on free branches.
* The clock nets carry 50.0 pF: 18.2 pF of sink pins (registers, gates and SRAMs), 7.4 pF of tree
  cell inputs, 17.2 pF of wire on the nets that reach sinks and 7.2 pF of wire above them.

The path to the median register at SS, late arrival at each cell's input::

   port clk 23.7
   clkbuf_0_clk BUFx12f_ASAP7_75t_R 73.7
   u_clock_mux.u_mux AO22x2_ASAP7_75t_L 113.8
   clkbuf_0__041359_ BUFx16f_ASAP7_75t_R 172.3
   clkbuf_2_1_0__041359_ BUFx16f_ASAP7_75t_R 236.4
   clkbuf_3_4_0__041359_ BUFx24_ASAP7_75t_R 296.5
   clkbuf_5_18__f__041359_ BUFx24_ASAP7_75t_R 352.8
   clkbuf_leaf_98__041359_ BUFx8_ASAP7_75t_R 414.5
   clkbuf_leaf_211__041359_ BUFx12f_ASAP7_75t_R 452.4
   clkbuf_leaf_515__041359_ BUFx6f_ASAP7_75t_R 485.9 (register)

Derates
-------

With sign-off's derates (5% on cells and nets, 10% on the SRAMs) against none, the worst setup path
(g_engine[1] tree node 13 to node 6) loses 46.3 ps, from +73.9 to +27.6 ps:

==========================================  ==========  =======  ====
Part (ps)                                   No derates  Derated  Cost
==========================================  ==========  =======  ====
launch clock, to the register               463.6       486.8    23.2
data path                                   582.0       611.1    29.1
capture clock                               435.1       413.4    21.7
reconvergence pessimism given back          14.2        42.0     -27.8
==========================================  ==========  =======  ====

The two clock paths share the tree down to clkbuf_3_7 (284 ps without derates), whose derate comes
back as reconvergence pessimism. Over the 2,035 setup endpoints with the least slack, the derates
cost 51.7 ps at the median and 68.4 ps at most.

Clock power
-----------

A third session at SS took each tree cell's power with the default activity (not the workload's).
The block draws 106 mW, the tree 7.2 mW and the registers 21.8 mW, most of it at their clock pins.

===============================  ======  ==========
Cells (SS, default activity)     Count   Power (mW)
===============================  ======  ==========
Levels 1 to 7                    245     1.81
Levels 8 to 11                   2,885   5.40
SRAM clock buffers               17      0.16
Bank row, all cells matched      11,757  4.93
Bank row, clock cells            173     0.59
===============================  ======  ==========

Of the 14,173 cells in the bank row, 11,757 were matched by name. Its clock cells are 16 SRAM clock
buffers, 14 buffers of levels 5 to 7 and 143 leaf buffers and gates. At TT the tree draws 8.6 mW
of 118 mW.

Not run
-------

* Sign-off's own extraction of route-12, so the 449.6 ps and the 483.1 ps of route-11 are not
  compared on one layout.
* The clock-report target has no SPEF default for TT, so the TT run needs CLOCK_SPEF_TT on the
  command line.
* The insertion of scan_clk in shift.

route-14 at SS with signoff-04's parasitics
-------------------------------------------

``make clock-report`` on the route-14 layout with sign-off's SS extraction from signoff-04 (the TT
and FF reports of that session were stopped unfinished, and were run again below):

::

   registers      39280   earliest mean 408.0   latest mean 482.0 ps
   SRAM clock pins   17   earliest mean 349.5   latest mean 405.8 ps
   register skew 41.6 ps (midpoint), midpoint mean 445.0 ps
   SRAM lead over their input registers 49.0 to 106.3 ps

The 483 ps of the earlier record is the latest mean. The midpoint mean, 445.0 ps (62% of the
period), agrees with route-12's 449.6 ps.

route-14 at TT and FF with signoff-04's parasitics
--------------------------------------------------

The same layout with sign-off's TT and FF extraction from signoff-04, one session a corner::

   S=build/signoff/tnm/parasitics
   make clock-report DEF=build/flow/final/tnm.def SPEF=$S/SS.spef TYPICAL_SPEF=$S/TT.spef \
     FAST_SPEF=$S/FF.spef CLOCK_CORNERS="TT FF" OUT=build/clocks-r14

With the SS lines above, route-14 reads:

==============================  =====================  =====================  =====================
Figure (ps)                     SS                     TT                     FF
==============================  =====================  =====================  =====================
Registers, earliest             396.9 / 408.0 / 435.7  284.6 / 295.3 / 318.3  219.7 / 231.4 / 251.6
Registers, latest               465.3 / 482.0 / 512.4  333.3 / 347.7 / 373.2  255.3 / 270.9 / 293.4
Register midpoint mean          445.0                  321.5                  251.2
Register skew, midpoint         41.6                   36.8                   34.8
SRAM clock pins, midpoint       353.0 to 398.1         256.4 to 292.1         200.4 to 236.2
SRAM lead                       49.0 to 106.3          34.6 to 75.7           23.3 to 58.2
Clock gates, latest             321.7 / 428.5 / 486.4  233.6 / 309.7 / 352.8  183.2 / 241.3 / 276.2
Port registers, largest offset  11.0                   9.3                    9.9
==============================  =====================  =====================  =====================

Triples are min, mean and max. The SRAM midpoints are each SRAM's own mean of early and late. Lines
from the TT report::

   REGISTER SKEW (ps)
   midpoint arrival                36.8
   midpoint mean                  321.5
   first register                 309.0  u_write_scheduler.port_b_data_q[4]$_DFF_P_/CLK
   last register                  345.8  g_bank[7].u_bank.chip_enable_q$_SDFF_PP0_/CLK
   PORT REGISTERS (ps, midpoint against the mean of 321.5)
   all port registers              527    -9.3    +3.6     9.3

and from the FF report::

   REGISTER SKEW (ps)
   midpoint arrival                34.8
   midpoint mean                  251.2
   PORT REGISTERS (ps, midpoint against the mean of 251.2)
   all port registers              527    -9.9    +5.3     9.9

The smallest SRAM lead is at g_bank[7] and g_bank[2] (34.6 ps at TT), the largest at g_bank[12]
(75.7 ps at TT). route-14 has 952 clock gates against 937 on route-11.

scan_clk in shift on route-14
-----------------------------

``make clock-report-scan`` follows ``scan_clk`` with the shift constraints (``scan_mode`` and
``scan_en`` held high) on the route-14 layout, with signoff-04's SS extraction::

   make clock-report-scan DEF=build/flow/final/tnm.def \
     SPEF=build/signoff/tnm/parasitics/SS.spef OUT=build/clocks-r14

The timer passes no rising edge through a clock gate whose test enable is held high, so the 36,107
registers behind the 952 clock gates get no arrival and are counted and left out. The 3,173
registers on ungated branches, the 17 SRAM clock pins and the clock gates' own clock pins are
measured::

   INSERTION DELAY FROM PORT scan_clk (ps) earliest                  latest
   sinks                          pins       min    mean     max       min    mean     max
   registers                      3173     463.8   471.1   501.3     540.8   549.6   584.1
   SRAM clock pins                  17     392.5   415.1   433.9     450.7   477.5   499.5
   clock gates                     952     339.3   428.6   476.9     393.4   500.1   558.1
   registers untimed             36107  (left out: no rising arrival)
   REGISTER SKEW (ps)
   midpoint arrival                40.2
   midpoint mean                  510.4

``scan_clk`` reaches the ungated registers with a midpoint mean of 510.4 ps at SS, 65 ps later than
``clk`` (445.0 ps over all registers), because its pin lies farther from the clock mux at the centre.
The gated registers are not measured here. The clock gates' own clock pins arrive 72 ps later under
``scan_clk`` than under ``clk`` (latest means 500.1 and 428.5 ps), close to the shift of the ungated
registers, and in func all registers lie within 41.6 ps of each other. The gated registers are
therefore expected near 510 to 520 ps too; that is an estimate, not a measurement.

With ``clk``, a pin without an arrival is an error. The same report without
``CLOCK_ALLOW_UNTIMED=1`` stops on the shift constraints::

   Error: scan_clk gives no arrival at 36107 register_pins

and the SS report of ``clk`` on route-14 is unchanged by the script's new count (the report file is
the same, byte for byte).

Sign-off's clocks check times through those gates. In release-01 it gives ``scan_clk`` a mean
register arrival in shift of 513.6 ps at SS (363.7 at TT, 280.3 at FF) over all registers, within
the 510 to 520 ps estimated above, and ``clk`` 445.0, 321.5 and 251.2 ps, equal to this report's
midpoint means.

clocks-01: route-15, the layout of release 1.3, with sign-off's extraction
==========================================================================

The same report on the routed layout of route-15 (``build/flow/final/tnm.def``, DEF md5 86e41fc5),
with the SPEF that signoff-09 extracted for each corner, one corner a session, on 2026-12-25::

   make clock-report CLOCK_CORNERS="SS TT FF" DEF=build/flow/final/tnm.def OUT=build/clocks-15 \
     SPEF=SS.spef TYPICAL_SPEF=TT.spef FAST_SPEF=FF.spef
   make clock-report-scan DEF=build/flow/final/tnm.def SPEF=SS.spef OUT=build/clocks-15

(the SPEF files copied from ``build/signoff/tnm/parasitics/``).

==============================  =====================  =====================  =====================
Figure (ps)                     SS                     TT                     FF
==============================  =====================  =====================  =====================
Registers, earliest             445.0 / 461.3 / 485.0  316.3 / 329.2 / 347.5  238.3 / 254.2 / 274.8
Registers, latest               514.1 / 536.1 / 558.3  364.0 / 381.7 / 404.2  273.1 / 293.6 / 318.8
Register mean, midpoint         498.7                  355.5                  273.9
Register skew, midpoint         40.9                   35.6                   41.1
SRAM clock pins, midpoint       416.1 to 452.9         296.6 to 323.9         228.9 to 259.1
SRAM lead                       53.1 to 83.3           32.6 to 60.6           20.3 to 46.8
Port registers, largest offset  12.8                   10.4                   9.8
==============================  =====================  =====================  =====================

The register mean at SS is 53.7 ps later than on route-14 (445.0 ps), and the latency in the
hand-off views grew alike (373 to 532 ps at SS, against 305 to 444). route-15 is a new run of the
whole flow, whose tree builder placed its own buffers; the report does not split the difference by
level. The smallest SRAM lead is g_bank[11] at every corner (20.3 ps at FF, against 23.3 ps at
g_bank[2] on route-14), the largest g_bank[2] and g_bank[3]. Sign-off's hold check, which includes
the data paths and the derates, judges the SRAM inputs. The port registers stay within 13 ps of the
mean, where sign-off allows 5% of the period or 30 ps.

``scan_clk`` in shift reaches the 3,043 ungated registers with a midpoint mean of 557.0 ps at SS
(skew 31.8 ps); 36,107 registers behind clock gates held open by their test enable have no rising
arrival in this timer and are left out, as before.
