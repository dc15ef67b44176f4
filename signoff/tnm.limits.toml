# Sialkota-TNM block limits, from the specification

kind = "block"
kit = "asap7"
cells = 160000                 # ceiling: twice the planned 80,000 instances

[limits]
ir_drop_pct = 3.0              # static drop on each rail

[routing]
top_layer = "M7"               # seven-layer stack, no M8 or M9
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 3.0     # partition bank, estimate for IR
macro_mw.fakeram7_256x32 = 1.0     # run descriptor store, estimate for IR

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.714              # 1.40 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0               # 100 MHz, shift only
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.025]

# PORTS

[[timing.port]]
name = "ingest_t*"
modes = ["func"]
input_ns = [0.0, 0.290]        # data, keep, user, last, valid
output_ns = [0.0, 0.320]       # ready

[[timing.port]]
name = "result_t*"
modes = ["func"]
input_ns = [0.0, 0.355]        # ready travels farthest
output_ns = [0.0, 0.320]       # data, keep, user, last, valid

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.0]          # tester interface, 30% of the scan period
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0                  # neighbour's input pin and the wire across the boundary

# THROUGHPUT

[[goal]]
figure = "bench_ingest_rows_per_cycle"          # uniform partitions, full batch
min = 1.95

[[goal]]
figure = "bench_worst_ingest_rows_per_cycle"    # worst legal input: one partition, or runs of one beat
min = 0.95

[[goal]]
figure = "bench_drain_rows_per_cycle"           # each engine, whole batch
min = 0.95

# OUTLINE
# Frozen with the RTL: die 405.594 x 202.8 um, 2:1, from 57% starting utilization.

[[goal]]
figure = "die_area_um2"
min = 82250
max = 82255

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.99
max = 2.01
