{
  "top": "pea_tile",
  "files": [
    "build/eco/rtl/pea_pkg.sv",
    "build/eco/rtl/pea_accumulator.sv",
    "build/eco/rtl/pea_act_banks.sv",
    "build/eco/rtl/pea_axil_regs.sv",
    "build/eco/rtl/pea_broadcaster.sv",
    "build/eco/rtl/pea_channel.sv",
    "build/eco/rtl/pea_checks_armed.sv",
    "build/eco/rtl/pea_clock_gate.sv",
    "build/eco/rtl/pea_column.sv",
    "build/eco/rtl/pea_control.sv",
    "build/eco/rtl/pea_dealer.sv",
    "build/eco/rtl/pea_descriptor_queue.sv",
    "build/eco/rtl/pea_drain.sv",
    "build/eco/rtl/pea_drain_queue.sv",
    "build/eco/rtl/pea_front_end.sv",
    "build/eco/rtl/pea_input.sv",
    "build/eco/rtl/pea_lane.sv",
    "build/eco/rtl/pea_load_port.sv",
    "build/eco/rtl/pea_packer.sv",
    "build/eco/rtl/pea_passthrough.sv",
    "build/eco/rtl/pea_pe.sv",
    "build/eco/rtl/pea_perf.sv",
    "build/eco/rtl/pea_pixel_buffer.sv",
    "build/eco/rtl/pea_psum_arbiter.sv",
    "build/eco/rtl/pea_requant.sv",
    "build/eco/rtl/pea_reset_stages.sv",
    "build/eco/rtl/pea_reset_sync.sv",
    "build/eco/rtl/pea_result_arbiter.sv",
    "build/eco/rtl/pea_result_streamer.sv",
    "build/eco/rtl/pea_rf_64x64.sv",
    "build/eco/rtl/pea_scale_registers.sv",
    "build/eco/rtl/pea_scheduler.sv",
    "build/eco/rtl/pea_sequencer.sv",
    "build/eco/rtl/pea_skid.sv",
    "build/eco/rtl/pea_sram_256x128.sv",
    "build/eco/rtl/pea_sram_256x32.sv",
    "build/eco/rtl/pea_sram_256x64.sv",
    "build/eco/rtl/pea_staging.sv",
    "build/eco/rtl/pea_take_control.sv",
    "build/eco/rtl/pea_template_queue.sv",
    "build/eco/rtl/pea_tile.sv",
    "build/eco/rtl/pea_weight_distributor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "axil_clk",
      "period_ns": 1.7776,
      "target_ns": 1.7776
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
    "top": "pea_tile_tb",
    "files": [
      "tb/pea_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +rounding=1",
      "+test=smoke +rounding=1",
      "+test=reset_core +rounding=1",
      "+test=reset_axil +rounding=1",
      "+test=passthrough +rounding=1",
      "+test=r2_skew +rounding=1",
      "+test=r3_counts +rounding=1",
      "+test=r5_dense1x1 +rounding=1",
      "+test=r9_zero +rounding=1",
      "+test=sat +rounding=1",
      "+test=frames +rounding=1",
      "+test=stall +rounding=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pea_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "pea_column",
    "pea_drain"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pea_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_busy_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "DyCNN: a dynamic sparse CNN accelerator on a coarse-grained reconfigurable array (High Technology Letters, 2024), sections 4.2 to 4.4",
      "Sparse CNN acceleration on a coarse-grained dataflow architecture (Journal of Computer Research and Development, 2021), section 4.3"
    ]
  }
}
