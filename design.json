{
  "top": "ame_top",
  "files": [
    "rtl/ame_pkg.sv",
    "rtl/ame_ahb_regs.sv",
    "rtl/ame_aligner.sv",
    "rtl/ame_beat_buffer.sv",
    "rtl/ame_beat_window.sv",
    "rtl/ame_capture_store.sv",
    "rtl/ame_clock_gate.sv",
    "rtl/ame_config_stage.sv",
    "rtl/ame_context_store.sv",
    "rtl/ame_core_regs.sv",
    "rtl/ame_dns_walker.sv",
    "rtl/ame_engine.sv",
    "rtl/ame_export_slice.sv",
    "rtl/ame_http_scanner.sv",
    "rtl/ame_ingress.sv",
    "rtl/ame_ingress_slice.sv",
    "rtl/ame_keyword_table.sv",
    "rtl/ame_lane_match.sv",
    "rtl/ame_late_pick.sv",
    "rtl/ame_late_select.sv",
    "rtl/ame_matcher.sv",
    "rtl/ame_merger.sv",
    "rtl/ame_record_builder.sv",
    "rtl/ame_record_fifo.sv",
    "rtl/ame_record_stage.sv",
    "rtl/ame_register_copy.sv",
    "rtl/ame_reset_copy.sv",
    "rtl/ame_reset_sync.sv",
    "rtl/ame_shift_row.sv",
    "rtl/ame_sram_256x128.sv",
    "rtl/ame_sram_256x32.sv",
    "rtl/ame_sync.sv",
    "rtl/ame_tls_walker.sv",
    "rtl/ame_top.sv",
    "rtl/ame_unit_pick.sv",
    "rtl/ame_walker_events.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.96,
      "target_ns": 0.96
    },
    {
      "port": "fabric_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ame_tb",
    "files": [
      "tb/ame_tb_ahb.sv",
      "tb/ame_tb_lane.sv",
      "tb/ame_tb_export.sv",
      "tb/ame_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dns",
      "+test=tls",
      "+test=http",
      "+test=flows",
      "+test=export +seed=7",
      "+test=resets",
      "+test=ahb",
      "+test=table",
      "+test=tolerance",
      "+test=revision",
      "+test=scan"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ame_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "ame_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ame_top/config.mk",
    "sdc": [
      "flow/sdc/ame_top.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
