place-04: placement of the first synthesis
==========================================

The first synthesis of the frozen RTL has 104,520 cells and 18,323 um2 of cells (39,279 registers),
with 22,823 um2 of SRAM macros. We size the outline from it.

Outline
-------

* The scan swap adds 0.0729 um2 to each of 39,277 flops, so the cells take 21,186 um2 at the floorplan,
  and the taps 308 um2. With the macros that is 44,317 um2.
* At 57% the core would be 77,750 um2, or 197.2 um high at 2:1.
* The core height is 84 um (the bank row) plus a multiple of 2.16 um, so that the row stands flush
  with the core top on the row, site and M4 track grids. Of those heights only every fourth one also
  puts the SRAM supply bars on M6 tracks, which the M6 straps over the bank row need. The nearest at or
  under 57% is 198.48 um.
* The core is 396.954 x 198.48 um (78,787 um2) and the die 405.594 x 202.8 um (82,254 um2), both 2:1.
  The starting utilization is 56.2%, and 57.5% after placement and repair.

The bank row is 347.7 um wide, with 24.6 um of rows at each end. The 561 pins stand at a pitch of
0.707 um, and clk lies 12.7 um west of the south centre because the order puts 262 pins west of it.

Results
-------

::

   worst slack max 17.69        tns max 0.00        (slow corner, ideal clocks)
   M6: grid metal 4.7% of the tracks, tracks taken 7.3%
   M7: grid metal 12.5% of the tracks, tracks taken 16.2%
   global route: 21.6% of the tracks, 124 gcell edges over the derated capacity, all with free tracks
   tightest area (266.8, 191.5) in the channel of banks 10 and 11, 98% of what detailed routing can fill

The worst path runs from the ingest read select through the partitioner CRC (17.7 ps). The floorplan
check passes: outline, utilization, bank orientation and row, keep-outs, pin side, order and layers,
16 chains of 2,454 to 2,455 flops from scan_in to scan_out, the two synchronizer flops outside the
chains, routing layers M2 to M7 and an SLVT share of 13.0%. Its copy with the mirrored banks turned
back fails, as it must.

Not checked at this stage: hold, clock skew, IR drop and the router's DRC.
