source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_start.odb 5_route.sdc

set block [ord::get_db_block]
set ::report_file $::env(REPORTS_DIR)/5_grid_eco.rpt
set ::route_drc $::env(REPORTS_DIR)/5_grid_eco_drc.rpt
set ::metal_file $::env(RESULTS_DIR)/grid_eco_metal.txt
set ::nets_file $::env(RESULTS_DIR)/grid_eco_nets.txt
set ::grid_eco_start [clock seconds]
file delete $::env(RESULTS_DIR)/5_route.odb $::report_file $::route_drc $::metal_file $::nets_file

# NEW METAL
set ::env(GRID_ECO_METAL) $::metal_file
set ::feed_file $::env(GRID_ECO_FEEDS)
source [file join [file dirname [info script]] pdn_feed_metal.tcl]

# DISPLACED NETS
# The search reads the start layout's DEF, so the list can be derived before the ECO runs.
exec python3 $::env(GRID_ECO_NETS_SCRIPT) --def $::env(GRID_ECO_START_DEF) --lef $::env(TECH_LEF) \
  --metal $::metal_file --out $::nets_file >@ stdout 2>@ stderr
set stream [open $::nets_file]
set displaced [split [string trim [read $stream]] "\n"]
close $stream

proc write_report { lines } {
  set stream [open $::report_file w]
  puts $stream [join $lines "\n"]
  puts $stream "Runtime: [expr {[clock seconds] - $::grid_eco_start}] s"
  close $stream
}

set report [list "M6 strap pieces added: [llength $new_straps]" "M6-M7 cut rows added: $new_cuts" \
  "Signal nets displaced: [llength $displaced]"]
if { [info exists ::env(GRID_ECO_PLAN)] && $::env(GRID_ECO_PLAN) } {
  write_report $report
  puts "Grid ECO: plan only, report in $::report_file"
  exit
}

# ROUTING
# The router moves wires that are in its way and may enter a pin anew, so the displaced nets are
# routed in scratch layouts from DEF (scripts/grid_eco_route.py): every other signal net is held as
# special wiring, and each displaced net keeps all but its displaced wiring. The routed nets then
# go back into the patched layout.
set ::work $::env(OBJECTS_DIR)/grid_eco
file delete -force $::work
file mkdir $::work
write_def $::work/patched.def
set ::route_script $::env(GRID_ECO_ROUTE_SCRIPT)
set ::child_script [file join [file dirname [info script]] grid_eco_child.tcl]

proc child { step def out drc { seed 0 } } {
  set ::env(GRID_ECO_CHILD_STEP) $step
  set ::env(GRID_ECO_CHILD_SEED) [expr {$::env(OR_SEED) + $seed}]
  set ::env(GRID_ECO_CHILD_DEF) $def
  set ::env(GRID_ECO_CHILD_OUT) $out
  set ::env(GRID_ECO_CHILD_DRC) $drc
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $::child_script > [file rootname $out].log 2>@ stderr
}

proc read_list { path } {
  set stream [open $path]
  set items [string trim [read $stream]]
  close $stream
  return [expr {$items == "" ? {} : [split $items "\n"]}]
}

proc route_pass { pass layout nets options } {
  set scratch $::work/scratch$pass.def
  exec python3 $::route_script scratch --def $layout --routed-from $::work/patched.def --lef $::env(TECH_LEF) \
    --metal $::metal_file --nets $nets --cache $::work/held.pickle --out $scratch {*}$options >@ stdout 2>@ stderr
  child route $scratch $::work/routed$pass.def $::work/routed$pass.drc [expr {$pass - 1}]
  exec python3 $::route_script splice --def $layout --routed $::work/routed$pass.def --displaced $nets \
    --out $::work/final$pass.def >@ stdout 2>@ stderr
  return $::work/final$pass.def
}

# The first pass routes every displaced net. Each later one routes again, from the same start, the
# nets whose pin access moved or that the router's check of the whole layout finds in a violation,
# with V1 blocked round their access vias, the places of the violations blocked on their layers and
# another seed of the router.
set ::final [route_pass 1 $::work/patched.def $::nets_file {}]
set ::passes 1
set ::again {}
for {set pass 2} {$pass <= 8} {incr pass} {
  exec python3 $::route_script check-access --start $::env(GRID_ECO_START_DEF) --def $::final \
    --nets $::nets_file --out $::work/moved$pass.txt >@ stdout 2>@ stderr
  child check $::final $::work/check$pass.odb $::work/check$pass.drc
  exec python3 $::route_script violations --drc $::work/check$pass.drc --nets $::nets_file \
    --out-nets $::work/violating$pass.txt --out-blockages $::work/blockages$pass.txt >@ stdout 2>@ stderr
  set problems [lsort -unique [concat [read_list $::work/moved$pass.txt] [read_list $::work/violating$pass.txt]]]
  if { [llength $problems] == 0 } {
    break
  }
  if { $pass == 8 } {
    utl::error FLW 82 "[llength $problems] displaced nets still move their pin access or break a rule after $::passes passes"
  }
  set stream [open $::work/again$pass.txt w]
  puts $stream [join $problems "\n"]
  close $stream
  set ::again [lsort -unique [concat $::again $problems]]
  set ::final [route_pass $pass $::final $::work/again$pass.txt \
    [list --keep-access --blockages $::work/blockages$pass.txt]]
  set ::passes $pass
}

# The last layout, which the router's check of every net passed, becomes the database.
file copy -force $::work/check$pass.odb $::env(RESULTS_DIR)/5_route.odb
file copy -force $::work/check$pass.drc $::route_drc
set stream [open $::route_drc]
set ::drc_count [llength [lsearch -all [split [read $stream] "\n"] "violation type:*"]]
close $stream
exec python3 $::route_script check-access --start $::env(GRID_ECO_START_DEF) --def $::final --nets $::nets_file \
  --out $::work/moved_final.txt --cells >@ stdout 2>@ stderr

lappend report "Nets routed again: [llength $displaced]" "Routing passes: $::passes, nets routed in more than one: [llength $::again]" \
  "Router violations left: $::drc_count"
write_report $report
puts "Grid ECO: report in $::report_file"
if { $::drc_count > 0 } {
  file delete $::env(RESULTS_DIR)/5_route.odb
  utl::error FLW 84 "the ECO left $::drc_count router violations"
}
