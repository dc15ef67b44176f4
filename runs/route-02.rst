route-02 to route-04: grid strength against routing, and the bank gap
=====================================================================

An IR estimate on the routed layout of route-01 dropped 20 to 35 mV in most of the die (3 to 6% of
0.63 V), against a limit of 3%. The estimate uses the flow's own analysis with the plan's feed points
(every fifth M7 strap of each net, every 40 um), 3.0 mW on each bank, 1.0 mW on the descriptor SRAM and
an activity of 0.2 elsewhere, 211 mW in all at the slow corner. That activity is our guess; sign-off
takes the workload's.

The drop grows from 8 mV beside a feed point to about 20 mV 12 um away, so the mesh between feed points
sets it, not the vias. We strengthened both layers within the 30% share:

* M7: each net gets a pair of 0.416 um straps, 0.576 um apart, every 8 um. The width table stops a
  single strap at 0.544 um, and the pair carries half as much metal again in 27% of the tracks.
* M6: straps per net every 3.24 um instead of 4.32 um (route-02 and route-03).

=========  ==============  =========  ==========  ============  ===========
Run        Grid            M6 taken   M7 taken    WNS (ps)      IR typical
=========  ==============  =========  ==========  ============  ===========
route-01   0.544, M6 4.32  12.7%      16.2%       +7.1          20-35 mV
route-02   pairs, M6 3.24  23.4%      26.5%       -7.9          15-25 mV
route-03   as route-02     23.4%      26.5%       -48.0         not run
route-04   pairs, M6 4.32  12.7%      26.8%       +11.5         20-30 mV
=========  ==============  =========  ==========  ============  ===========

route-03 differs from route-02 by the changes below, and by a run of the router. Its global route had
M6 at 34.4% with 797 gcell edges over the derated capacity, and 204 ends failed, mostly the write port
registers and the engines' leaf clock gates. M6 is the busiest signal layer, so we gave its tracks back
and kept the M7 pairs, where signals use 23%.

route-02 left 7 router markers, one in each back-to-back gap of the bank row, and check_drc found
3,073 more in every run so far: the banks' M4 supply bars stop 48 nm short of their edge, and with the
banks 20 nm apart they came 68 nm from the next bank's M4 obstruction, where 72 nm is needed. Banks
of a back-to-back pair now stand 74 nm apart (one site more), and check_drc finds no marker.

Other changes in route-03 and route-04: a buffer on every scan port, as sign-off asks of each port
that switches, and a repair of the scan_en tree after the clock gates are copied, with the case
analysis on scan_en lifted for that one repair (76 clock gate SE pins were over the 320 ps slew
limit in sign-off).

Open: the IR drop at the sign-off workload, and hot spots of up to 52 mV in the bank channels, where
the SRAM clock buffers and the bank input registers sit between two M7 pairs.
