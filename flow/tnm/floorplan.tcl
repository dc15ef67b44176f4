source [file join [file dirname [info script]] setup.tcl]

# OUTLINE
# The core is 2:1 and its height leaves the bank row top flush with the core on the macro grid.
set core_height [expr {84.0 + 45 * $macro_grid_y}]
set core_width [expr {floor(2.0 * $core_height / $site_width + 1e-6) * $site_width}]

set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y $core_right $core_top]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_right + $margin_x}] [expr {$core_top + $margin_y}]]
puts "Outline: core $core_width x $core_height um, die $::env(DIE_AREA)"
