{
  "top": "tnm",
  "files": [
    "rtl/tnm_pkg.sv",
    "rtl/tnm_admission.sv",
    "rtl/tnm_bank.sv",
    "rtl/tnm_batch_control.sv",
    "rtl/tnm_clock_gate.sv",
    "rtl/tnm_clock_mux.sv",
    "rtl/tnm_descriptor_fetch.sv",
    "rtl/tnm_descriptor_store.sv",
    "rtl/tnm_descriptor_writer.sv",
    "rtl/tnm_group_truncate.sv",
    "rtl/tnm_ingest.sv",
    "rtl/tnm_leaf_buffer.sv",
    "rtl/tnm_leaf_cursor.sv",
    "rtl/tnm_loser_tree.sv",
    "rtl/tnm_merge_engine.sv",
    "rtl/tnm_partitioner.sv",
    "rtl/tnm_reset_sync.sv",
    "rtl/tnm_result.sv",
    "rtl/tnm_sram_256x128.sv",
    "rtl/tnm_sram_256x32.sv",
    "rtl/tnm_staging_store.sv",
    "rtl/tnm_survivor_fifo.sv",
    "rtl/tnm_write_scheduler.sv",
    "rtl/tnm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tnm_tb",
    "files": [
      "tb/tnm_tb_pkg.sv",
      "tb/tnm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ready_random +seed=1",
      "+test=ready_random +seed=2",
      "+test=reset",
      "+test=batches",
      "+test=overflow",
      "+test=one_run",
      "+test=all_survive",
      "+test=groups32",
      "+test=short_runs",
      "+test=cases",
      "+test=no_limit"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tnm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tnm/config.mk",
    "sdc": [
      "constraints/tnm_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
