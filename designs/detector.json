{
  "top": "detector",
  "files": [
    "rtl/pusch_pkg.sv",
    "rtl/pusch_tables_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/det_derotate.sv",
    "rtl/det_estimates.sv",
    "rtl/det_fifo.sv",
    "rtl/det_ici.sv",
    "rtl/det_input.sv",
    "rtl/det_lane.sv",
    "rtl/det_output.sv",
    "rtl/det_recip.sv",
    "rtl/det_saturate.sv",
    "rtl/det_sched.sv",
    "rtl/det_tail.sv",
    "rtl/det_window.sv",
    "rtl/det_writer.sv",
    "rtl/detector.sv",
    "rtl/reset_stage.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pusch_tb",
    "files": [
      "rtl/axil_regs.sv",
      "rtl/disp_input.sv",
      "rtl/disp_phasor.sv",
      "rtl/disp_sine.sv",
      "rtl/dispatcher.sv",
      "rtl/est_correlator.sv",
      "rtl/est_offset.sv",
      "rtl/est_prefetch.sv",
      "rtl/estimator.sv",
      "rtl/fifo_sync.sv",
      "rtl/merge.sv",
      "rtl/pusch.sv",
      "rtl/revision_field.sv",
      "rtl/status_counters.sv",
      "rtl/xbar.sv",
      "rtl/xbar_arbiter.sv",
      "rtl/xbar_bank.sv",
      "rtl/xbar_port.sv",
      "rtl/xbar_select.sv",
      "tb/tb_pkg.sv",
      "tb/tb_stream_rules.sv",
      "tb/tb_stream_source.sv",
      "tb/tb_axil_master.sv",
      "tb/tb_scoreboard.sv",
      "tb/pusch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_det0",
    "plusargs": [
      "+test=workload",
      "+test=offsets",
      "+test=full_scale",
      "+test=backpressure",
      "+test=stalls",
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
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/detector/settings.tcl",
    "sdc": [
      "constraints/detector.sdc"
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
