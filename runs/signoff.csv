name,figure,value
tnm,bench_all_survive_batch_rows_per_cycle,0.9722
tnm,bench_all_survive_drain_rows_per_cycle,1
tnm,bench_all_survive_ingest_rows_per_cycle,2
tnm,bench_all_survive_merge_cycles,2165
tnm,bench_burst_drain_rows_per_cycle,1
tnm,bench_cycles,10360
tnm,bench_drain_rows_per_cycle,1
tnm,bench_groups32_drain_rows_per_cycle,1
tnm,bench_groups32_ingest_rows_per_cycle,2
tnm,bench_ingest_rows_per_cycle,2
tnm,bench_one_beat_runs_ingest_rows_per_cycle,1.0847
tnm,bench_one_partition_ingest_rows_per_cycle,1.3617
tnm,bench_one_row_runs_ingest_rows_per_cycle,1
tnm,bench_one_run_drain_rows_per_cycle,1
tnm,bench_one_run_ingest_rows_per_cycle,2
tnm,bench_short_runs_one_beat_ingest_rows_per_cycle,1.0847
tnm,bench_short_runs_one_row_ingest_rows_per_cycle,1
tnm,bench_small_n_drain_rows_per_cycle,1
tnm,bench_worst_ingest_rows_per_cycle,1
tnm,cell_area_um2,24479.3
tnm,core_area_um2,78775.5
tnm,die_area_um2,82254.5
tnm,die_aspect,1.99997
tnm,excepted_endpoints,5640
tnm,exceptions,16
tnm,hold_slack_ns,0.004358
tnm,max_delays_ns,10.714
tnm,period_ns,0.714
tnm,power_mw,145.474
tnm,setup_slack_ns,0.027603
tnm,synth_cells,103836
tnm,timed_endpoints,163513
tnm,wire_length_um,1.42415e+06
tnm-eco1,bench_all_survive_batch_rows_per_cycle,0.9722
tnm-eco1,bench_all_survive_drain_rows_per_cycle,1
tnm-eco1,bench_all_survive_ingest_rows_per_cycle,2
tnm-eco1,bench_all_survive_merge_cycles,2165
tnm-eco1,bench_burst_drain_rows_per_cycle,1
tnm-eco1,bench_cycles,9072
tnm-eco1,bench_drain_rows_per_cycle,1
tnm-eco1,bench_groups32_drain_rows_per_cycle,1
tnm-eco1,bench_groups32_ingest_rows_per_cycle,2
tnm-eco1,bench_ingest_rows_per_cycle,2
tnm-eco1,bench_one_run_drain_rows_per_cycle,1
tnm-eco1,bench_one_run_ingest_rows_per_cycle,2
tnm-eco1,bench_small_n_drain_rows_per_cycle,1
tnm-eco1,bench_worst_ingest_rows_per_cycle,1.3617
tnm-eco1,cell_area_um2,24468.4
tnm-eco1,core_area_um2,78775.5
tnm-eco1,die_area_um2,82254.5
tnm-eco1,die_aspect,1.99997
tnm-eco1,excepted_endpoints,5626
tnm-eco1,exceptions,16
tnm-eco1,hold_slack_ns,0.006971
tnm-eco1,max_delays_ns,10.714
tnm-eco1,period_ns,0.714
tnm-eco1,power_mw,149.564
tnm-eco1,setup_slack_ns,0.031329
tnm-eco1,synth_cells,103027
tnm-eco1,timed_endpoints,164050
tnm-eco1,wire_length_um,1.44856e+06
tnm-eco2,bench_all_survive_batch_rows_per_cycle,0.9722
tnm-eco2,bench_all_survive_drain_rows_per_cycle,1
tnm-eco2,bench_all_survive_ingest_rows_per_cycle,2
tnm-eco2,bench_all_survive_merge_cycles,2165
tnm-eco2,bench_burst_drain_rows_per_cycle,1
tnm-eco2,bench_cycles,9072
tnm-eco2,bench_drain_rows_per_cycle,1
tnm-eco2,bench_groups32_drain_rows_per_cycle,1
tnm-eco2,bench_groups32_ingest_rows_per_cycle,2
tnm-eco2,bench_ingest_rows_per_cycle,2
tnm-eco2,bench_one_run_drain_rows_per_cycle,1
tnm-eco2,bench_one_run_ingest_rows_per_cycle,2
tnm-eco2,bench_small_n_drain_rows_per_cycle,1
tnm-eco2,bench_worst_ingest_rows_per_cycle,1.3617
tnm-eco2,cell_area_um2,24468.4
tnm-eco2,core_area_um2,78775.5
tnm-eco2,die_area_um2,82254.5
tnm-eco2,die_aspect,1.99997
tnm-eco2,excepted_endpoints,5626
tnm-eco2,exceptions,16
tnm-eco2,hold_slack_ns,0.006971
tnm-eco2,max_delays_ns,10.714
tnm-eco2,period_ns,0.714
tnm-eco2,power_mw,146.191
tnm-eco2,setup_slack_ns,0.031779
tnm-eco2,synth_cells,103027
tnm-eco2,timed_endpoints,164050
tnm-eco2,wire_length_um,1.44858e+06
