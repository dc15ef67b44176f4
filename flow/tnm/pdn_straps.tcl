source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set m6 [$tech findLayer M6]
set half [expr {$m6_width / 2.0}]

lassign [[$block findTrackGrid $m6] getGridPatternY 0] origin count step
set m6_origin [expr {$origin / double($dbu)}]
set m6_step [expr {$step / double($dbu)}]

proc on_track { y origin step } {
  return [expr {$origin + round(($y - $origin) / $step) * $step}]
}

proc off_grid { y origin step } {
  set steps [expr {($y - $origin) / $step}]
  return [expr {abs($steps - round($steps)) * $step}]
}

# MACRO EXTENTS
set bank_bottom $core_y1
set keepouts {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set y0 [expr {[$box yMin] / double($dbu)}]
  if { [[$inst getMaster] getName] == $bank_master } {
    set bank_bottom [expr {min($bank_bottom, $y0)}]
  } else {
    lappend keepouts [list [expr {[$box xMin] / double($dbu) - $macro_keepout}] [expr {$y0 - $macro_keepout}] \
      [expr {[$box xMax] / double($dbu) + $macro_keepout}] [expr {[$box yMax] / double($dbu) + $macro_keepout}]]
  }
}

# ENGINE BAND STRAPS
# Rails alternate VSS, VDD from the core bottom. A VSS strap sits on a VSS rail that lies on an M6
# track, and its VDD partner 15 rows higher, 18 nm off its rail at most. A strap of 0.288 um then
# clears the via stacks of the rails beside it by more than the wide-metal spacing.
set straps {}
set band_top [expr {$bank_bottom - $macro_keepout - 0.5}]
set first -1
for {set row 8} {$row < 72} {incr row 2} {
  if { [off_grid [expr {$core_y0 + $row * $row_height}] $m6_origin $m6_step] < 0.001 } {
    set first $row
    break
  }
}
if { $first < 0 } {
  utl::error FLW 20 "no VSS rail on an M6 track"
}
for {set row $first} {1} {incr row 32} {
  set vss_y [expr {$core_y0 + $row * $row_height}]
  set vdd_y [on_track [expr {$vss_y + $m6_pair_rows * $row_height}] $m6_origin $m6_step]
  if { $vss_y + $half > $band_top } {
    break
  }
  lappend straps VSS $vss_y
  if { $vdd_y + $half <= $band_top } {
    lappend straps VDD $vdd_y
  }
}
set engine_straps [expr {[llength $straps] / 2}]

# BANK ROW STRAPS
# Over the banks a strap must lie on a supply bar of its own net, so that it clears the other net's
# bar stacks, and in the channels on a rail of its own net. Tracks that meet both are taken.
set bar_pitch 0.768
set bank_y $bank_bottom
for {set y [on_track [expr {$bank_bottom + 0.5}] $m6_origin $m6_step]} {$y + $half < $core_y1 - 0.5} {set y [expr {$y + $m6_step}]} {
  set rail_row [expr {round(($y - $core_y0) / $row_height)}]
  if { abs($core_y0 + $rail_row * $row_height - $y) > 0.01 } {
    continue
  }
  set net [expr {$rail_row % 2 == 0 ? "VSS" : "VDD"}]
  set bar_offset [expr {$net == "VSS" ? 0.048 : 0.432}]
  if { [off_grid $y [expr {$bank_y + $bar_offset}] $bar_pitch] > 0.01 } {
    continue
  }
  lappend straps $net $y
}
set bank_straps [expr {[llength $straps] / 2 - $engine_straps}]

# DRAW
proc add_strap { block net layer x0 x1 y half dbu } {
  set wire [lindex [$net getSWires] 0]
  odb::dbSBox_create $wire $layer [expr {round($x0 * $dbu)}] [expr {round(($y - $half) * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round(($y + $half) * $dbu)}] STRIPE
}

foreach {net_name y} $straps {
  set net [$block findNet $net_name]
  set pieces [list [list $core_x0 $core_x1]]
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if { $y + $half < $ky0 || $y - $half > $ky1 } {
      continue
    }
    set cut {}
    foreach piece $pieces {
      lassign $piece px0 px1
      if { $kx0 > $px0 } { lappend cut [list $px0 [expr {min($px1, $kx0)}]] }
      if { $kx1 < $px1 } { lappend cut [list [expr {max($px0, $kx1)}] $px1] }
    }
    set pieces $cut
  }
  foreach piece $pieces {
    add_strap $block $net $m6 {*}$piece $y $half $dbu
  }
}
puts "M6 straps: $engine_straps in the engine band, $bank_straps over the bank row"

# FEED POINTS
# Every fifth M7 strap of each net is fed, every 40 um along it, standing for the chip above.
set feed_file [file join $::env(RESULTS_DIR) feed_points.toml]
set stream [open $feed_file w]
puts $stream "\[power\]"
foreach net_name {VDD VSS} {
  set xs {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] != "M7" } {
        continue
      }
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set xs [lsort -integer -unique $xs]
  set points {}
  for {set index 0} {$index < [llength $xs]} {incr index $feed_every} {
    set x [expr {[lindex $xs $index] / double($dbu)}]
    for {set y [expr {$core_y0 + $feed_pitch_y / 2.0}]} {$y < $core_y1} {set y [expr {$y + $feed_pitch_y}]} {
      lappend points [format {["M7", %.3f, %.3f]} $x $y]
    }
  }
  puts $stream "sources.$net_name = \[[join $points {, }]\]"
}
close $stream
puts "Feed points written to $feed_file"
