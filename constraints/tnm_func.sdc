# CLOCKS
create_clock -name clk -period 714 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST PINS
# scan_mode is low in functional use, so the clock mux passes clk and the reset synchronizer is in the path.
set_case_analysis 0 [get_ports scan_mode]

# scan_en is low outside shift, so every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a single view for every corner, so they get twice the margin of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# INGEST STREAM
set ingest_inputs [get_ports {ingest_tdata[*] ingest_tkeep[*] ingest_tuser ingest_tlast ingest_tvalid}]
set_input_delay {*}$outside -max 290 $ingest_inputs
set_input_delay {*}$outside -min 0 $ingest_inputs
set_output_delay {*}$outside -max 320 [get_ports ingest_tready]
set_output_delay {*}$outside -min 0 [get_ports ingest_tready]

# RESULT STREAM
set result_outputs [get_ports {result_tdata[*] result_tkeep[*] result_tuser result_tlast result_tvalid}]
set_output_delay {*}$outside -max 320 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs
set_input_delay {*}$outside -max 355 [get_ports result_tready]
set_input_delay {*}$outside -min 0 [get_ports result_tready]

# RESET
# rst_n is asynchronous and reaches only the two synchronizer flops. The bound of one period keeps their
# clear and preset together, and there is no hold relation to any clock edge.
set_max_delay 714 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# SCAN PORTS
# The chains are stitched after placement. Until then scan_in reaches nothing and scan_out is tied low,
# so these bounds are set only once scan_in has a load.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
if {[llength [get_fanout -from $scan_inputs -endpoints_only]]} {
  # The scan ports move only while the chains shift, and scan_en deselects the scan pins here, so they are
  # bounded like asynchronous pins, with no hold relation to clk.
  set_max_delay 714 -ignore_clock_latency -from $scan_inputs
  set_false_path -hold -from $scan_inputs
  set_max_delay 714 -ignore_clock_latency -to $scan_outputs
  set_false_path -hold -to $scan_outputs
}
