# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST PINS
# scan_mode is high for the whole test, so the clock mux passes scan_clk and clk reaches no register.
set_case_analysis 1 [get_ports scan_mode]

# scan_en is high while the chains shift, so every clock gate is open and every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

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
set outside [at_mean_arrival scan_clk]

# SCAN CHAINS
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# STREAM PORTS
set stream_inputs [get_ports {ingest_tdata[*] ingest_tkeep[*] ingest_tuser ingest_tlast ingest_tvalid result_tready}]
set stream_outputs [get_ports {ingest_tready result_tdata[*] result_tkeep[*] result_tuser result_tlast result_tvalid}]

# The stream ports carry no data during shift. Their inputs reach only data pins that scan_en deselects and
# nothing captures their outputs, so they are bounded to one shift period, with no hold relation to scan_clk.
set_max_delay 10000 -ignore_clock_latency -from $stream_inputs
set_false_path -hold -from $stream_inputs
set_max_delay 10000 -ignore_clock_latency -to $stream_outputs
set_false_path -hold -to $stream_outputs

# RESET
# scan_mode bypasses the synchronizer, so rst_n reaches the flops directly and is not timed to scan_clk.
# The bound of one shift period keeps it settled within a shift cycle, and there is no hold relation.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
