release-03: make release of 1.1 on a clean clone of 37674c7 (SIGNOFF PASS)
===========================================================================

A clean clone of commit 37674c7 with an empty build folder, placed so that the lock lies
beside it (a link, not committed), ran ``make release`` once, from 22:37 UTC on
2026-12-23, alone on the machine. The target rebuilt 1.0 from synthesis to its GDS, wrote the ECO's
sources and netlist, ran the ECO to its GDS, ran the project's checks on the ECO's layout, then the
whole sign-off run ``signoff run signoff/tnm_eco1.toml -j 4 --release`` (5,650 s, about 94 minutes),
and the clock report. ``make release`` exited 0 at 00:27 UTC on 2026-12-24, after 109 min 51 s.

The project's checks (excerpts)::

   ok   pin count: 561 pins, 561 in the order
   ok   scan chains: 16 chains of 2454 to 2455 flops (0.04% apart), all from scan_in to scan_out, 39278 of 39278 scan flops
   ok   SLVT share: 20.3% of 133541 cells (at most 32%)
   PASS: no shape on M8, M9, V7, V8, V9 in .../build/eco1/final/tnm.gds
   RESET CHECK PASS: no control output unknown in 50 cycles after reset
   SCAN SHIFT PASS: 16 chains of 2454 to 2455 flops (0 min 17 s)

(the floorplan check's ``FAIL bank orientation`` line and the reset check's ``RESET CHECK FAIL``
line in the log are their refusals of deliberately broken copies, which they must print.) The SLVT
share counts the routed layout's cells, after the tree and the repairs; release-01 counted it at
placement.

Sign-off::

   signoff run signoff/tnm_eco1.toml -j 4 --release
   signoff 1.6d: tnm-eco1 (block, asap7); logs in build/signoff/tnm-eco1
   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  frozen       7 of 7 items passed, 379 s
         note: placement: frozen.except allows 43 changes
   PASS  equiv        6 of 6 items passed, 989 s
   PASS  slack        42 of 42 items passed, 1395 s
   PASS  ir           2 of 2 items passed, 1696 s
   PASS  routing      6 of 6 items passed, 2721 s
   PASS  gatesim      24 of 24 items passed, 2866 s
   PASS  drc          3 of 3 items passed, 5238 s
         note: the deck ran on 173 of the die's 861 windows; --seed draws others
         note: 289598 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 5405 s
   PASS  clocks       10 of 10 items passed, 5648 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS tnm-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

(the other checks passed too: size, structure, placement, design, grid, crossings, lvs, power,
bench, macros, coverage, electrical, parasitics, corners, rtl, exceptions, sdc and constrained).
Its report has ``release`` true and nothing left unrun. From it::

   lock files pass 0 of 1 locked files are missing or changed
   frozen placement pass 0 changes
   goals cells_added pass 290 (at most 1200)
   goals cells_removed pass 43 (at most 60)
   goals cells_moved pass 0 (at most 0)
   goals nets_rerouted pass 568 (at most 3000)
   slack setup/func/SS pass 0.031329 ns (at least 0), u_batch_control.merge_n[4]$_SDFFE_PP0P_/QN to g_engine[1].u_merge_engine.u_survivors.queue_count[0]$_SDFF_PP0_/D
   slack hold/func/FF pass 0.006971 ns (at least 0), g_engine[0].u_merge_engine.u_tree.g_node[3].node_row[39]$_DFF_P_/QN to g_engine[0].u_merge_engine.u_tree.g_node[3].node_row[38]$_DFF_P_/SI
   ir drop/VDD pass 2.2811 % (at most 3), 16 mV at g_bank[4].u_bank.u_sram.u_macro (124.46, 158.544)
   ir drop/VSS pass 2.5309 % (at most 3), 17.7 mV at g_bank[3].u_bank.u_sram.u_macro (107.666, 158.544)
   clocks slew/func/TT pass 41.551 ps (at most 60)
   clocks port_skew/func/SS/clk pass 0.01104 ns (at most 0.0357)
   record hold_slack_ns pass 0.006971, recorded as 0.006971 (within 0.0143)
   record setup_slack_ns pass 0.031329, recorded as 0.031329 (within 0.0143)

Sign-off compared the lock beside the clone (``lock`` 1 of 1), which release-01 could not, and held
the 30 recorded figures of signoff-05 (``runs/signoff.csv``, tnm-eco1); each measured figure equals
its record. The ECO's routed DEF and netlist, and the GDS digest of ``scripts/gds_digest.py``
(``16cd6e4dd0e20a2d629c191b80a744b3``, 339 dated records zeroed), equal those of the clean build of
release-02, which was made from the same flow inputs.

This run names commit 37674c7 as release 1.1.
