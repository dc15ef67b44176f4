place-02: inclusive regions for the engines and the store
==========================================================

The placement of place-01 does not follow the plan's floorplan. The staging store sat under banks 0
to 4, and it pushed engine 0 east (its registers centred at x = 197 um, under banks 5 to 10) and engine
1 to the east edge. We tried placement guidance: one inclusive region for the write scheduler's
registers at the south centre (160 x 60 um) and one per engine under the banks it owns.

Only registers carry their unit's name in the flat netlist, so the regions could hold registers only and
the gates had to follow them. The result was far worse than without guidance::

   worst slack max -349.50
   u_write_scheduler.u_store.second_bank_q[3]/QN -> u_write_scheduler.port_b_data_q[127]/D   -349.5
   g_engine[0] -> g_engine[0]   463 ends   TNS -21314.9   WNS -207.6
   g_engine[1] -> g_engine[1]   344 ends   TNS -14057.6   WNS -165.6

The store's head-select logic and the engines' tree logic were pulled apart from their registers. We
dropped the regions. Without them the setup repair of place-03 meets timing with 16.7 ps to spare, so
the placement does not need guidance for timing, and the engines stay where the placer puts them. The
bank read buses then cross up to half the bank row, which the global route carries at 21.6% of the
tracks. If a later stage needs the engines under their banks, gate names by unit from synthesis would
let a region hold whole units.
