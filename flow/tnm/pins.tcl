set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# PIN ORDER
# West to east along the south edge, as the neighbour lays out its pins.
set order {}
for {set bit 0} {$bit < 256} {incr bit} {
  lappend order "ingest_tdata\[$bit\]"
}
lappend order "ingest_tkeep\[0\]" "ingest_tkeep\[1\]" ingest_tuser ingest_tlast ingest_tvalid ingest_tready
lappend order clk scan_clk rst_n scan_mode scan_en
for {set chain 0} {$chain < 16} {incr chain} {
  lappend order "scan_in\[$chain\]"
}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend order "scan_out\[$chain\]"
}
lappend order result_tready result_tvalid result_tlast result_tuser "result_tkeep\[1\]" "result_tkeep\[0\]"
for {set bit 255} {$bit >= 0} {incr bit -1} {
  lappend order "result_tdata\[$bit\]"
}

set ports [llength [$block getBTerms]]
if { [llength $order] != $ports } {
  utl::error FLW 2 "pin order lists [llength $order] pins, the design has $ports"
}

# PLACEMENT
# Pins alternate between M3 and M5, centred on the die and spread over the core width.
proc track_x { block tech layer_name x_um dbu } {
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  lassign [$grid getGridPatternX 0] origin count step
  set index [expr {round(($x_um * $dbu - $origin) / double($step))}]
  return [expr {($origin + $index * $step) / double($dbu)}]
}

set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set pitch [expr {floor(([$core dx] / double($dbu)) / [llength $order] * 1000) / 1000.0}]
set middle [expr {([llength $order] - 1) / 2.0}]

set index 0
foreach name $order {
  if { [$block findBTerm $name] == "NULL" } {
    utl::error FLW 3 "no port $name"
  }
  set layer [expr {$index % 2 == 0 ? "M3" : "M5"}]
  set x [track_x $block $tech $layer [expr {$centre + ($index - $middle) * $pitch}] $dbu]
  place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
  incr index
}
puts "Placed [llength $order] pins on the south edge at $pitch um"
