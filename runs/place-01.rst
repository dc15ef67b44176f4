place-01: first placement, no timing repair
===========================================

We placed the first synthesis of the full RTL (ENGINES = 2, 103,353 cells) with timing-driven global
placement and the stock resizing step only. The stock flow repairs setup for the first time behind the
clock tree, so this run shows what placement alone gives at 0.714 ns with 5% OCV and 25 ps of setup
uncertainty.

Worst paths by unit pair at the slow corner, ideal clocks::

   u_partitioner -> u_partitioner          9 ends   TNS   -785.6   WNS -142.8
   u_write_scheduler -> g_bank[13]        16 ends   TNS   -611.5   WNS -112.0
   u_write_scheduler -> g_bank[15]        25 ends   TNS   -858.9   WNS -111.2
   u_write_scheduler -> u_write_scheduler 248 ends  TNS  -6168.8   WNS  -85.3
   g_engine[0] -> g_engine[0]             92 ends   TNS  -1419.2   WNS  -69.7
   g_engine[1] -> g_engine[1]            100 ends   TNS  -1583.6   WNS  -49.6

The partitioner path ends in an AO21x1 driving 16.8 fF at 214 ps of slew into the CRC stage register.
The write-port paths are the broadcast of one port register bit to the 16 bank input registers, which
stand up to 300 um away along the bank row. Both are sizing and buffering faults, not logic depth, so
the fix is a setup repair on placement parasitics in the placement stage (flow/tnm/place_repair.tcl,
after the stock resizing and before legalization).

========================  =========  =========
Figure                    Before     After
========================  =========  =========
WNS (ps)                  -142.8     +16.7
TNS (ps)                  -12,876    0
Failing endpoints         822        0
========================  =========  =========

The "after" column is place-03, the same netlist with the repair hook. Hold is not judged at this stage.
