source [file join [file dirname [info script]] setup.tcl]

# OUTLINE
# The core is 2:1, sized for 57% starting utilization from the first synthesis. Its height leaves
# the bank row flush with the core top on the macro grid, with the SRAM supply bars on M6 tracks.
set core_height [expr {84.0 + 53 * $macro_grid_y}]
set core_width [expr {floor(2.0 * $core_height / $site_width + 1e-6) * $site_width}]

set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y $core_right $core_top]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_right + $margin_x}] [expr {$core_top + $margin_y}]]
puts [format "Outline: core %.3f x %.3f um, die %s" $core_width $core_height $::env(DIE_AREA)]
