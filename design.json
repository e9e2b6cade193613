{
  "top": "cfr_top",
  "files": [
    "rtl/common/cfr_pkg.sv",
    "rtl/common/cfr_clock_gate.sv",
    "rtl/common/cfr_reset_sync.sv",
    "rtl/common/cfr_sync.sv",
    "rtl/tile/cfr_clip_unit.sv",
    "rtl/tile/cfr_cmac.sv",
    "rtl/tile/cfr_coef_regfile.sv",
    "rtl/tile/cfr_coef_set.sv",
    "rtl/tile/cfr_filter.sv",
    "rtl/tile/cfr_product_pair.sv",
    "rtl/tile/cfr_rsqrt_table.sv",
    "rtl/tile/cfr_sample_store.sv",
    "rtl/tile/cfr_tile.sv",
    "rtl/tile/cfr_tile_ctrl.sv",
    "rtl/top/cfr_axil_regs.sv",
    "rtl/top/cfr_bus_pipe.sv",
    "rtl/top/cfr_cmd_cross.sv",
    "rtl/top/cfr_datapath.sv",
    "rtl/top/cfr_delay_line.sv",
    "rtl/top/cfr_delay_ram.sv",
    "rtl/top/cfr_event_count.sv",
    "rtl/top/cfr_host.sv",
    "rtl/top/cfr_input_stage.sv",
    "rtl/top/cfr_loader.sv",
    "rtl/top/cfr_matrix_store.sv",
    "rtl/top/cfr_output_stage.sv",
    "rtl/top/cfr_rotator.sv",
    "rtl/top/cfr_set_control.sv",
    "rtl/top/cfr_slot_sequencer.sv",
    "rtl/top/cfr_store_ram.sv",
    "rtl/top/cfr_top.sv",
    "rtl/top/cfr_turnaround.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axil_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cfr_top_tb",
    "files": [
      "tb/cfr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=bursts",
      "+test=resets",
      "+test=strobes",
      "+test=loads",
      "+test=backpressure",
      "+test=framing",
      "+test=saturation",
      "+test=registers",
      "+test=sram_resets",
      "+test=apply_copy"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cfr_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "cfr_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/cfr_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
