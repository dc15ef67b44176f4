ir-01: sign-off IR drop on the paired M7 grid
=============================================

Sign-off's IR check ran on a CI build of the route-07 configuration (the grid is that of route-04 to
route-08), with the bench's workload at the typical corner: 100.1 mW in all, of which 66.4 mW in the
SRAMs. Feed points are the plan's, every fifth M7 pair of each net every 40 um.

::

   VDD: worst 47.5 mV (6.78%), average 6.4 mV
   VSS: worst 39.8 mV (5.68%), average 6.5 mV
   VDD over all pins: median 5.0 mV, 90% 11.8 mV, 99% 19.0 mV (2.7%)
   worst pins: sram_clock_buffer_15 (264.8, 167.1), sram_clock_buffer_6 (352.0, 182.2),
               sram_clock_buffer_12 (221.3, 164.7), clock buffers and bank input registers beside them

The mesh holds 99% of the pins under 3%. The misses are local, in the bank channels: a channel row is
8 um long and meets each net's M7 pair once, so a cell at the far end of it hangs on up to 7 um of
0.018 um M1 rail (about 70 ohm/um). The SRAM clock buffers, the tree's leaf buffers and the bank input
registers all sit there, and the SRAM clock buffers draw most.

Left for the next round, in order of reach:

* Put the SRAM clock buffers below the bank row, where the engine band's M6 straps are dense, and
  route their outputs up the channel.
* Match the M7 pitch to the bank pair pitch (43.52 um is five periods of 8.704 um, 136 tracks), so
  that every channel has its VDD pair at one third and its VSS pair at two thirds of its width. The
  feed points would then stand 43.5 um apart instead of 40 um, which the plan would have to accept.
* M2 rails beside the M1 rails, as the kit's own grid has, cut the rail resistance to about 40%.

None of these was tried in this session.
