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

proc over_banks { y w_half macros macro_keepout } {
  foreach macro $macros {
    lassign $macro x0 y0 x1 y1 bank
    if { $bank && $y + $w_half >= $y0 - $macro_keepout && $y - $w_half <= $y1 + $macro_keepout } {
      return 1
    }
  }
  return 0
}

# MACRO EXTENTS
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
      [expr {[[$inst getMaster] getName] == $bank_master}]]
  }
}

# STRAP POSITIONS
# The M1-M7 via stacks pass M6, so a strap must clear the stacks of the other net. On the rows it
# lies on a rail of its own net, 27 nm off at most, where a 0.288 um strap clears the stacks of the
# rails beside it by the wide-metal spacing. Over an SRAM it lies within 120 nm of a supply bar of its
# own net, which keeps it clear of the other net's bar stacks. A strap that misses the bars of the
# descriptor SRAM stops short of it, and one that misses those of the banks is not drawn. VSS and VDD
# alternate, each net at about the M6 pitch.
set straps {}
set want VSS
set last -1e9
set gap [expr {$m6_pitch / 2.0 - 0.3}]
for {set y [on_track [expr {$core_y0 + 1.0}] $m6_origin $m6_step]} {$y + $half < $core_y1 - 1.0} \
    {set y [expr {$y + $m6_step}]} {
  if { $y - $last < $gap } {
    continue
  }
  set row [expr {round(($y - $core_y0) / $row_height)}]
  if { ($row % 2 == 0 ? "VSS" : "VDD") != $want } {
    continue
  }
  set rail_off [expr {abs($core_y0 + $row * $row_height - $y)}]
  set bar_offset [expr {$want == "VSS" ? 0.048 : 0.432}]
  # The widest strap that clears the other net's stacks here: the wide one within 27 nm of its own
  # rail, the narrow one within 67 nm. Over a bank either keeps within 120 nm of its own bar, so that
  # it meets that bar's via stacks and clears the other net's.
  set width [expr {$rail_off <= 0.027 ? $m6_width : ($rail_off <= $m6_narrow_rail ? $m6_narrow_width : 0)}]
  if { $width == 0 } {
    continue
  }
  set w_half [expr {$width / 2.0}]
  set cuts {}
  set misses_bank 0
  foreach macro $macros {
    lassign $macro x0 y0 x1 y1 bank
    if { $y + $w_half < $y0 - $macro_keepout || $y - $w_half > $y1 + $macro_keepout } {
      continue
    }
    if { $y < $y0 + 0.5 || $y > $y1 - 0.5 || [off_grid $y [expr {$y0 + $bar_offset}] 0.768] > 0.12 } {
      set misses_bank [expr {$misses_bank || $bank}]
      lappend cuts [list [expr {$x0 - $macro_keepout}] [expr {$x1 + $macro_keepout}]]
    }
  }
  if { $misses_bank } {
    continue
  }
  # Away from the banks only the wide strap is drawn.
  if { $width != $m6_width && [llength $cuts] == 0 && ![over_banks $y $w_half $macros $macro_keepout] } {
    continue
  }
  lappend straps $want $y $cuts $width
  set last $y
  set want [expr {$want == "VSS" ? "VDD" : "VSS"}]
}

# DRAW
set pieces_drawn 0
foreach {net_name y cuts width} $straps {
  set half [expr {$width / 2.0}]
  set wire [lindex [[$block findNet $net_name] getSWires] 0]
  set pieces [list [list $core_x0 $core_x1]]
  foreach cut $cuts {
    lassign $cut kx0 kx1
    set kept {}
    foreach piece $pieces {
      lassign $piece px0 px1
      if { $kx0 > $px0 } { lappend kept [list $px0 [expr {min($px1, $kx0)}]] }
      if { $kx1 < $px1 } { lappend kept [list [expr {max($px0, $kx1)}] $px1] }
    }
    set pieces $kept
  }
  foreach piece $pieces {
    lassign $piece px0 px1
    odb::dbSBox_create $wire $m6 [expr {round($px0 * $dbu)}] [expr {round(($y - $half) * $dbu)}] \
      [expr {round($px1 * $dbu)}] [expr {round(($y + $half) * $dbu)}] STRIPE
    incr pieces_drawn
  }
}
puts "M6 straps: [expr {[llength $straps] / 4}] straps in $pieces_drawn pieces"

# FEED POINTS
# Every fifth M7 pair of each net is fed, every 40 um along it, standing for the chip above. A feed
# point covers both straps of its pair, and the fed pairs are centred on the die. Straps stop at the
# keep-outs of the banks, so a point that falls in such a gap moves to the nearest end of its strap.
# The narrower straps at the row ends are not fed.
proc on_strap { boxes x y } {
  set best {}
  foreach box $boxes {
    lassign $box bx by0 by1
    if { $bx != $x } {
      continue
    }
    set clamped [expr {min(max($y, $by0), $by1)}]
    if { $best == {} || abs($clamped - $y) < abs($best - $y) } {
      set best $clamped
    }
  }
  return $best
}

set feed_file [file join $::env(RESULTS_DIR) feed_points.toml]
set stream [open $feed_file w]
puts $stream "\[power\]"
foreach net_name {VDD VSS} {
  set boxes {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] != "M7" || [$box getDX] != round($m7_width * $dbu) } {
        continue
      }
      lappend boxes [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
  set pairs {}
  foreach x [lsort -integer -unique [lmap box $boxes { lindex $box 0 }]] {
    if { [llength $pairs] > 0 && $x - [lindex $pairs end end] < round($m7_pitch / 4.0 * $dbu) } {
      lset pairs end [concat [lindex $pairs end] $x]
    } else {
      lappend pairs [list $x]
    }
  }
  set points {}
  set first_fed [expr {(([llength $pairs] - 1) % $feed_every) / 2}]
  for {set index $first_fed} {$index < [llength $pairs]} {incr index $feed_every} {
    for {set y [expr {$core_y0 + $feed_pitch_y / 2.0}]} {$y < $core_y1} {set y [expr {$y + $feed_pitch_y}]} {
      foreach x [lindex $pairs $index] {
        set y_on [on_strap $boxes $x [expr {round($y * $dbu)}]]
        lappend points [format {["M7", %.3f, %.3f]} [expr {$x / double($dbu)}] [expr {$y_on / double($dbu)}]]
      }
    }
  }
  puts $stream "sources.$net_name = \[[join [lsort -unique $points] {, }]\]"
}
close $stream
puts "Feed points written to $feed_file"

# FEED ROW METAL
# M6 straps through the feed rows and more M6-M7 cuts at the strap crossings keep the static drop at SS
# within 3%. The script's procedures share its figures at global level, so it is sourced there.
set ::feed_file $::env(TNM_FEED_POINTS)
uplevel #0 [list source [file join $::env(TNM_FLOW_DIR) pdn_feed_metal.tcl]]
