set out [lindex $argv 0]
set package [lindex $argv 1]
file mkdir $out
set_thread_count 8

# LIBRARIES
# The first file sets the units (ps, fF). INVBUF of RVT is read only for the port driver that the
# constraints name, and every RVT cell is barred below.
set nldm $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT SLVT} {
  foreach group {SIMPLE AO OA INVBUF} {
    lappend libraries {*}[glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  lappend libraries $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libraries {*}[glob $nldm/asap7sc7p5t_INVBUF_RVT_SS_nldm_2*.lib.gz]
lappend libraries $nldm/fakeram_256x128.lib $nldm/fakeram7_256x32.lib
read_liberty {*}$libraries

set lef $env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_L_1x_220121a.lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef/fakeram_256x128.lef $lef/fakeram7_256x32.lef
flow_source $env(FLOW_HOME)/platforms/asap7/setRC.tcl

# BARRED CELLS
# Every flop must have a scan twin (SDFH), so only DFFHQNx1 to x3 remain for registers. The scan
# flops, clock gates and the asynchronous flop come from the RTL or from the scan step alone.
set_dont_use {
  *_ASAP7_75t_R
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFLQN*_* DHL*_* DLL*_*
  SDF*_* ICG*_* DFFASRHQN*_*
}

# DESIGN
# design.json lists the sources in compile order. A copy of the package may stand in for the
# committed one to synthesize another ENGINES.
set manifest [open design.json]
set text [read $manifest]
close $manifest
regexp {"top":\s*"([^"]+)"} $text -> top
regexp {"files":\s*\[([^\]]*)\]} $text -> listed
set sources [regexp -all -inline {[^"\s,]+\.s?v} $listed]
if {$package ne ""} {
  set sources [lmap source $sources { expr {[file tail $source] eq "tnm_pkg.sv" ? $package : $source} }]
}
read_rtl -top $top {*}$sources

# REGISTERS
# Registers keep their names, polarity and constant or equal copies, so that the netlist pairs one to
# one with the RTL in the sign-off proof. This has to be settled before the outline is frozen.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/tnm_func.sdc

# Instantiated clock gates, the clock mux and the reset synchronizer stay as written, also where a
# stub RTL holds a gate's enable constant.
set_dont_touch [get_cells {*.u_gate} -filter {is_hierarchical == false}]
set_dont_touch [get_cells {u_clock_mux.*}]
set_dont_touch [get_cells {u_reset_sync.*}]

# SYNTHESIS
# Port budgets count from the mean clock arrival at the registers, so the depth of the clock tree
# cancels at the ports as it does between registers; the default estimate adds it to every port path.
# A further 5% late derate leaves margin for what placement and the clock tree lose.
set_layout_estimate -figures {latency 0 derate 0.05}
synthesize -stages $out/stages

# NETLIST AND REPORTS
write_netlist $out/tnm.v
write_register_record $out/tnm.registers.tsv
report_results > $out/tnm.results.txt
report_cell_usage > $out/tnm.cells.txt
report_design_area > $out/tnm.area.txt
report_checks -path_count 200 > $out/tnm.timing.txt
report_checks -path_count 200 -format end >> $out/tnm.timing.txt
report_estimate -path_count 4 > $out/tnm.estimate.txt
report_check_types > $out/tnm.electrical.txt

# Worst paths into each unit: flop data pins, clock-gate enables and SRAM inputs.
set units {u_ingest u_partitioner u_write_scheduler g_bank* u_descriptor_store g_engine* u_result u_batch_control}
file delete $out/tnm.units.txt
foreach unit $units {
  set ends [get_pins -quiet [list $unit.*/D $unit.*/ENA $unit.*/*_in*]]
  if {![llength $ends]} continue
  report_checks -to $ends -path_count 3 >> $out/tnm.units.txt
}

# EQUIVALENCE
# The job runs in the real synthesis folder, with every input one folder below it.
file mkdir $out/equivalence
write_reference -findings $out/equivalence/tnm.found $out/equivalence/tnm.ref.v
set template [open tools/eqcheck/tnm.yaml]
set job [string map [list LIBERTY '[join $libraries "', '"]'] [read $template]]
close $template
set written [open $out/equivalence/tnm.yaml w]
puts -nonewline $written $job
close $written

# THRESHOLD SHARE
# Count SLVT cells in the cell-usage report, whose rows hold count, area and cell.
set report [open $out/tnm.cells.txt]
set total 0
set slvt 0
foreach line [split [read $report] \n] {
  if {![regexp {^\s*(\d+)\s+[\d.]+\s+\S+_ASAP7_75t_(L|SL)$} $line -> count flavour]} continue
  incr total $count
  if {$flavour eq "SL"} { incr slvt $count }
}
close $report
set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
set summary [open $out/tnm.vt.txt w]
puts $summary [format "cells %d slvt %d share %.1f%%" $total $slvt $share]
close $summary
puts [format "SLVT share %.1f%% of %d cells" $share $total]
if {$share > 32.0} {
  puts "SLVT share above 32%"
  exit 1
}
