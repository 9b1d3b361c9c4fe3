{
  "top": "vortex_atb",
  "files": [
    "rtl/lib/atb_icg.v",
    "rtl/lib/atb_sram_256x64.v",
    "rtl/lib/atb_sram_128x64.v",
    "rtl/lib/atb_sram_256x128.v",
    "rtl/arith/atb_silu_table.v",
    "rtl/arith/atb_booth8.v",
    "rtl/arith/atb_booth_csa.v",
    "rtl/arith/atb_bf16_round.v",
    "rtl/arith/atb_lzc32.v",
    "rtl/arith/atb_bf16_mul.v",
    "rtl/arith/atb_fp32_add.v",
    "rtl/arith/atb_fp32_add3.v",
    "rtl/arith/atb_dot_array.v",
    "rtl/arith/atb_silu.v",
    "rtl/arith/atb_ds_mul.v",
    "rtl/part/atb_ft_station.v",
    "rtl/part/atb_operand_banks.v",
    "rtl/part/atb_psds_store.v",
    "rtl/part/atb_acc_rmw.v",
    "rtl/part/atb_result_out.v",
    "rtl/part/atb_part_seq.v",
    "rtl/part/atb_part.v",
    "rtl/lib/atb_sync2.v",
    "rtl/lib/atb_rst_sync.v",
    "rtl/top/atb_ahb_bridge.v",
    "rtl/top/atb_regfile.v",
    "rtl/top/atb_desc_builder.v",
    "rtl/top/atb_tile_scheduler.v",
    "rtl/top/atb_operand_spine.v",
    "rtl/top/atb_tile_fifo.v",
    "rtl/top/atb_partial_fifo.v",
    "rtl/top/atb_result_port.v",
    "rtl/top/atb_dq_reduce.v",
    "rtl/top/vortex_atb.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vortex_atb_tb",
    "files": [
      "tb/atb_tb_return_bus.sv",
      "tb/vortex_atb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ragged",
      "+test=revisit",
      "+test=twoblocks",
      "+test=padding",
      "+test=extreme",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=both_resets",
      "+test=backpressure",
      "+test=protocol"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/atb_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_128x64",
    "atb_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vortex_atb/setup.tcl",
    "sdc": [
      "constraints/vortex_atb/func.sdc"
    ]
  },
  "goal": {
    "figure": "tile_cycles_over_plan",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
