signoff-03: the first whole sign-off run that completed
=======================================================

``signoff run signoff/tnm.toml -j 4 --record`` ran on the route-11 layout (commit f76b501), both
modes, SS, TT and FF, with nothing else on the machine. It took 89 minutes and ended
``SIGNOFF FAIL``. The report's summary lines::

   PASS  lock, size, structure, design, placement, crossings, equiv, bench, lvs, grid, rtl, macros,
         coverage, parasitics, power, slack, corners, gatesim, routing, mutants, goals
   N/A   frozen, rebuilt, antenna, levels, faults
   FAIL  electrical   fail pending/*: nothing fails under the pending row tnm:electrical: remove the row
   FAIL  record       fail pending/*: nothing fails under the pending row tnm:record: remove the row
   OPEN  ir           fail drop/VDD: 3.7411 % (at most 3), 26.2 mV at u_descriptor_store.u_sram.u_macro
                      fail drop/VSS: 3.9159 % (at most 3), 27.4 mV at u_descriptor_store.u_sram.u_macro
   OPEN  drc          fail rule/M5.W.3: 29385 of 'M5 horizontal width may not be an even integer
                      multiple of its minimum width' ... stock blocks have none
                      note: the deck ran on 173 of the die's 861 windows
                      note: 266497 markers lie in 16 rules that stock blocks break too, and are not judged
   OPEN  sdc, exceptions, constrained, clocks
                      error run: openroad had not finished after 60 minutes (patience = 3 ...)
   SIGNOFF FAIL tnm (not signed off): 21 passed; failed: electrical, record; open: ir, drc, clocks,
   sdc, constrained, exceptions

Figures
-------

=====  ======  ==========  =========
Mode   Corner  Setup (ps)  Hold (ps)
=====  ======  ==========  =========
func   SS      +35.3       +20.8
func   TT      +126.5      +13.6
func   FF      +171.6      +7.0
shift  SS      +6426.3     +20.8
shift  TT      +6609.5     +13.6
shift  FF      +6709.6     +7.0
=====  ======  ==========  =========

Power 151.4 mW (macros 115.4 mW by their Liberty and the configured estimates), utilization 60.6%,
103,757 logic cells, 0 router violations, coverage 99.5% of lines and 98.4% of branches. The
recorded figures are in ``runs/signoff.csv``, written by the run itself.

Diagnosis
---------

* Electrical. All 14 items pass: the scan_en tree that route-10 and route-11 kept and bounded no
  longer breaks the slew limit. The row went.
* IR. 18 VDD pins and 41 VSS pins lie over 21 mV. The worst are the descriptor SRAM, which sits
  between two fed M7 pairs, 20 um from each, under M6 straps that stop at its edge; then bank SRAMs
  4 to 8 and cells at the far ends of bank channel rows (21.4 mV VDD, 22.1 mV VSS). In the bank row an
  M6 strap must lie both on its own rail (27 nm) and on its own bar of every bank (120 nm), so only 6
  or 7 straps of each net crossed it, against one every 4.9 um elsewhere. The flow's own IR analysis
  on the same layout (0.04 activity, 4 mW a bank, 157 mW) put the worst at 21.7 mV on VDD and 25.4
  mV on VSS, so it reads 7 to 17% under sign-off here.
* DRC. Every M5.W.3 marker lies on an M5 pad of a five-cut via stack of the grid: 336 nm at a 78 nm
  cut pitch, seven times M5's 48 nm. No other rule outside the stock set fails.
* Timing audit. The audit of func at SS wrote its before-checks for all 524 ports and after-checks
  for 190 of them in the hour it had. The run's patience is now 10.

What followed
-------------

route-12 draws the stacks at an 80 nm cut pitch (M5 pads of 344, 264 and 104 nm) and lets a
0.208 um M6 strap stand up to 67 nm off its rail where the 0.288 um strap cannot, which gives the
bank row 84 M6 straps in place of 59 (``runs/route-12.rst``). It has had no sign-off run.
