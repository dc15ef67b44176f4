set block [ord::get_db_block]

# SCAN ENABLE TREE
# Clock gates that the tree builder copied hang on the scan_en tree. Repairs leave a net alone while
# case analysis holds it, so the constant is lifted for one repair and comes back with the constraints.
# The margin and the wire length bound cover the routed wires, which the later repairs no longer see on
# this tree; sign-off read a branch of 230 um at 483 ps where the flow estimated half that.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 25 -max_wire_length 100

# Once scan_en is constant again, setup repair would size this tree down as untimed, so its buffers
# are kept as they are.
proc scan_enable_tree { net } {
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [[$inst getMaster] getType] == "CORE"
         && [$inst findITerm Y] != "NULL" && [llength [$inst getITerms]] <= 4 } {
      lappend cells [$inst getName]
      lappend cells {*}[scan_enable_tree [[$inst findITerm Y] getNet]]
    }
  }
  return $cells
}
set scan_enable_cells [scan_enable_tree [[$block findBTerm scan_en] getNet]]
set_dont_touch [get_cells $scan_enable_cells]
puts "Scan enable tree: [llength $scan_enable_cells] buffers kept"

# CONSTRAINTS
# Port budgets count from the mean clock arrival, which the constraints find once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(TNM_SDC)

# SRAM CLOCKS
# The SRAMs need 50 ps of hold at every input. Each gets a buffer of its own, beside a driver of the
# tree, so that its 25 fF clock pin slows no branch. The buffer starts at the first net up the tree
# that the clock reaches 120 ps before the earliest register that drives an SRAM input, and moves
# further up until every SRAM input meets hold by 10 ps without hold buffers.
set sram_lead 120.0
set sram_hold 10.0

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc input_net { inst pin } {
  set iterm [$inst findITerm $pin]
  return [expr {$iterm == "NULL" ? "NULL" : [$iterm getNet]}]
}

proc arrival { inst pin } {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

proc worst_input_hold { macro } {
  set worst 1e9
  foreach iterm [$macro getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getMTerm] getName] != "clk" } {
      set worst [expr {min($worst, [get_property [get_pins "[$macro getName]/[[$iterm getMTerm] getName]"] slack_min])}]
    }
  }
  return $worst
}

# The register of each SRAM input, through buffers and inverters, that the clock reaches first.
proc input_register { macro } {
  set first NULL
  foreach iterm [$macro getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" || [[$iterm getMTerm] getName] == "clk" } {
      continue
    }
    set register [driver_of [$iterm getNet]]
    while { $register != "NULL" && [$register findITerm CLK] == "NULL" && [$register findITerm A] != "NULL" } {
      set register [driver_of [input_net $register A]]
    }
    if { $register == "NULL" || [$register findITerm CLK] == "NULL" } {
      continue
    }
    if { $first == "NULL" || [arrival $register CLK] < [arrival $first CLK] } {
      set first $register
    }
  }
  return $first
}

# Nets up the tree from a register, with their drivers, in true polarity and early enough.
proc sram_taps { register lead } {
  set target [expr {[arrival $register CLK] - $lead}]
  set net [input_net $register CLK]
  set inversions 0
  set taps {}
  while { [set driver [driver_of $net]] != "NULL" } {
    set pin [expr {[$driver findITerm GCLK] != "NULL" ? "CLK" : "A"}]
    if { [$driver findITerm $pin] == "NULL" } {
      break
    }
    if { [string match "INV*" [[$driver getMaster] getName]] } {
      incr inversions
    }
    set net [input_net $driver $pin]
    if { $inversions % 2 == 0 && [arrival $driver $pin] <= $target } {
      lappend taps [list $net $driver]
    }
  }
  return $taps
}

set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set index 0
foreach entry $::sram_clocks {
  set macro [$block findInst [lindex $entry 0]]
  set register [input_register $macro]
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$macro findITerm clk] connect $net
  foreach tap [sram_taps $register $sram_lead] {
    lassign $tap tap_net tap_driver
    if { [[$buffer findITerm A] getNet] != "NULL" } {
      [$buffer findITerm A] disconnect
    }
    [$buffer findITerm A] connect $tap_net
    $buffer setLocation {*}[$tap_driver getLocation]
    estimate_parasitics -placement
    set hold [worst_input_hold $macro]
    if { $hold >= $sram_hold } {
      break
    }
  }
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells [$buffer getName]]
  puts [format "SRAM clock: %s from %s, input hold %.1f ps" [$macro getName] [$tap_net getName] $hold]
  incr index
}
global_connect
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
