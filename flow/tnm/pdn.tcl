source [file join [file dirname [info script]] setup.tcl]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M7 straps reach the rails through via stacks. The M6 straps are added after the grid is built
# (pdn_straps.tcl), because the grid builder keeps these stacks away from any M6 strap of its own.
# Each net has a pair of 0.416 um straps every 8 um: the widest strap allowed is 0.544 um, and the
# pair carries half as much again within the same share of tracks.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
# M2 rails double the M1 rails, as in the kit's own grid. A bank channel row meets each net's M7 pair
# only once, and on M1 alone its far end dropped 47 mV in sign-off.
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach net {VDD VSS} first {0 1} {
  foreach twin {0 1} {
    set offset [expr {2.0 + ($first * $m7_net_tracks + $twin * $m7_twin_tracks) * 0.064}]
    add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $offset -nets $net \
      -snap_to_grid
  }
}

add_pdn_connect -grid core -layers {M1 M2}
# Stock V6 cuts stand 34 nm apart where the rules ask for 45, so every stack gets a wider cut pitch.
# At 78 nm a five-cut stack drew 336 nm M5 pads, seven times M5's 48 nm, which the M5 width rule
# forbids (29,385 markers in signoff-03); at 80 nm the pads are 344, 264 and 104 nm.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.080

# MACRO GRIDS
# The SRAM supply pins are M4 bars across the macro, reached from the M7 straps above.
define_pdn_grid -name sram -macro -cells [list $bank_master $descriptor_master] -voltage_domains CORE \
  -halo [list $macro_keepout $macro_keepout $macro_keepout $macro_keepout]
add_pdn_connect -grid sram -layers {M4 M7} -cut_pitch 0.080
