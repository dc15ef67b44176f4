route-01: first routed layout
=============================

The layout of cts-03 was routed on M2 to M7 and streamed to GDS. The whole flow from floorplan to GDS
took 5.6 minutes on 8 threads.

::

   global route: M2 21.9%  M3 27.7%  M4 32.5%  M5 18.9%  M6 34.8%  M7 19.7%, total 25.5%
   175 gcell edges over the derated capacity, all with free tracks
   detailed route: 11541, 2422, 721, 217, 148, 0 violations by iteration
   antennas: 0
   slow corner, extracted: worst slack 7.05 ps, TNS 0
   fast corner, extracted: worst hold slack 3.06 ps
   utilization 60.3%, SLVT share 14.0%, no signal wire on M1 or above M7

The early sign-off run on the placed DEF passes lock, placement (taps), exceptions, sdc and
constrained. The slowest paths are the engine's loser-tree node registers and the partitioner's CRC
stage. The tightest hold paths are the staging store's row registers.

Not yet judged: sign-off's own slack, clock and electrical checks, the power grid and IR drop, DRC and
LVS.
