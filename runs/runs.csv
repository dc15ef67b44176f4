run,date,stage,engines,cells,area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,notes
place-01,2026-12-22,place,2,115687,22107,-142.8,-12876,n/a,not kept,n/a,trial netlist of the first RTL; stock resizing only; write broadcast and partitioner CRC fail
place-02,2026-12-22,place,2,148900,24178,-349.5,not kept,n/a,not kept,n/a,inclusive regions for engine and store registers; far worse; dropped
place-03,2026-12-22,place,2,116937,22172,16.7,0,n/a,not kept,n/a,trial netlist; setup repair at placement after the stock resizing
place-04,2026-12-22,place,2,117058,22175,17.7,0,n/a,0,n/a,first synthesis (104520 cells); floorplan checks pass; global route 21.6% of tracks
synth-01,2026-12-22,synth,2,4749,770,521,0,n/a,n/a,n/a,stub units; mostly the 17 macros and the bank registers
synth-02,2026-12-22,synth,2,104520,18323,14,0,n/a,n/a,n/a,every unit landed; SLVT 10.0%; slack by the synthesis estimate; raw -232 ps before fan-out buffers
synth-03,2026-12-22,synth,3,144858,26368,9,0,n/a,n/a,n/a,package copy; SLVT 8.8%; over the 110000 cells that sign-off takes
synth-04,2026-12-22,synth,4,184906,34217,9,0,n/a,n/a,n/a,package copy; SLVT 8.5%; over the 110000 cells that sign-off takes
cts-01,2026-12-22,cts,2,not kept,not kept,-21.8,-40.9,10.0,n/a,n/a,stock tree; SRAM clock pins on leaf nets; 24166 hold buffers; result_tready to the output clock gate fails
cts-02,2026-12-22,cts,2,not kept,not kept,11.4,0,10.0,n/a,n/a,chains by clock gate; clock gates copied and sized; 12471 hold buffers
cts-03,2026-12-22,cts,2,128684,24024,1.7,0,10.0,n/a,n/a,SRAM clock buffers from early tree nets; 6940 hold buffers; placement parasitics and clock wires as M5
route-01,2026-12-22,route,2,132444,24341,7.1,0,3.1,0,0,global route 25.5% of tracks without overflow; detailed route 0 violations; extracted at both corners
route-02,2026-12-22,route,2,not kept,not kept,-7.9,-16.8,not kept,0,7,M7 pairs and M6 per net every 3.24 um; 7 router markers between back-to-back banks
route-03,2026-12-22,route,2,not kept,not kept,-48.0,-1570,3.0,0,0,as route-02 with 74 nm bank gaps and buffered scan ports; M6 at 34.4% of tracks starves signals
route-04,2026-12-22,route,2,132818,24309,11.5,0,9.1,0,0,M7 pairs and M6 per net every 4.32 um; DRC clean; grid 12.7% of M6 and 26.8% of M7
route-05,2026-12-22,route,2,not kept,not kept,-5.8,-5.8,not kept,0,0,hold cells on scan inputs; scan_en tree slew margin 25%; setup margin 20 ps; flow report
route-06,2026-12-22,route,2,137236,24647,-7.0,-21.7,not kept,0,0,setup margin 35 ps; sign-off slack passes in both modes and all corners; 13 pins 6 ps over the slew limit
route-07,2026-12-22,route,2,not kept,not kept,-17.7,-35.9,not kept,0,0,setup margin 20 ps and 10% slew margin; 4 leaf clock gate enables fail in the flow report
route-08,2026-12-22,route,2,132659,24297,25.3,0,6.7,0,0,clock mux kept one cell through the tree; flow report with extracted parasitics
signoff-01,2026-12-22,signoff,2,137236,24647,6.4,0,5.7,0,not run,whole run on route-06 (both modes; SS TT FF); killed out of memory after 64 min; crossings ir electrical open; clocks sdc constrained exceptions drc not reached
ci-02,2026-12-22,route,2,not kept,not kept,17.1,0,8.6,0,0,clean checkout at c2aee32 through the flow's checks; flow report; floorplan and scan checks pass
ir-01,2026-12-22,signoff,2,n/a,n/a,n/a,n/a,n/a,n/a,n/a,IR at the workload (100.1 mW): worst 47.5 mV VDD and 39.8 mV VSS at SRAM clock buffers in the bank channels; 99% of pins under 19 mV
route-09,2026-12-22,route,2,134462,24562,17.3,0,4.8,0,0,M2 rails beside M1; IR estimate worst 23 mV (45 before) at the same power; placement WNS +26.3 ps
route-10,2026-12-22,route,2,134785,24619,27.2,0,6.3,0,0,scan_en tree dont_touch; sign-off slack passes (+27.3 setup +6.8 hold); 30 scan_en pins still over the slew limit (483 ps)
route-11,2026-12-22,route,2,not kept,not kept,33.4,0,not kept,0,0,scan_en tree also bounded to 100 um wires before it is kept
signoff-03,2026-12-22,signoff,2,135534,24584,35.3,0,7.0,0,29385,whole run on route-11 (89 min): 21 checks pass; IR 3.74%/3.92%; DRC M5.W.3 29385 markers on grid via-stack pads in 173 of 861 windows; timing audit timed out at 60 min
route-12,2026-12-22,route,2,not kept,not kept,25.1,0,8.8,0,0,via stacks at 80 nm cut pitch (M5 pads off the 48 nm multiples); narrow M6 straps over the bank row; IR estimate 18.4/20.8 mV (21.7/25.4 on route-11)
eco-01,2026-12-22,eco,2,not kept,not kept,25.1,0,8.8,not kept,0,ECO stage after routing; nothing failed on route-12 so the layout passed through unchanged; on a copy with 18 ps hold uncertainty 18 hold failures went to 0 with 9445 hold buffers and router DRC 0
ir-02,2026-12-22,signoff,2,n/a,n/a,n/a,n/a,n/a,n/a,n/a,sign-off IR on route-12: VDD 20.9 mV (2.98%) passes; VSS 21.1 mV (3.02%) fails at a channel row end 5.4 um from the nearest VSS strap
drc-01,2026-12-22,signoff,2,n/a,n/a,n/a,n/a,n/a,n/a,0,sign-off DRC on route-12: no rule outside the stock set fails (173 of 861 windows); M5.W.3 gone with the 80 nm cut pitch
route-13,2026-12-22,route,2,134196,24693,20.8,0,8.6,0,0,descriptor SRAM under the fed pairs west of centre; unfed M7 straps at the row ends beside SRAMs; M6 every 3.24 um; M7 29.1% of tracks
ir-03,2026-12-22,signoff,2,n/a,n/a,n/a,n/a,n/a,n/a,n/a,sign-off IR on route-13: VDD 16.0 mV (2.28%) and VSS 17.8 mV (2.54%) pass 3%
route-14,2026-12-22,route,2,133328,24757,18.7,0,7.1,0,0,HEAD layout: route-13 plus unfed M7 straps within 14 um of the clock root; M7 29.8% of tracks; ECO passes it through unchanged
signoff-04,2026-12-23,signoff,2,133311,24449,32.2,0,7.0,0,0,whole run on route-14 (198 min): SIGNOFF PASS with 28 checks; IR 2.28%/2.53%; DRC clean in 173 of 861 windows; timing audit passed
power-01,2026-12-23,signoff,2,n/a,n/a,n/a,n/a,n/a,n/a,n/a,sign-off power check alone on route-14: 146.2 mW at SS and 159.6 mW at FF (149.5 at TT in signoff-04); SRAMs 115.4 mW at each corner
release-01,2026-12-23,signoff,2,133311,24449,32.2,0,7.0,0,0,make release on a clean clone of cc3b765 (185 min of sign-off): SIGNOFF PASS with the release bars; route-14 rebuilt byte for byte; every figure equals signoff-04
eco1-01,2026-12-23,eco,2,not kept,not kept,-481.5,not kept,7.1,not kept,0,functional ECO trials on route-14: reuse of 1.0 gates missed setup (-481.5 to -129.3 ps); repair's legalization moved 6013 start cells; see eco1-01.rst
eco1-02,2026-12-23,eco,2,not kept,not kept,9.7,0,7.1,not kept,0,release 1.1 ECO at 72afab5: 288 copied cells; 958 new cells; 43 removed; 0 start cells moved; fill-step repair of 35 slews; goals cells_added and nets_rerouted missed
ci-01,2026-12-23,ci,2,not kept,not kept,n/a,n/a,n/a,n/a,0,CI of release 1.1 on a clean clone at b95e8f4: passed in 31 min 54 s; layout checks side by side; timed steps in ci-01.rst
eco1-03,2026-12-23,eco,2,not kept,not kept,12.6,0,7.1,not kept,0,functional ECO at 990e71c: hold repair only on a failing endpoint; 290 new cells; 472 nets; fill step finds nothing; goals met (cells_added 290; nets_rerouted 568)
ir-04,2026-12-23,ir,2,n/a,n/a,n/a,n/a,n/a,n/a,n/a,sign-off power and ir at SS and FF on route-14: FF 2.00% / 2.12% pass; SS 2.80% / 3.11% (VSS over 3% at bank 3); TT judged by signoff-04
ci-02,2026-12-23,ci,2,not kept,not kept,n/a,n/a,n/a,n/a,0,CI on a clean clone at 4286165: passed in 29 min 41 s beside a whole sign-off run (which ran out of memory); early sign-off off the critical path
signoff-05,2026-12-23,signoff,2,not kept,24468,31.3,0,7.0,0,0,whole sign-off of release 1.1 on eco1-03 with --record (100 min): SIGNOFF PASS with 29 checks; lock compared; hold +6.971 ps unchanged; a first start was stopped for lack of memory beside CI
drc-01,2026-12-23,drc,2,n/a,n/a,n/a,n/a,n/a,n/a,0,sign-off drc with seeds 2 3 4 on the eco1-03 layout: all pass with no rule outside the stock set; 402 of 861 windows judged over four draws
ci-03,2026-12-23,ci,2,not kept,not kept,n/a,n/a,n/a,n/a,0,CI on a clean clone at fdd3bfb on a free machine: passed in 30 min 12 s (ci-01 31 min 54 s); early sign-off beside the layout checks slowed them
release-02,2026-12-23,signoff,2,not kept,not kept,n/a,n/a,n/a,n/a,n/a,make release of 1.1 on a clean clone at 240b7f6: sign-off failed at once (no ECO design description; make signoff did not write it); fixed in 37674c7
release-03,2026-12-24,signoff,2,133558,24468,31.3,0,7.0,0,0,make release of 1.1 on a clean clone of 37674c7 (94 min of sign-off): SIGNOFF PASS tnm-eco1 with 30 checks; lock compared; record 30 of 30; names 37674c7 as release 1.1
ci-04,2026-12-24,ci,2,not kept,not kept,n/a,n/a,n/a,n/a,0,CI on a clean clone of 37674c7 (release 1.1) on a new machine: passed in 25 min 31 s (ci-03 30 min 12 s); same steps each 13-17% faster
drc-02,2026-12-24,drc,2,n/a,n/a,n/a,n/a,n/a,n/a,0,sign-off drc with seeds 5 to 10 on the release-03 layout: all pass with no rule outside the stock set; 503 of 861 windows judged over ten draws; bank row mostly unjudged
ci-05,2026-12-24,ci,2,not kept,not kept,n/a,n/a,n/a,n/a,0,CI on a clean clone of 5f97e08: passed in 24 min 47 s; layout reset check with the clock stopped fails on the tied-off preset copy; ECO layout equals release-03
ir-05,2026-12-24,ir,2,n/a,n/a,n/a,n/a,n/a,n/a,n/a,power and ir at SS TT FF on the 1.1 layout: VSS 3.11% at SS (bank 3) as in ir-04; drop budget at SS: M7 15.9 of 19.6 mV; trials of candidate metal at TT
eco2-01,2026-12-24,eco,2,133558,not kept,n/a,n/a,n/a,not kept,679,first grid ECO: new M6-M7 cut rows laid on the stacks' own cuts (349 cut shorts and 330 cut spacing on V6); cuts now placed by the stacks' cut shapes
eco2-02,2026-12-24,eco,2,133558,not kept,n/a,n/a,n/a,not kept,0,displaced nets routed in the full layout: router clean but sign-off frozen failed (397 pin access vias on M1 and V1 moved) and nets_rerouted 1239 against 572
eco2-03,2026-12-24,eco,2,133558,not kept,n/a,n/a,n/a,n/a,69,displaced nets routed in a scratch layout with the other nets held: only the 572 change; 5 pin accesses moved and 69 M5 end-of-line and corner violations against held nets
eco2-04,2026-12-24,eco,2,133558,not kept,n/a,n/a,n/a,n/a,3,routing passes with 60 nm access blockages: one net moved its access by 162 nm in every pass; not converged after 5 passes
eco2-05,2026-12-24,eco,2,133558,24468,31.8,0,7.0,n/a,0,grid ECO of release 1.2 in 4 passes: 572 nets routed again and no other; pin access and components unchanged; frozen 10 of 10; nets_rerouted 574 (572 and VDD VSS); slack pass
eco2-06,2026-12-24,eco,2,133558,not kept,n/a,n/a,n/a,n/a,2237,held wires drawn longer by the end-to-end rule in the scratch layout: 2590 violations after pass 1 and no convergence in 7 passes; dropped
rate-01,2026-12-24,bench,2,n/a,n/a,n/a,n/a,n/a,n/a,n/a,long-group rate bench on the 1.1 copy: 16 groups of 256 rows in one run at N = 0 ingested at 1.322 rows a cycle; batch 5240 cycles (0.78); fails on a missing and a swapped row
signoff-06,2026-12-24,signoff,2,133558,24468,31.8,0,7.0,0,0,whole sign-off of release 1.2 on eco2-05 with --record (120 min beside other runs): SIGNOFF PASS with 29 checks; IR judged at SS: VDD 2.63% VSS 2.43%; lock compared; nets_rerouted 574
ir-06,2026-12-24,ir,2,n/a,n/a,n/a,n/a,n/a,n/a,n/a,IR of the 1.2 layout: SS VDD 2.63% VSS 2.43% (signoff-06); TT 2.15% 1.98%; FF 1.80% 1.66%; budget at SS: M7 12.1 of 15.3 mV at bank 3
drc-03,2026-12-24,drc,2,n/a,n/a,n/a,n/a,n/a,n/a,0,sign-off drc with seeds 2 3 4 on the 1.2 layout: all pass with no rule outside the stock set; with signoff-06 402 of 861 windows judged; bank row 63 of 369
ci-06,2026-12-24,ci,2,not kept,not kept,n/a,n/a,n/a,n/a,0,CI of release 1.2 on a clean clone of 53a02f9: passed in 32 min 4 s; over the 30-minute aim by the grid ECO (about 300 s); ECO layout equals signoff-06
drc-04,2026-12-24,drc,2,n/a,n/a,n/a,n/a,n/a,n/a,0,sign-off drc with seeds 5 6 7 on the 1.2 layout: all pass with no rule outside the stock set; with signoff-06 and seeds 2 to 4 476 of 861 windows judged; bank row 86 of 369
release-04,2026-12-24,release,2,133558,24468,31.8,0,7.0,0,0,make release of 1.2 on a clean clone of d24ecb0 with the lock beside it: SIGNOFF PASS tnm-eco2 with 30 checks and the release bars (118 min; 160 min in all); IR at SS VDD 2.63% VSS 2.43%; TT 2.15/1.98% FF 1.80/1.66%; record held; names d24ecb0 as release 1.2
ci-07,2026-12-24,ci,2,not kept,not kept,n/a,n/a,n/a,n/a,0,CI of release 1.2 on a clean clone of 317718f with the 1.1 synthesis and edits overlapped with the 1.0 flow and a single 1.0 GDS merge: passed in 24 min 50 s with the machine to itself; ECO layout equals release-04
ci-08,2026-12-24,ci,2,not kept,not kept,n/a,n/a,n/a,n/a,n/a,CI of record on 18acf06: failed after 332 s with no space left on the disk (about 2 GB free); no check failed on its own merits; CI now checks the free space first
ci-09,2026-12-24,ci,2,not kept,not kept,n/a,n/a,n/a,n/a,0,CI on a clean clone of 4ae5247 with the free-space check: passed in 33 min 29 s with the machine to itself; over the 30-minute aim; ECO layout equals release-04
rt-01,2026-12-24,routing,2,n/a,n/a,n/a,n/a,n/a,n/a,0,sign-off routing check alone on the 1.2 layout with -j 12: 1000 s; twelve strips one after another at four threads each whatever -j gives
rt-02,2026-12-24,routing,2,n/a,n/a,n/a,n/a,n/a,n/a,0,sign-off routing check on the 1.2 DEF alone without the GDS: passed in 958 s
ci-10,2026-12-24,ci,2,not kept,not kept,n/a,n/a,n/a,n/a,0,CI on a clean clone of aabf892 with the seeded 1.1 proof and the routing check in its own run beside niced checks: passed in 26 min 24 s with the machine to itself; ECO layout equals release-04
drc-05,2026-12-24,drc,2,n/a,n/a,n/a,n/a,n/a,n/a,0,sign-off drc with seeds 8 9 10 11 on the 1.2 layout: all pass with no rule outside the stock set; with the seven earlier draws 512 of 861 windows judged; bank row 100 of 369
ci-11,2026-12-24,ci,2,not kept,not kept,n/a,n/a,n/a,n/a,0,CI on a clean clone of bdde6c6: passed in 27 min 3 s with the machine to itself; ECO layout equals release-04
route-15,2026-12-25,route,2,135560,24787,11.8,0,7.5,0,0,whole flow on the tree at 2bd0acb (1.1 function and the descriptor queue) with the 1.2 feed-row metal drawn with the grid; ECO stage passed it through; DEF md5 86e41fc5
rate-02,2026-12-25,bench,2,n/a,n/a,n/a,n/a,n/a,n/a,n/a,long-group rate bench on the descriptor queue's RTL: 1.322 rows a cycle and 2141 cycles to the last row as in rate-01; tlast 2 cycles later; both faulty runs fail
ci-12,2026-12-25,ci,2,135560,24787,11.8,0,7.5,0,0,CI on a clean clone of 533110d with the layout built from the tree: passed in 45 min 33 s beside two sign-off runs; layout equals route-15
signoff-07,2026-12-25,signoff,2,135560,24787,27.6,0,4.4,0,0,whole sign-off of route-15 with --record: 23 checks passed (IR at SS VDD 2.71% VSS 2.44%); stopped by the out-of-memory killer at 04:49 during the timing audit beside power and DRC runs; no verdict and no record
drc-06,2026-12-25,drc,2,n/a,n/a,n/a,n/a,n/a,n/a,0,sign-off drc with seed 2 on the route-15 layout: passed with no rule outside the stock set; with the default draw 287 of 861 windows judged (bank row 36 of 369)
ir-07,2026-12-25,ir,2,n/a,n/a,n/a,n/a,n/a,n/a,n/a,power and ir checks at TT on the route-15 layout: passed; 148.4 mW; VDD 2.35% VSS 1.98%; the FF run did not end in the session
signoff-08,2026-12-25,signoff,2,135560,24787,27.6,0,4.4,0,0,whole sign-off of route-15 again with --record at -j 12: the same 23 checks passed; the timing audit (clocks sdc constrained exceptions) had not ended when the session closed; no verdict and no record
clocks-01,2026-12-25,report,2,135560,n/a,n/a,n/a,n/a,n/a,n/a,clock tree of route-15 with signoff-09 parasitics: register mean 498.7/355.5/273.9 ps (SS/TT/FF); skew 40.9/35.6/41.1; SRAM lead 20.3 to 83.3; port registers within 12.8
drc-07,2026-12-25,signoff,2,135560,24787,n/a,n/a,n/a,n/a,0,DRC draw with seed 3 on route-15: passed; with the default draw and drc-06 363 of 861 windows judged (51 of the bank row 369)
signoff-09,2026-12-25,signoff,2,135577,24479,27.6,0,4.4,0,0,whole sign-off of route-15 with --record at -j 12: SIGNOFF PASS (28 passed) in 8915 s; timing audit about 2 h; power 145.5 mW at SS; clock slew 36.7 ps; port skew 13.3 ps; survivors 6 13 90 94
drc-08,2026-12-25,signoff,2,135560,24787,n/a,n/a,n/a,n/a,0,DRC draw with seed 4 on route-15: passed; with the default draw and drc-06 and drc-07 409 of 861 windows judged (60 of the bank row 369)
drc-09,2026-12-25,signoff,2,135560,24787,n/a,n/a,n/a,n/a,0,DRC draw with seed 5 on route-15: passed; with the default draw and drc-06 to drc-08 443 of 861 windows judged (70 of the bank row 369)
drc-10,2026-12-25,signoff,2,135560,24787,n/a,n/a,n/a,n/a,0,DRC draws with seeds 6 and 7 on route-15: both passed; with the default draw and drc-06 to drc-09 482 of 861 windows judged (86 of the bank row 369)
release-05,2026-12-25,release,2,135577,24479,27.6,0,4.4,0,0,make release on a clean clone of f7d5f59: SIGNOFF PASS tnm 29 passed with the release bars and 35 record items held; layout equals route-15 (DEF 86e41fc5 GDS d0913146); TT 148.4 mW VDD 2.35% VSS 1.98%; FF 158.0 mW VDD 2.12% VSS 1.66%; exit 0 after 14545 s
