{
  "top": "dunkeld_im",
  "files": [
    "rtl/dim_pkg.sv",
    "rtl/dim_reset_sync.sv",
    "rtl/dim_slot_timer.sv",
    "rtl/dim_clock_gate.sv",
    "rtl/dim_sram_512x64.sv",
    "rtl/dim_sram_64x64.sv",
    "rtl/dim_ingress.sv",
    "rtl/dim_chirp_queue.sv",
    "rtl/dim_detector_channel.sv",
    "rtl/dim_detector.sv",
    "rtl/dim_descriptor_queue.sv",
    "rtl/dim_delay_bank.sv",
    "rtl/dim_delay_line.sv",
    "rtl/dim_vector_queue.sv",
    "rtl/dim_read_sequencer.sv",
    "rtl/dim_mac_lane.sv",
    "rtl/dim_lane_array.sv",
    "rtl/dim_cov_store.sv",
    "rtl/dim_solver.sv",
    "rtl/dim_egress.sv",
    "rtl/dunkeld_im.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dunkeld_im_tb",
    "files": [
      "tb/dunkeld_im_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=zero",
      "+test=config",
      "+test=queues",
      "+test=noise",
      "+test=slow",
      "+test=backpressure",
      "+test=reset",
      "+test=scan",
      "+test=stress +seed=1",
      "+test=stress +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dunkeld_im.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_snapshot",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
