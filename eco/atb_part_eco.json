{
  "top": "atb_part",
  "files": [
    "build/change/rtl/lib/atb_icg.v",
    "build/change/rtl/lib/atb_sram_256x64.v",
    "build/change/rtl/lib/atb_sram_128x64.v",
    "build/change/rtl/lib/atb_sram_256x128.v",
    "build/change/rtl/arith/atb_silu_table.v",
    "build/change/rtl/arith/atb_booth8.v",
    "build/change/rtl/arith/atb_booth_csa.v",
    "build/change/rtl/arith/atb_bf16_round.v",
    "build/change/rtl/arith/atb_lzc32.v",
    "build/change/rtl/arith/atb_bf16_mul.v",
    "build/change/rtl/arith/atb_fp32_add.v",
    "build/change/rtl/arith/atb_fp32_add3.v",
    "build/change/rtl/arith/atb_dot_array.v",
    "build/change/rtl/arith/atb_silu.v",
    "build/change/rtl/arith/atb_ds_mul.v",
    "build/change/rtl/part/atb_ft_station.v",
    "build/change/rtl/part/atb_operand_banks.v",
    "build/change/rtl/part/atb_psds_store.v",
    "build/change/rtl/part/atb_acc_rmw.v",
    "build/change/rtl/part/atb_result_out.v",
    "build/change/rtl/part/atb_part_seq.v",
    "build/change/rtl/part/atb_part.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vortex_atb_tb",
    "files": [
      "build/change/rtl/lib/atb_sync2.v",
      "build/change/rtl/lib/atb_rst_sync.v",
      "build/change/rtl/top/atb_ahb_bridge.v",
      "build/change/rtl/top/atb_regfile.v",
      "build/change/rtl/top/atb_desc_builder.v",
      "build/change/rtl/top/atb_tile_scheduler.v",
      "build/change/rtl/top/atb_operand_spine.v",
      "build/change/rtl/top/atb_tile_fifo.v",
      "build/change/rtl/top/atb_partial_fifo.v",
      "build/change/rtl/top/atb_result_port.v",
      "build/change/rtl/top/atb_dq_reduce.v",
      "build/change/rtl/top/vortex_atb.v",
      "build/change/tb/atb_tb_return_bus.sv",
      "build/change/tb/vortex_atb_tb.sv"
    ],
    "instance": "dut.u_part_nw",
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
      "+test=protocol",
      "+test=forwarding"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/atb_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/atb_part/setup.tcl",
    "sdc": [
      "constraints/atb_part/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
