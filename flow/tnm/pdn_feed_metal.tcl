source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set v6 [$tech findLayer V6]

proc microns { value } {
  return [expr {round($value * $::dbu)}]
}

# FEED POINTS
# Sign-off's sources, which stand for the chip above, so they stay where they are.
set stream [open $::feed_file]
set text [read $stream]
close $stream
set feed_rows [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  if { ![regexp "sources.$net_name = \\\[(\[^\n\]*)\\\]" $text - points] } {
    utl::error FLW 80 "no feed points of $net_name in $::feed_file"
  }
  foreach {- x y} [regexp -all -inline {\["M7", ([0-9.]+), ([0-9.]+)\]} $points] {
    dict set feed_rows $net_name [microns $y] 1
  }
}

# GRID AS BUILT
# Straps by net: M7 as {x half y0 y1}, full-length M6 as {y half x0 x1}, and the M6-M7 cuts.
set m7_straps [dict create VDD {} VSS {}]
set m6_straps [dict create VDD {} VSS {}]
set v6_cuts [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if { [$box isVia] } {
        set via [$box getBlockVia]
        if { $via == "NULL" } {
          set via [$box getTechVia]
        }
        if { [[$via getTopLayer] getName] == "M7" } {
          lassign [$box getViaXY] x y
          foreach cut_box [$via getBoxes] {
            if { [[$cut_box getTechLayer] getName] == "V6" } {
              dict lappend v6_cuts $net_name [list [expr {$x + [$cut_box xMin]}] [expr {$y + [$cut_box yMin]}] \
                [expr {$x + [$cut_box xMax]}] [expr {$y + [$cut_box yMax]}]]
            }
          }
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if { [$box getWireShapeType] != "STRIPE" } {
        continue
      }
      if { $layer == "M7" && [$box getDY] > [$box getDX] } {
        dict lappend m7_straps $net_name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box getDX] / 2}] \
          [$box yMin] [$box yMax]]
      } elseif { $layer == "M6" && [$box getDX] > [microns 20.0] } {
        dict lappend m6_straps $net_name [list [expr {([$box yMin] + [$box yMax]) / 2}] [expr {[$box getDY] / 2}] \
          [$box xMin] [$box xMax]]
      }
    }
  }
}

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {[[$inst getMaster] getName] == $bank_master}]]
  }
}

# STRAP POSITION
# A new M6 strap follows the rules of the grid's own: on a rail of its net in the rows (27 nm off at
# most for the wide strap, 67 nm for the narrow one), within 120 nm of a supply bar of its net over
# a bank, and the wide-metal spacing from the other net's straps. It gives up the descriptor SRAM
# where it misses that macro's bars. Each returns a width, or 0 where the strap can't lie.
set m6_origin [lindex [[$block findTrackGrid $m6] getGridPatternY 0] 0]
set m6_step [lindex [[$block findTrackGrid $m6] getGridPatternY 0] 2]
set row_dbu [microns $row_height]
set bar_pitch [microns 0.768]
set bar_reach [microns 0.12]
set wide_spacing [microns 0.072]

proc bar_offset { net_name } {
  return [microns [expr {$net_name == "VSS" ? 0.048 : 0.432}]]
}

proc misses_bars { y net_name macro } {
  lassign $macro x0 y0 x1 y1
  set steps [expr {double($y - $y0 - [bar_offset $net_name]) / $::bar_pitch}]
  return [expr {$y < $y0 + [microns 0.5] || $y > $y1 - [microns 0.5] ||
    abs($steps - round($steps)) * $::bar_pitch > $::bar_reach}]
}

proc strap_width { y net_name } {
  set row [expr {round(double($y - $::core_y0) / $::row_dbu)}]
  if { ($row % 2 == 0 ? "VSS" : "VDD") != $net_name } {
    return 0
  }
  set rail_off [expr {abs($::core_y0 + $row * $::row_dbu - $y)}]
  if { $rail_off <= [microns 0.027] } {
    set widths [list [microns $::m6_width] [microns $::m6_narrow_width]]
  } elseif { $rail_off <= [microns $::m6_narrow_rail] } {
    set widths [list [microns $::m6_narrow_width]]
  } else {
    return 0
  }
  set other [expr {$net_name == "VSS" ? "VDD" : "VSS"}]
  foreach width $widths {
    set half [expr {$width / 2}]
    set clear 1
    foreach strap [dict get $::m6_straps $other] {
      lassign $strap other_y other_half
      if { abs($other_y - $y) < $half + $other_half + $::wide_spacing } {
        set clear 0
      }
    }
    foreach macro $::macros {
      lassign $macro x0 y0 x1 y1 bank
      set keepout [microns $::macro_keepout]
      if { $bank && $y + $half >= $y0 - $keepout && $y - $half <= $y1 + $keepout && [misses_bars $y $net_name $macro] } {
        set clear 0
      }
    }
    if { $clear } {
      return $width
    }
  }
  return 0
}

# FEED ROW STRAPS
# Every feed point of a net gets an M6 strap of that net through its square (the M7 strap's width),
# where none passes, so that current reaches the point across M6 rather than along the fed strap
# alone. The strap takes the track nearest the point that the rules allow. The feed rows of the two
# nets lie 0.27 um apart, so VSS, whose bank-row feed points have no strap, goes first.
set feed_half [microns [expr {$m7_width / 2.0}]]
set new_straps {}
foreach net_name {VSS VDD} {
  foreach feed_y [lsort -integer [dict keys [dict get $feed_rows $net_name]]] {
    set covered 0
    foreach strap [dict get $m6_straps $net_name] {
      if { abs([lindex $strap 0] - $feed_y) <= $feed_half } {
        set covered 1
      }
    }
    if { $covered } {
      continue
    }
    set candidates {}
    set first [expr {int(ceil(double($feed_y - $feed_half - $m6_origin) / $m6_step))}]
    set last [expr {int(floor(double($feed_y + $feed_half - $m6_origin) / $m6_step))}]
    for {set track $first} {$track <= $last} {incr track} {
      set y [expr {$m6_origin + $track * $m6_step}]
      lappend candidates [list [expr {abs($y - $feed_y)}] $y]
    }
    set chosen {}
    foreach candidate [lsort -integer -index 0 $candidates] {
      set y [lindex $candidate 1]
      set width [strap_width $y $net_name]
      if { $width > 0 } {
        set chosen [list $y $width]
        break
      }
    }
    if { $chosen == {} } {
      utl::warn FLW 81 "no M6 strap of $net_name fits the feed row at [expr {$feed_y / double($dbu)}] um"
      continue
    }
    lassign $chosen y width
    set half [expr {$width / 2}]
    set pieces [list [list $core_x0 $core_x1]]
    foreach macro $macros {
      lassign $macro x0 y0 x1 y1 bank
      set keepout [microns $macro_keepout]
      if { !$bank && $y + $half >= $y0 - $keepout && $y - $half <= $y1 + $keepout && [misses_bars $y $net_name $macro] } {
        set kept {}
        foreach piece $pieces {
          lassign $piece px0 px1
          if { $x0 - $keepout > $px0 } { lappend kept [list $px0 [expr {min($px1, $x0 - $keepout)}]] }
          if { $x1 + $keepout < $px1 } { lappend kept [list [expr {max($px0, $x1 + $keepout)}] $px1] }
        }
        set pieces $kept
      }
    }
    set wire [lindex [[$block findNet $net_name] getSWires] 0]
    foreach piece $pieces {
      lassign $piece px0 px1
      odb::dbSBox_create $wire $m6 $px0 [expr {$y - $half}] $px1 [expr {$y + $half}] STRIPE
      lappend new_straps [list $net_name $px0 [expr {$y - $half}] $px1 [expr {$y + $half}]]
      dict lappend m6_straps $net_name [list $y $half $px0 $px1]
    }
    puts "Feed row metal: $net_name feed row at [format %.3f [expr {$feed_y / double($dbu)}]] um, strap at\
      [format %.3f [expr {$y / double($dbu)}]] um, [format %.3f [expr {$width / double($dbu)}]] um wide, [llength $pieces] pieces"
  }
}

# M6-M7 CUTS
# The grid's stacks put one row of cuts where an M6 and an M7 strap of a net cross. Each crossing
# gets further rows, 80 nm apart as in the stacks, wherever their cuts stay inside the M6 strap. Rows
# keep the stacks' 32 nm from the M7 strap's edges.
set cut_size [microns 0.032]
set cut_pitch [microns 0.080]

proc cut_via { columns } {
  set name tnm_v6_1x$columns
  set via [$::block findVia $name]
  if { $via != "NULL" } {
    return $via
  }
  set via [odb::dbVia_create $::block $name]
  $via setViaGenerateRule [$::tech findViaGenerateRule M7_M6]
  set params [$via getViaParams]
  $params setBottomLayer $::m6
  $params setCutLayer $::v6
  $params setTopLayer $::m7
  $params setXCutSize $::cut_size
  $params setYCutSize $::cut_size
  $params setXCutSpacing [expr {$::cut_pitch - $::cut_size}]
  $params setYCutSpacing [expr {$::cut_pitch - $::cut_size}]
  $params setNumCutRows 1
  $params setNumCutCols $columns
  $params setXBottomEnclosure [microns 0.011]
  $params setYBottomEnclosure 0
  $params setXTopEnclosure 0
  $params setYTopEnclosure [microns 0.011]
  $via setViaParams $params
  return $via
}

# A new cut keeps 48 nm from every cut of the stacks, the spacing that they keep among themselves.
set cut_space [microns 0.048]
proc cut_clear { cuts x0 y0 x1 y1 } {
  foreach cut $cuts {
    lassign $cut cx0 cy0 cx1 cy1
    set dx [expr {max(0, max($cx0 - $x1, $x0 - $cx1))}]
    set dy [expr {max(0, max($cy0 - $y1, $y0 - $cy1))}]
    if { $dx * $dx + $dy * $dy < $::cut_space * $::cut_space } {
      return 0
    }
  }
  return 1
}

set new_cuts 0
foreach net_name {VDD VSS} {
  set wire [lindex [[$block findNet $net_name] getSWires] 0]
  set cuts_by_x [dict create]
  foreach cut [dict get $v6_cuts $net_name] {
    dict lappend cuts_by_x [expr {([lindex $cut 0] + [lindex $cut 2]) / 2 / [microns 1.0]}] $cut
  }
  foreach m6_strap [dict get $m6_straps $net_name] {
    lassign $m6_strap y half x0 x1
    foreach m7_strap [dict get $m7_straps $net_name] {
      lassign $m7_strap x m7_half y0 y1
      if { $x - $m7_half < $x0 || $x + $m7_half > $x1 || $y - $half < $y0 || $y + $half > $y1 } {
        continue
      }
      set near {}
      set bin [expr {$x / [microns 1.0]}]
      foreach key [list [expr {$bin - 1}] $bin [expr {$bin + 1}]] {
        if { [dict exists $cuts_by_x $key] } {
          foreach cut [dict get $cuts_by_x $key] {
            lassign $cut cx0 cy0 cx1 cy1
            if { $cx1 > $x - $m7_half && $cx0 < $x + $m7_half && $cy1 > $y - $half - $cut_pitch && $cy0 < $y + $half + $cut_pitch } {
              lappend near $cut
            }
          }
        }
      }
      # Rows line up with the nearest cut of a stack at the crossing, else with the strap's centre.
      set start $y
      set best {}
      foreach cut $near {
        set centre [expr {([lindex $cut 1] + [lindex $cut 3]) / 2}]
        if { abs($centre - $y) < $half && ($best == {} || abs($centre - $y) < $best) } {
          set best [expr {abs($centre - $y)}]
          set start $centre
        }
      }
      set columns [expr {int(($m7_half * 2 - 3 * $cut_size) / $cut_pitch) + 1}]
      set span [expr {($columns - 1) * $cut_pitch + $cut_size}]
      for {set step -3} {$step <= 3} {incr step} {
        set row_y [expr {$start + $step * $cut_pitch}]
        if { abs($row_y - $y) + $cut_size / 2 > $half } {
          continue
        }
        set rx0 [expr {$x - $span / 2}]
        set rx1 [expr {$rx0 + $span}]
        set ry0 [expr {$row_y - $cut_size / 2}]
        set ry1 [expr {$ry0 + $cut_size}]
        if { ![cut_clear $near $rx0 $ry0 $rx1 $ry1] } {
          continue
        }
        odb::dbSBox_create $wire [cut_via $columns] $x $row_y STRIPE
        lappend near [list $rx0 $ry0 $rx1 $ry1]
        incr new_cuts
      }
    }
  }
}
puts "Feed row metal: [llength $new_straps] M6 strap pieces and $new_cuts rows of M6-M7 cuts added"

# The new straps, for the search of the signal nets that they displace
if { [info exists ::env(GRID_ECO_METAL)] } {
  set stream [open $::env(GRID_ECO_METAL) w]
  foreach strap $new_straps {
    lassign $strap net_name x0 y0 x1 y1
    puts $stream "$net_name M6 $x0 $y0 $x1 $y1"
  }
  close $stream
}
