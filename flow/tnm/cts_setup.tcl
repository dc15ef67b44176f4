source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK ROOT
# The clock mux is the root of the tree. It moves to the die centre, and the clock comes up to it
# from the pin at the south centre; the tree's detailed placement makes its place legal.
set die [$block getDieArea]
set mux [$block findInst u_clock_mux.u_mux]
set site [expr {round($site_width * $dbu)}]
set row [expr {round($row_height * $dbu)}]
set core [$block getCoreArea]
set x [expr {[$core xMin] + (([$die xMin] + [$die xMax]) / 2 - [$core xMin]) / $site * $site}]
set y [expr {[$core yMin] + (([$die yMin] + [$die yMax]) / 2 - [$core yMin]) / $row * $row}]
$mux setLocation $x $y
$mux setPlacementStatus PLACED

# The mux must stay one cell. Copies of it, which the tree builder may make of gates in the clock
# network, each get scan_clk through a wire of their own that the tree does not balance, and shift
# hold then fails by up to 105 ps.
set_dont_touch [get_cells u_clock_mux.u_mux]

# CLOCK WIRES
set_wire_rc -clock -layer M5

# SRAM CLOCKS
# The SRAMs need 50 ps of hold at every input. Their clock pins come off the tree while it is built
# and go back on after it, ahead of their own input registers (cts.tcl).
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set pin [$inst findITerm clk]
    lappend ::sram_clocks [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "Clock root at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]), [llength $::sram_clocks] SRAM clocks held back"
