signoff-01: first whole sign-off run
====================================

The whole sign-off (``signoff run signoff/tnm.toml -j 4``, both modes, SS, TT and FF) ran on a saved
copy of the routed layout of route-06, after the last RTL change to the result unit and before the
change to the reset synchronizer's bypass. The run was killed out of memory after 64 minutes, while
the timing audit of both modes and the DRC deck were still running next to other layout jobs. Every
check that reported is below::

   PASS  lock, size, design, coverage, bench
   pass  antenna, structure, placement, grid, equiv, lvs, rtl, power, parasitics, slack, corners,
         macros, routing, gatesim (each failed only because its pending row was no longer needed)
   OPEN  crossings    rst_n reaches clone_10_u_ingest_u_port_gate_u_gate.ENA, which is no
                      flip-flop ... and 2203 more
   OPEN  ir           power.sources: ['M7', 142.288, 142.16] lies on no wire of VDD
   OPEN  electrical   slew/func/SS: 13 pins over; worst rebuffer20897/A 0.3257 ns (at most 0.32)
   not reported: clocks, sdc, constrained, exceptions, drc, goals, record

Worst slack from the timing reports, with extracted parasitics and 5% derates:

=====  ======  ==========  =========
Mode   Corner  Setup (ps)  Hold (ps)
=====  ======  ==========  =========
func   SS      +6.4        +11.3
func   TT      +128.1      +10.8
func   FF      +170.4      +5.7
shift  SS      +6430.9     +11.3
=====  ======  ==========  =========

Causes and fixes
----------------

* Crossings. Synthesis had folded the scan-mode bypass of the reset synchronizer into the gates it
  feeds, so the raw reset reached every clock gate enable that ORs in the reset. The bypass is now an
  instantiated AO22 with its select inverter. signoff-02 judged a layout with it: crossings passes.
* IR. The grid script placed feed points on both straps of an M7 pair, but the pairs stop below the
  bank row. scripts/feed_points.py now writes them from the layout's own straps.
* Electrical. 13 pins of one repair chain were 5.7 ps over the slew limit. The flow now repairs with a
  10% slew margin (route-07 onward).
* Memory. Later whole runs must have the machine to themselves.

signoff-02: the remaining checks on a clean build
-------------------------------------------------

A clean checkout was built from synthesis to GDS with the kit-cell bypass, and the checks that
signoff-01 left open or never reached were run on it (``--only crossings,ir,power,electrical,
clocks,sdc,constrained,exceptions,drc,goals -j 2``). That build predates the fix that keeps the
clock mux one cell (route-08), so its clock network is not the final one::

   PASS  crossings (its pending row was no longer needed), power
   OPEN  electrical   slew/func/SS: 31 pins over; worst clkgate_enable26844/A 0.5056 ns (at most 0.32)
   OPEN  ir           drop/VDD: 6.7811 % (at most 3), 47.5 mV at sram_clock_buffer_15 (264.816, 167.13)
                      drop/VSS: 5.6836 % (at most 3), 39.8 mV at sram_clock_buffer_12 (221.292, 164.7)

The IR miss is real. The drop peaks at the SRAM clock buffers that stand in the bank channels, far
from the feed points on the M7 straps and where the M1 rails stop at the macros. The next grid run
adds straps or feed points over the channels and is judged by the IR check alone before a whole run.
