route-15: the layout of release 1.3, built from the tree
========================================================

route-15 is the whole flow, from synthesis to GDS, on the sources of commit 2bd0acb: the release 1.1
function (N = 0 keeps every row) and the write scheduler's descriptor queue. The grid draws the
feed-row M6 straps and extra M6-M7 cuts of release 1.2 with the stock straps
(``flow/tnm/pdn_feed_metal.tcl``, sourced at the end of ``pdn_straps.tcl``), so the router sees them
from the start and no metal ECO follows. Floorplan, constraints and flow settings are those of
route-14, the release 1.0 layout.

The grid step drew the same metal as the release 1.2 grid ECO::

   Feed row metal: 6 M6 strap pieces and 23697 rows of M6-M7 cuts added
   [WARNING FLW-0081] no M6 strap of VDD fits the feed row at 62.403 um
   [WARNING FLW-0081] no M6 strap of VDD fits the feed row at 102.403 um

The two warnings are the VDD feed rows that release 1.2 also left without a strap. The ECO stage
after routing found nothing to repair and passed the database through unchanged::

   Worst slack (ps)                Before    After
   setup slow                        11.8     11.8
   hold slow                         15.8     15.8
   setup fast                       175.7    175.7
   hold fast                          7.5      7.5
   Nothing to repair: the routed database passed through unchanged.

The table compares it with the layout of release 1.2 (release-04), the 1.0 layout after both ECOs.

=============================  ===========  ==========
Figure                         release-04   route-15
=============================  ===========  ==========
Synthesized cells              103,027      103,853
Synthesized registers          39,280       39,150
Placed cells (floorplan)       133,541      135,560
SLVT share of placed cells     20.3%        23.5%
Grid share of M6 tracks        24.0%        24.0%
Grid share of M7 tracks        29.8%        29.8%
Router violations              0            0
=============================  ===========  ==========

The flow's own routed slack is +11.8 ps setup and +7.5 ps hold, against +18.7 and +7.1 ps for
route-14, the 1.0 layout on which both ECOs were made; sign-off's figures are in the whole run.

Global routing ended with 812 tracks over the adjusted capacity on 782 edges, none short of
tracks, and detailed routing ended with no violation after seven iterations. The flow took about
ten minutes on eight threads, the clock tree step five of them.

The project's checks passed on it: floorplan (pins, banks, scan chains of 2,446 to 2,447 flops,
starting utilization 56.1%), grid share (M7 31.1% over the core box, as before), GDS layers, the
two-step proof, the reset check on the layout with both broken copies failing, the scan shift of
all 16 chains and the views with their read-back. ``scripts/check_flow.py`` passed on the final
report, and failed on a copy with hold at -1.5 ps and on one without the setup figure.
