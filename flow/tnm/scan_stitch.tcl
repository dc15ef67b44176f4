# SCAN CHAINS
# Flops are dealt into 16 columns of equal count by x. Each chain climbs the west half of its column
# and comes back down the east half, so both ends lie near the pins on the south edge. Within a column
# the flops behind one clock gate stay together, because a hop between branches of the tree needs
# hold buffers in shift and a hop inside one branch does not.
set block [ord::get_db_block]
set chains 16

set flops {}
foreach inst [$block getInsts] {
  if { [string match "SDFH*" [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y [[[$inst findITerm CLK] getNet] getName]]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
if { $count < $chains } {
  utl::error FLW 30 "only $count scan flops"
}

proc serpentine { column } {
  set west {}
  set east {}
  foreach flop [lsort -integer -index 1 $column] {
    if { [llength $west] < [llength $column] / 2 } {
      lappend west $flop
    } else {
      lappend east $flop
    }
  }
  return [concat [lsort -integer -index 2 $west] [lsort -integer -decreasing -index 2 $east]]
}

# Groups take their place on the path from their middle flop, and keep the path order inside.
proc by_clock_group { column } {
  set path [serpentine $column]
  set position 0
  set groups {}
  foreach flop $path {
    dict lappend groups [lindex $flop 3] [list $position $flop]
    incr position
  }
  set keyed {}
  dict for {clock members} $groups {
    lappend keyed [list [lindex $members [expr {[llength $members] / 2}] 0] [lmap member $members { lindex $member 1 }]]
  }
  set ordered {}
  foreach group [lsort -integer -index 0 $keyed] {
    lappend ordered {*}[lindex $group 1]
  }
  return $ordered
}

# STITCH
# Every scan port gets a buffer of its own beside its pin, as every other port has from placement.
# Repairs keep them (dont_touch), or the setup repair takes them out again.
proc port_buffer { block bterm input output name {master BUFx2_ASAP7_75t_L} } {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  $buffer setLocation [$box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells $name]
  return $buffer
}

proc net_of { block iterm name } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# A net that drives nothing is removed with its driver, and so on back through buffers, which takes
# the tie and any port buffer off a scan output.
proc remove_dead_drivers { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_drivers $input
  }
}

set start 0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set size [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
  set column [by_clock_group [lrange $flops $start [expr {$start + $size - 1}]]]
  incr start $size
  lappend lengths $size

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  # Scan inputs count from the mean clock arrival, and the chain's first flop may be clocked 80 ps
  # after it. Two hold cells behind the port buffer keep its hold in shift at every corner.
  set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
  port_buffer $block $scan_in [$scan_in getNet] $buffered "scan_in_buffer_$chain"
  set delayed [odb::dbNet_create $block "scan_in_delayed_$chain"]
  port_buffer $block $scan_in $buffered $delayed "scan_in_hold_${chain}_0" HB4xp67_ASAP7_75t_R
  set previous [odb::dbNet_create $block "scan_in_held_$chain"]
  port_buffer $block $scan_in $delayed $previous "scan_in_hold_${chain}_1" HB4xp67_ASAP7_75t_R
  foreach flop $column {
    set inst [lindex $flop 0]
    set si [$inst findITerm SI]
    if { [$si getNet] != "NULL" } {
      $si disconnect
    }
    $si connect $previous
    set previous [net_of $block [$inst findITerm QN] "scan_chain${chain}_[$inst getId]"]
  }

  # The RTL ties scan_out low. The tie comes off and the port moves to the last flop's output.
  set tied [$scan_out getNet]
  $scan_out disconnect
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  $scan_out connect $port_net
  port_buffer $block $scan_out $previous $port_net "scan_out_buffer_$chain"
  remove_dead_drivers $tied
}
puts "Scan chains: $count flops in $chains chains of [lindex $lengths end] to [lindex $lengths 0]"
