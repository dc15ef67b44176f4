source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_start.odb 5_route.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set prefix $::env(FUNCTIONAL_ECO_PREFIX)
set report_file $::env(REPORTS_DIR)/5_functional_eco.rpt
set route_drc $::env(REPORTS_DIR)/5_functional_eco_drc.rpt
set start [clock seconds]
file delete $::env(RESULTS_DIR)/5_route.odb $report_file $route_drc

# NAMES
# Cell names in the database keep the netlist's bus brackets escaped.
proc find_cell { name } {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if { $inst == "NULL" } {
    set inst [$::block findInst $name]
  }
  return $inst
}

proc physical_only { inst } {
  return [regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]
}

proc sequential { inst } {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeram)} [[$inst getMaster] getName]]
}

proc load_count { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

# EDIT LIST
# A reference is an old cell's output (the first of the listed cells that the database still has), a
# new net, or a constant from a new tie cell.
set new_cells {}
set detached {}
set pins_moved 0
set ties 0

proc signal { reference } {
  lassign $reference kind item
  switch $kind {
    old {
      foreach candidate $item {
        lassign $candidate cell pin
        if { $cell == "" } {
          return [[$::block findBTerm $pin] getNet]
        }
        set inst [find_cell $cell]
        if { $inst != "NULL" } {
          set net [[$inst findITerm $pin] getNet]
          if { $net != "NULL" } {
            return $net
          }
        }
      }
      utl::error FLW 60 "no cell of the database drives $item"
    }
    new {
      set net [$::block findNet $item]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $::block $item]
      }
      return $net
    }
    const {
      set master [expr {$item ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      set name ${::prefix}_tie_[incr ::ties]
      set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
      set net [odb::dbNet_create $::block ${name}_net]
      [$inst findITerm [expr {$item ? "H" : "L"}]] connect $net
      lappend ::new_cells $inst
      return $net
    }
  }
}

proc eco_cell { name master origin connections } {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if { $inst == "NULL" } {
    utl::error FLW 61 "cannot create $name ($master) for $origin"
  }
  foreach connection $connections {
    lassign $connection pin kind item
    [$inst findITerm $pin] connect [signal [list $kind $item]]
  }
  lappend ::new_cells $inst
}

proc eco_connect { cell pin args } {
  set inst [find_cell $cell]
  if { $inst == "NULL" } {
    utl::error FLW 62 "the database has no cell $cell"
  }
  set iterms [list [$inst findITerm $pin]]
  set old [[lindex $iterms 0] getNet]

  # The tree builder's copies of a clock gate share its enable and follow it.
  set copy_name [string map {[ _ ] _ . _} $cell]
  if { $old != "NULL" } {
    foreach other [$old getITerms] {
      set other_inst [$other getInst]
      if { [$other getMTerm] != "NULL" && [[$other getMTerm] getName] == $pin && $other_inst != $inst
           && [string match "clone_*_$copy_name" [$other_inst getName]] } {
        lappend iterms $other
      }
    }
  }
  set net [signal $args]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  incr ::pins_moved [llength $iterms]
  if { $old != "NULL" } {
    lappend ::detached [$old getName]
  }
}

set start_cells {}
set start_places {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst isDoNotTouch]
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

# Start cells that moved, counted after each step
proc moved_start_cells { step } {
  set moved 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { [dict exists $::start_places $name] && [dict get $::start_places $name] != [list [$inst getLocation] [$inst getOrient]] } {
      incr moved
    }
  }
  puts "ECO: $moved start cells moved after $step"
  return $moved
}
set cells_before [dict size $start_cells]
global_route -start_incremental
source $::env(FUNCTIONAL_ECO_EDITS)
puts "ECO: [llength $new_cells] new cells, $pins_moved pins moved"

# DEAD LOGIC
# Gates, buffers and hold cells that drove only the moved pins are removed, back to registers.
set removed {}
set work $detached
while { [llength $work] > 0 } {
  set net [$block findNet [lindex $work end]]
  set work [lrange $work 0 end-1]
  if { $net == "NULL" || [$net isSpecial] || [load_count $net] > 0 } {
    continue
  }
  set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
  foreach iterm $drivers {
    set inst [$iterm getInst]
    if { [sequential $inst] || [physical_only $inst] } {
      continue
    }
    set busy 0
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" && [load_count [$output getNet]] > 0 } {
        set busy 1
      }
    }
    if { $busy } {
      continue
    }
    set inputs [lmap input [$inst getITerms] {
      if { [$input isInputSignal] && [$input getNet] != "NULL" } { [$input getNet] getName } else continue
    }]
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    lappend work {*}$inputs
  }
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}
puts "ECO: [llength $removed] dead cells removed"

# PLACEMENT
# Each new cell first goes to the middle of the pins it connects, cells that connect only to new
# cells last.
proc centre { inst placed } {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] } {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if { $neighbour == $inst } {
        continue
      }
      if { [lsearch -exact $::new_cells $neighbour] < 0 || [dict exists $placed [$neighbour getName]] } {
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
    }
  }
  if { [llength $xs] == 0 } {
    return {}
  }
  return [list [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}] \
    [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys])}]]
}

set placed {}
for { set pass 0 } { $pass < 4 && [dict size $placed] < [llength $new_cells] } { incr pass } {
  foreach inst $new_cells {
    if { ![dict exists $placed [$inst getName]] } {
      set point [centre $inst $placed]
      if { $point != {} } {
        dict set placed [$inst getName] $point
        $inst setLocation {*}$point
      }
    }
  }
}
if { [dict size $placed] < [llength $new_cells] } {
  utl::error FLW 63 "[expr {[llength $new_cells] - [dict size $placed]}] new cells connect to nothing placed"
}

# ROOM FOR NEW CELLS
# Fillers by row, in order of x
proc filler_rows { } {
  set rows {}
  foreach inst [$::block getInsts] {
    if { [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]] } {
      lassign [$inst getLocation] x y
      dict lappend rows $y [list $x [[$inst getMaster] getWidth] $inst]
    }
  }
  foreach y [dict keys $rows] {
    dict set rows $y [lsort -integer -index 0 [dict get $rows $y]]
  }
  return $rows
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# The run of abutting fillers nearest the point that is wide enough, in this row or the next ones.
proc free_space { rows x y width } {
  set best {}
  set best_cost {}
  foreach row_y [dict keys $rows] {
    if { abs($row_y - $y) > 12 * $::row_height } {
      continue
    }
    set fillers [dict get $rows $row_y]
    set count [llength $fillers]
    set near [lsearch -integer -bisect -index 0 $fillers $x]
    set low [expr {max(0, $near - 60)}]
    set high [expr {min($count, $near + 60)}]
    for { set first $low } { $first < $high } { incr first } {
      set total 0
      set last $first
      set edge [lindex $fillers $first 0]
      while { $last < $count && [lindex $fillers $last 0] == $edge } {
        set total [expr {$total + [lindex $fillers $last 1]}]
        set edge [expr {$edge + [lindex $fillers $last 1]}]
        if { $total >= $width } {
          break
        }
        incr last
      }
      if { $total < $width } {
        continue
      }
      set cost [expr {abs([lindex $fillers $first 0] - $x) + abs($row_y - $y)}]
      if { $best_cost == {} || $cost < $best_cost } {
        set best [list $row_y $first $last]
        set best_cost $cost
      }
    }
  }
  return $best
}

# Each cell takes the place of the fillers nearest it, at the row's orientation. The gap is whole
# sites wide, so the cell is legal there and no other cell moves.
set removed_fillers {}
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

proc place_cells { cells } {
  set rows [filler_rows]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set space [free_space $rows $x $y [[$inst getMaster] getWidth]]
    if { $space == {} } {
      utl::error FLW 64 "no room for [$inst getName]"
    }
    lassign $space row_y first last
    set fillers [dict get $rows $row_y]
    set left [lindex $fillers $first 0]
    foreach item [lrange $fillers $first $last] {
      set filler [lindex $item 2]
      lappend ::removed_fillers "[$filler getName] [[$filler getMaster] getName]"
      odb::dbInst_destroy $filler
    }
    dict set rows $row_y [lreplace $fillers $first $last]
    $inst setOrient [dict get $::row_orient $row_y]
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
  }
}

# ROUTING
# Only nets with a new, resized or moved cell, or a moved pin, lose their wires and are routed again.
set rerouted {}
set drc_count 0
set route_round 0

proc route_nets { cells names } {
  set touched {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name $names {
    set net [$::block findNet $name]
    if { $net != "NULL" } {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    dict set ::rerouted $name 1
  }
  global_connect
  source $::env(FASTROUTE_TCL)
  global_route -end_incremental
  set route_args {}
  append_env_var route_args OR_SEED -or_seed 1
  set drc_file [file rootname $::route_drc]_[incr ::route_round].rpt
  detailed_route -output_drc $drc_file {*}$route_args -verbose 1
  if { ![design_is_routed] } {
    utl::error FLW 65 "the ECO left unrouted nets"
  }
  set stream [open $drc_file]
  set ::drc_count [llength [lsearch -all [split [read $stream] "\n"] "violation type:*"]]
  close $stream
  file copy -force $drc_file $::route_drc
}

# FIRST ROUND: THE NEW LOGIC
place_cells $new_cells
moved_start_cells "placing the new logic"
route_nets $new_cells $detached
moved_start_cells "routing the new logic"

# SECOND ROUND: TIMING REPAIR
# The copied gates come at the smallest drive. Repair sizes and buffers them on extracted parasitics,
# while every start cell is dont_touch, so nothing that was there before the ECO changes.
proc cell_state { inst } {
  return [list [[$inst getMaster] getName] [$inst getLocation]]
}

set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
proc read_parasitics { } {
  set spef $::env(OBJECTS_DIR)/5_functional_eco.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $spef
  }
}
read_parasitics
puts "ECO: worst setup slack [format %.1f [worst_slack -max]], hold [format %.1f [worst_slack -min]] after the first round"

# Fillers within a few microns of the new logic are removed, so that repair can size and buffer it
# in place, and put back at the end.
proc clear_fillers_near { cells radius } {
  set tile [expr {2 * $radius}]
  set tiles {}
  foreach inst $cells {
    lassign [$inst getLocation] x y
    for { set dx -1 } { $dx <= 1 } { incr dx } {
      for { set dy -1 } { $dy <= 1 } { incr dy } {
        dict set tiles [expr {$x / $tile + $dx}],[expr {$y / $tile + $dy}] 1
      }
    }
  }
  set count 0
  foreach inst [$::block getInsts] {
    if { [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]] } {
      lassign [$inst getLocation] x y
      if { [dict exists $tiles [expr {$x / $tile}],[expr {$y / $tile}]] } {
        lappend ::removed_fillers "[$inst getName] [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
        incr count
      }
    }
  }
  puts "ECO: $count fillers removed near [llength $cells] cells"
}
set dbu [$block getDbUnitsPerMicron]
clear_fillers_near $new_cells [expr {2 * $dbu}]

# Misses are counted as the fill step's repair counts them: failing setup and hold endpoints at each
# corner, and slew and capacitance misses by pin. While none is left, that step passes the database
# through unchanged.
proc misses { } {
  set counts {}
  foreach corner [lmap scene [sta::corners] { $scene name }] {
    foreach {check side} {setup max hold min} {
      set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0]
      set failing 0
      foreach path $paths {
        if { [get_property $path slack] < 0 } {
          incr failing
        }
      }
      dict set counts "$check $corner" $failing
    }
  }
  dict set counts "max slew" [sta::max_slew_violation_count]
  dict set counts "max capacitance" [sta::max_capacitance_violation_count]
  return $counts
}

# Rounds of repair go on until none is missed, or until a round changes nothing. Each round ends with
# a route and a new extraction, so the last count is taken on the routed wires.
# Hold repair runs only when a hold endpoint fails: at any margin, it also pads about a thousand 1.0
# endpoints that meet hold narrowly, and its buffers, placed wherever the fixed cells leave room,
# gave 1.0 nets long wires and slew misses.
set misses_left [misses]
for { set repair_round 1 } { $repair_round <= $::env(FUNCTIONAL_ECO_ROUNDS) } { incr repair_round } {
  if { [tcl::mathop::+ {*}[dict values $misses_left]] == 0 && [worst_slack -max] >= $::env(FUNCTIONAL_ECO_SETUP_MARGIN) } {
    break
  }
  set pin_lists {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      dict set pin_lists [$net getName] [llength [$net getITerms]]
    }
  }

  # Repair legalizes its own cells and would push start cells aside, so they are LOCKED as well.
  set states {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set states $name [cell_state $inst]
    if { [dict exists $start_cells $name] } {
      $inst setDoNotTouch 1
      if { [$inst getPlacementStatus] == "PLACED" } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  global_route -start_incremental
  repair_design
  moved_start_cells "repair_design"
  repair_timing -setup -setup_margin $::env(FUNCTIONAL_ECO_SETUP_MARGIN)
  moved_start_cells "setup repair"
  if { [worst_slack -min] < 0 } {
    repair_timing -hold -hold_margin $::env(FUNCTIONAL_ECO_HOLD_MARGIN) -setup_margin $::env(FUNCTIONAL_ECO_SETUP_MARGIN)
    moved_start_cells "hold repair"
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $start_cells $name] } {
      $inst setDoNotTouch [dict get $start_cells $name]
    } else {
      if { ![dict exists $states $name] || [dict get $states $name] != [cell_state $inst] } {
        lappend changed $inst
      }
      if { [lsearch -exact $new_cells $inst] < 0 } {
        lappend new_cells $inst
      }
    }
  }
  puts "ECO: repair round $repair_round added or resized [llength $changed] cells"
  if { [llength $changed] == 0 } {
    global_route -end_incremental
    break
  }
  set moved_pins {}
  foreach net [$block getNets] {
    set name [$net getName]
    if { ![$net isSpecial] && (![dict exists $pin_lists $name] || [dict get $pin_lists $name] != [llength [$net getITerms]]) } {
      lappend moved_pins $name
    }
  }
  route_nets $changed $moved_pins
  moved_start_cells "repair round $repair_round"
  read_parasitics
  set misses_left [misses]
  puts "ECO: after repair round $repair_round: $misses_left"
}
set worst_setup [worst_slack -max]
set worst_hold [worst_slack -min]
puts "ECO: worst setup slack [format %.1f $worst_setup], hold [format %.1f $worst_hold] after repair"

# FILL
filler_placement -prefix ${prefix}_FILLER_ $::env(FUNCTIONAL_ECO_FILL_CELLS)
global_connect
check_placement
set added_fillers [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] ${prefix}_FILLER_*]]

# REPORT
set stream [open $report_file w]
puts $stream "Cells before: $cells_before"
puts $stream "Cells after: [llength [$block getInsts]]"
puts $stream "New logic cells: [llength $new_cells]"
puts $stream "Pins moved: $pins_moved"
puts $stream "Dead cells removed: [llength $removed]"
puts $stream "Fillers removed: [llength $removed_fillers]"
puts $stream "Fillers added: $added_fillers"
puts $stream "Nets routed again: [dict size $rerouted]"
puts $stream "Router violations left: $drc_count"
puts $stream "Worst setup slack (ps): [format %.1f $worst_setup]"
puts $stream "Worst hold slack (ps): [format %.1f $worst_hold]"
dict for {check count} $misses_left {
  puts $stream "Left for the fill step, $check: $count"
}
puts $stream "Runtime: [expr {[clock seconds] - $start}] s"
puts $stream ""
foreach item $removed {
  puts $stream "removed cell $item"
}
foreach item $removed_fillers {
  puts $stream "removed filler $item"
}
close $stream
puts "ECO: report in $report_file"

if { $drc_count > 0 } {
  utl::error FLW 66 "the ECO left $drc_count router violations"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
