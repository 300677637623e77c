{
  "top": "pusch",
  "files": [
    "build/eco/src/rtl/pusch_pkg.sv",
    "build/eco/src/rtl/pusch_tables_pkg.sv",
    "build/eco/src/rtl/axil_regs.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/det_derotate.sv",
    "build/eco/src/rtl/det_estimates.sv",
    "build/eco/src/rtl/det_fifo.sv",
    "build/eco/src/rtl/det_ici.sv",
    "build/eco/src/rtl/det_input.sv",
    "build/eco/src/rtl/det_lane.sv",
    "build/eco/src/rtl/det_output.sv",
    "build/eco/src/rtl/det_recip.sv",
    "build/eco/src/rtl/det_saturate.sv",
    "build/eco/src/rtl/det_sched.sv",
    "build/eco/src/rtl/det_tail.sv",
    "build/eco/src/rtl/det_window.sv",
    "build/eco/src/rtl/det_writer.sv",
    "build/eco/src/rtl/detector.sv",
    "build/eco/src/rtl/disp_input.sv",
    "build/eco/src/rtl/disp_phasor.sv",
    "build/eco/src/rtl/disp_sine.sv",
    "build/eco/src/rtl/dispatcher.sv",
    "build/eco/src/rtl/est_correlator.sv",
    "build/eco/src/rtl/est_offset.sv",
    "build/eco/src/rtl/est_prefetch.sv",
    "build/eco/src/rtl/estimator.sv",
    "build/eco/src/rtl/fifo_sync.sv",
    "build/eco/src/rtl/merge.sv",
    "build/eco/src/rtl/pusch.sv",
    "build/eco/src/rtl/reset_stage.sv",
    "build/eco/src/rtl/revision_field.sv",
    "build/eco/src/rtl/sram_256x128.sv",
    "build/eco/src/rtl/sram_256x32.sv",
    "build/eco/src/rtl/status_counters.sv",
    "build/eco/src/rtl/xbar.sv",
    "build/eco/src/rtl/xbar_arbiter.sv",
    "build/eco/src/rtl/xbar_bank.sv",
    "build/eco/src/rtl/xbar_port.sv",
    "build/eco/src/rtl/xbar_select.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "axil_clk",
      "period_ns": 1.776,
      "target_ns": 1.776
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pusch_tb",
    "files": [
      "build/eco/src/tb/tb_pkg.sv",
      "build/eco/src/tb/tb_stream_rules.sv",
      "build/eco/src/tb/tb_stream_source.sv",
      "build/eco/src/tb/tb_axil_master.sv",
      "build/eco/src/tb/tb_scoreboard.sv",
      "build/eco/src/tb/pusch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=small_offset",
      "+test=large_offset",
      "+test=backpressure +seed=1",
      "+test=stalls +seed=2",
      "+test=reset_est",
      "+test=reset_smp",
      "+test=reset_axil",
      "+test=registers",
      "+test=slot_sequence",
      "+test=qam",
      "+test=errors_stale"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pusch_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "detector"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pusch/settings_fast.tcl",
    "sdc": [
      "constraints/pusch_fast.sdc"
    ]
  },
  "goal": {
    "figure": "re_per_lane_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "L. Guo, M. Scott, R. Amirtharajah, An Energy Scalable Functional Unit for Sensor Signal Processing",
      "Z. A. Jaffery, S. Khan, A High-speed Inner Product Computation Architecture based on DA-OBC"
    ]
  }
}
