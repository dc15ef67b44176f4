# PLACEMENT GRID
set site_width 0.054
set row_height 0.27

# Core corner on the row, site and M4 track grids, so macros flush with the core stay on all three.
set margin_x 4.32
set margin_y 2.16
set macro_grid_y 2.16

# BANKS
set bank_master fakeram_256x128
set descriptor_master fakeram7_256x32
set bank_channel 10.0              ;# between the pin edges of a facing pair
set macro_keepout 1.0              ;# rows cut round every macro

# POWER GRID
set m7_width 0.416
set m7_pitch 8.0                   ;# per net, 125 tracks
set m7_twin_tracks 9               ;# the two straps of a net, centre to centre
set m7_net_tracks 62               ;# VSS pair east of the VDD pair
set m6_width 0.288
set m6_pitch 4.32                  ;# per net, about 16 rows
set m6_narrow_width 0.208          ;# over the bank row, where the wide strap rarely fits
set m6_narrow_rail 0.067            ;# largest rail offset of the narrow strap
set feed_every 5                   ;# fed M7 pairs of each net
set feed_pitch_y 40.0

