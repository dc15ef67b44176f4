source [file join [file dirname [info script]] setup.tcl]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M7 straps reach the M1 rails through via stacks. The M6 straps are added after the grid is built
# (pdn_straps.tcl), because the grid builder keeps these stacks away from any M6 strap of its own.
set m7_spacing [expr {$m7_pair_tracks * 0.064 - $m7_width}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset 2.0 -starts_with POWER -snap_to_grid

# Stock V6 cuts stand 34 nm apart where the rules ask for 45, so every stack gets a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M7} -cut_pitch 0.078

# MACRO GRIDS
# The SRAM supply pins are M4 bars across the macro, reached from the M7 straps above.
define_pdn_grid -name sram -macro -cells [list $bank_master $descriptor_master] -voltage_domains CORE \
  -halo [list $macro_keepout $macro_keepout $macro_keepout $macro_keepout]
add_pdn_connect -grid sram -layers {M4 M7} -cut_pitch 0.078
