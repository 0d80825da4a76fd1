{
  "top": "dfr_top",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/history_ram.sv",
    "rtl/rx_stage.sv",
    "rtl/fas_search.sv",
    "rtl/byte_rotator.sv",
    "rtl/frame_aligner.sv",
    "rtl/slice_tracker.sv",
    "rtl/payload_stage.sv",
    "rtl/through_bus.sv",
    "rtl/saturating_counter.sv",
    "rtl/defect_filter.sv",
    "rtl/delay_measure.sv",
    "rtl/bip8_check.sv",
    "rtl/bip8_accumulator.sv",
    "rtl/tcm_monitor.sv",
    "rtl/slice_monitor.sv",
    "rtl/backward_report.sv",
    "rtl/oh_history.sv",
    "rtl/apb_bridge.sv",
    "rtl/csr_core.sv",
    "rtl/dfr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dfr_tb",
    "files": [
      "tb/dfr_tb.sv"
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
      "+test=gaps",
      "+test=relock",
      "+test=bip",
      "+test=defects",
      "+test=delay",
      "+test=tti",
      "+test=history",
      "+test=resets",
      "+test=model_case",
      "+test=scan",
      "+test=relearn +then=force_bdi"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dfr.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ITU-T G.709/Y.1331, Interfaces for the optical transport network"
    ]
  }
}
