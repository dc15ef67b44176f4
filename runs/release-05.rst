release-05: make release of 1.3 on a clean clone of f7d5f59 (SIGNOFF PASS)
==========================================================================

A clean clone of the repository, placed so that the lock lies beside it (a link, not committed), with
an empty build folder and an empty home, built its layout with ``make gds`` at commit a9a8357 from
08:19 UTC on 2026-12-25 (511 s: synthesis, the whole flow and the GDS merge). At 09:57 it was
brought to commit f7d5f59, which adds only the record of signoff-09 (``runs/signoff.csv``), and ran
``make release SIGNOFF_JOBS=12`` once. No input of the layout differs between the two commits, so
make found the layout up to date; it merged the GDS again, ran the project's checks on the layout,
then ``signoff run signoff/tnm.toml -j 12 --release`` (11,255 s, about 3 h 8 min, to 13:09), the
clock report, and the power and ir checks at TT and FF side by side (to 13:59). ``make
release`` exited 0 after 14,545 s (4 h 2 min) from 09:57. DRC draws of other seeds ran beside it (drc-08 to drc-10),
which slowed the checks before the timing audit; the audit itself took about 2 h 12 min.

The layout is route-15's: the routed DEF's md5 is 86e41fc5 and the GDS digest of
``scripts/gds_digest.py`` is d0913146 (340 dated records zeroed), as in the working copy that
signoff-09 judged.

The project's checks (excerpts)::

   PASS router violations: 0
   PASS antenna nets: 0
   PASS setup slack (ps): 11.8229
   PASS hold slack (ps): 7.48624
   ok   starting utilization: 56.1% (cells 21074, taps 308, macros 22823 um2 over a core of 78787 um2), target 57%
   ok   pin count: 561 pins, 561 in the order
   ok   scan chains: 16 chains of 2446 to 2447 flops (0.04% apart), all from scan_in to scan_out, 39148 of 39148 scan flops
   ok   SLVT share: 23.5% of 135560 cells (at most 32%)
   M6: grid metal  15.5% of the tracks, tracks taken  24.0%, limit 30%  ok
   M7: grid metal  21.3% of the tracks, tracks taken  29.8%, limit 30%  ok
   M7 over the core (4.32 to 401.27 by 2.16 to 200.61 um): grid metal  22.2% of the tracks, tracks taken  31.1%
   PASS: no shape on M8, M9, V7, V8, V9 in .../build/flow/final/tnm.gds
   RESET CHECK PASS: no control output unknown in 50 cycles after reset
   SCAN SHIFT PASS: 16 chains of 2446 to 2447 flops (0 min 59 s)

(the floorplan check's ``FAIL bank orientation`` line, the GDS layer check's ``FAIL: 1 shapes on
M8`` line and the reset check's ``RESET CHECK FAIL`` lines in the log are their refusals of
deliberately broken copies, which they must print.) The share over the core box, 31.1% of the M7
tracks, is the miss that the README lists as open.

Sign-off::

   signoff run signoff/tnm.toml -j 12 --release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  size         2 of 2 items passed, 94 s
   PASS  bench        16 of 16 items passed, 214 s
   PASS  structure    6 of 6 items passed, 230 s
   PASS  placement    4 of 4 items passed, 266 s
   PASS  coverage     3 of 3 items passed, 429 s
   PASS  grid         7 of 7 items passed, 432 s
   PASS  crossings    4 of 4 items passed, 668 s
   PASS  mutants      2 of 2 items passed, 802 s
   PASS  equiv        6 of 6 items passed, 819 s
   PASS  macros       11 of 11 items passed, 2136 s
   PASS  lvs          7 of 7 items passed, 2141 s
   PASS  rtl          7 of 7 items passed, 2169 s
   PASS  gatesim      24 of 24 items passed, 3006 s
   PASS  electrical   13 of 13 items passed, 3304 s
   PASS  parasitics   3 of 3 items passed, 3314 s
   PASS  power        4 of 4 items passed, 3337 s
   PASS  slack        42 of 42 items passed, 3343 s
   PASS  corners      11 of 11 items passed, 3345 s
   PASS  ir           2 of 2 items passed, 4127 s
   PASS  drc          3 of 3 items passed, 4284 s
         note: the deck ran on 173 of the die's 861 windows; --seed draws others
   PASS  routing      6 of 6 items passed, 4613 s
   PASS  exceptions   3 of 3 items passed, 11244 s
   PASS  clocks       10 of 10 items passed, 11249 s
   PASS  sdc          21 of 21 items passed, 11251 s
   PASS  constrained  19 of 19 items passed, 11255 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       35 of 35 items passed, 0 s
   SIGNOFF PASS tnm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report has ``release`` true and nothing left unrun. From it::

   lock files pass 0 of 1 locked files are missing or changed
   slack setup/func/SS pass 0.027603 ns (at least 0), g_engine[0].u_merge_engine.g_leaf[15].u_buffer.head_row[32]$_DFF_P_/QN to g_engine[0].u_merge_engine.g_leaf[14].u_buffer.u_head_gate.u_gate/ENA
   slack hold/func/FF pass 0.004358 ns (at least 0), g_engine[1].u_merge_engine.u_tree.g_node[5].node_row[19]$_DFF_P_/QN to g_engine[1].u_merge_engine.u_tree.g_node[11].node_row[2]$_DFF_P_/SI
   ir drop/VDD pass 2.7105 % (at most 3), 17.1 mV at sram_clock_buffer_12 (139.914, 173.61)
   ir drop/VSS pass 2.4367 % (at most 3), 15.4 mV at g_bank[3].u_bank.u_sram.u_macro (107.666, 158.544)
   clocks slew/func/TT pass 36.672 ps (at most 60), g_engine[1].u_merge_engine.address_bank[5]$_DFF_P_/CLK; 0 of 39150 pins over
   clocks port_skew/func/SS/clk pass 0.012806 ns (at most 0.0357), u_ingest.port_data[229]$_DFF_P_/CLK at 0.4859, mean 0.4987; 0 of 527 port registers over
   record hold_slack_ns pass 0.004358, recorded as 0.004358 (within 0.0143)
   record setup_slack_ns pass 0.027603, recorded as 0.027603 (within 0.0143)
   record power_mw pass 145.47, recorded as 145.47 (within 2.91)

Every recorded figure equals signoff-09's, and the mutant check left the same four survivors (6,
13, 90 and 94; ``runs/mutants.rst``).

The ir check judges SS, the configuration's ``[power] corner``. The power and ir checks at TT and
FF on the same layout (``build/power-TT`` and ``build/power-FF``, each SIGNOFF PARTIAL with power
and ir passed, as ``--only`` runs end)::

   TT drop/VDD 2.3546 % (at most 3), 16.5 mV at sram_clock_buffer_12 (139.914, 173.61)
   TT drop/VSS 1.9829 % (at most 3), 13.9 mV at g_bank[3].u_bank.u_sram.u_macro (107.666, 158.544)
   FF drop/VDD 2.1238 % (at most 3), 16.4 mV at sram_clock_buffer_12 (139.914, 173.61)
   FF drop/VSS 1.6608 % (at most 3), 12.8 mV at g_bank[3].u_bank.u_sram.u_macro (107.666, 158.544)

with 148.4 mW at TT (as ir-07) and 158.0 mW at FF, against 145.5 mW at SS.

This run names commit f7d5f59 as release 1.3.
