{
  "top": "zfe_top",
  "files": [
    "rtl/zfe_clock_gate.sv",
    "rtl/zfe_clock_mux.sv",
    "rtl/zfe_line_ram.sv",
    "rtl/zfe_slice.sv",
    "rtl/zfe_slice_accumulate.sv",
    "rtl/zfe_slice_archive.sv",
    "rtl/zfe_slice_focus.sv",
    "rtl/zfe_slice_frame.sv",
    "rtl/zfe_slice_line_buffer.sv",
    "rtl/zfe_slice_pack.sv",
    "rtl/zfe_slice_schedule.sv",
    "rtl/zfe_slice_select.sv",
    "rtl/zfe_slice_unpack.sv",
    "rtl/zfe_slice_window.sv",
    "rtl/zfe_sync.sv",
    "rtl/zfe_top.sv",
    "rtl/zfe_top_archive.sv",
    "rtl/zfe_top_collector.sv",
    "rtl/zfe_top_csa.sv",
    "rtl/zfe_top_config_cross.sv",
    "rtl/zfe_top_delay.sv",
    "rtl/zfe_top_divider.sv",
    "rtl/zfe_top_filter.sv",
    "rtl/zfe_top_peak.sv",
    "rtl/zfe_top_phase.sv",
    "rtl/zfe_top_reduce.sv",
    "rtl/zfe_top_regs.sv",
    "rtl/zfe_top_reset.sv",
    "rtl/zfe_top_status_cross.sv",
    "rtl/zfe_top_step.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zfe_tb",
    "files": [
      "tb/zfe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=resets +seed=1",
      "+test=lines",
      "+test=peak",
      "+test=filter",
      "+test=surface",
      "+test=enable",
      "+test=apb,status_set",
      "+test=archive,reset_hold,reset_pending,reset_copy",
      "+test=scan",
      "+test=line_count",
      "+test=peak_hold"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/zfe_model.py",
  "macros": [
    "fakeram_256x128",
    "zfe_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/zfe_top.mk",
    "sdc": [
      "constraints/zfe_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
