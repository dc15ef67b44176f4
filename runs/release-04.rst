release-04: make release of 1.2 on a clean clone of d24ecb0 (SIGNOFF PASS)
==========================================================================

A clean clone of commit d24ecb0 with an empty build folder, placed so that the lock lies beside it
(a link, not committed), ran ``make release`` once, from 10:12 UTC on 2026-12-24. The target
rebuilt 1.0 from synthesis to its routed layout, wrote the 1.1 sources, netlist and edits, ran the
1.1 ECO to its final database, ran the grid ECO through detailed routing with four passes to its
GDS (10:25), ran the project's checks on the grid ECO's layout, then the whole sign-off run
``signoff run signoff/tnm_eco2.toml -j 4 --release`` (7,066 s, about 118 minutes, to 12:25), the
clock report, and the power and ir checks at TT and FF side by side (to 12:51). ``make release``
exited 0 after 160 min 6 s. From 10:43 on, three DRC draws with further seeds ran beside it at two
cores each (drc-04); sign-off's own run had its four cores.

The grid ECO, as in eco2-05 and ci-06::

   Grid ECO: 6 M6 strap pieces and 23697 rows of M6-M7 cuts added
   Pin access changed on 5 of 572 nets
   Router check: 69 violations, 21 displaced nets to route again
   ...
   Router check: 0 violations, 0 displaced nets to route again
   Pin access changed on 0 of 572 nets
   Components: as in the start layout

The project's checks (excerpts)::

   ok   pin count: 561 pins, 561 in the order
   ok   scan chains: 16 chains of 2454 to 2455 flops (0.04% apart), all from scan_in to scan_out, 39278 of 39278 scan flops
   ok   SLVT share: 20.3% of 133541 cells (at most 32%)
   M6: grid metal  15.5% of the tracks, tracks taken  24.0%, limit 30%  ok
   M7: grid metal  21.3% of the tracks, tracks taken  29.8%, limit 30%  ok
   M7 over the core (4.32 to 401.27 by 2.16 to 200.61 um): grid metal  22.2% of the tracks, tracks taken  31.1%
   M7 over the fakeram_256x128 row (4.32 to 401.27 by 116.64 to 200.64 um): grid metal  21.4% of the tracks, tracks taken  30.0%
   PASS: no shape on M8, M9, V7, V8, V9 in .../build/eco2/final/tnm.gds
   RESET CHECK PASS: no control output unknown in 50 cycles after reset
   SCAN SHIFT PASS: 16 chains of 2454 to 2455 flops (0 min 31 s)

(the floorplan check's ``FAIL bank orientation`` line, the GDS layer check's ``FAIL: 1 shapes on
M8`` line and the reset check's two ``RESET CHECK FAIL`` lines in the log are their refusals of
deliberately broken copies, which they must print.) The share
over the core box, 31.1% of the M7 tracks, is the miss that the README lists as open; the ECO adds
no M7.

Sign-off::

   signoff run signoff/tnm_eco2.toml -j 4 --release
   signoff 1.6d: tnm-eco2 (block, asap7); logs in build/signoff/tnm-eco2
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       10 of 10 items passed, 663 s
   PASS  equiv        6 of 6 items passed, 1189 s
   PASS  slack        42 of 42 items passed, 1674 s
   PASS  ir           2 of 2 items passed, 2970 s
   PASS  routing      6 of 6 items passed, 3681 s
   PASS  gatesim      24 of 24 items passed, 4613 s
   PASS  drc          3 of 3 items passed, 6456 s
         note: the deck ran on 173 of the die's 861 windows; --seed draws others
         note: 318190 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 6647 s
   PASS  clocks       10 of 10 items passed, 7064 s
   PASS  constrained  19 of 19 items passed, 7066 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS tnm-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

(the other checks passed too: size, structure, design, placement, grid, crossings, rtl, lvs, bench,
electrical, parasitics, corners, macros, coverage, power, exceptions and sdc.) Its report has
``release`` true and nothing left unrun. From it::

   lock files pass 0 of 1 locked files are missing or changed
   frozen placement pass 0 changes
   frozen layer/M1 pass 0 changes
   frozen layer/V1 pass 0 changes
   goals cells_added pass 0 (at most 0)
   goals cells_removed pass 0 (at most 0)
   goals cells_resized pass 0 (at most 0)
   goals cells_moved pass 0 (at most 0)
   goals nets_rerouted pass 574 (at most 574)
   slack setup/func/SS pass 0.031779 ns (at least 0), u_batch_control.merge_n[4]$_SDFFE_PP0P_/QN to g_engine[1].u_merge_engine.u_survivors.queue_count[0]$_SDFF_PP0_/D
   slack hold/func/FF pass 0.006971 ns (at least 0), g_engine[0].u_merge_engine.u_tree.g_node[3].node_row[39]$_DFF_P_/QN to g_engine[0].u_merge_engine.u_tree.g_node[3].node_row[38]$_DFF_P_/SI
   ir drop/VDD pass 2.6316 % (at most 3), 16.6 mV at g_bank[4].u_bank.u_sram.u_macro (124.46, 158.544)
   ir drop/VSS pass 2.4337 % (at most 3), 15.3 mV at g_bank[3].u_bank.u_sram.u_macro (107.666, 158.544)
   clocks slew/func/TT pass 41.554 ps (at most 60)
   clocks port_skew/func/SS/clk pass 0.011025 ns (at most 0.0357)
   record hold_slack_ns pass 0.006971, recorded as 0.006971 (within 0.0143)
   record setup_slack_ns pass 0.031779, recorded as 0.031779 (within 0.0143)

The ir check judges SS, the configuration's ``[power] corner``. The power and ir checks at TT and
FF on the same layout (``build/power-1.2-TT`` and ``-FF``)::

   TT drop/VDD 2.1451 % (at most 3), 15 mV at g_bank[4].u_bank.u_sram.u_macro (124.46, 158.544)
   TT drop/VSS 1.9807 % (at most 3), 13.9 mV at g_bank[3].u_bank.u_sram.u_macro (107.666, 158.544)
   FF drop/VDD 1.8039 % (at most 3), 13.9 mV at g_bank[4].u_bank.u_sram.u_macro (124.46, 158.544)
   FF drop/VSS 1.6588 % (at most 3), 12.8 mV at g_bank[3].u_bank.u_sram.u_macro (107.666, 158.544)

with 149.6 mW at TT and 159.6 mW at FF (146.2 at SS): the figures of ir-06, now from the release
run.

Sign-off compared the lock beside the clone (``lock`` 1 of 1) and held the 30 recorded figures of
signoff-06 (``runs/signoff.csv``, tnm-eco2); each measured figure equals its record. The grid ECO's
routed DEF (md5 ``18ed87b3810dc9930f872e3a6a795224``) and the GDS digest of
``scripts/gds_digest.py`` (``f594d1e3d3b1d333df7ca8f4495cb4f9``, 341 dated records zeroed) equal
those of the working copy's layout that signoff-06 judged (saved as ``build/eco2-04/final``).

This run names commit d24ecb0 as release 1.2.
