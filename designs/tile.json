{
  "top": "atb_tile",
  "files": [
    "rtl/common/atb_bist_ctrl.sv",
    "rtl/common/atb_clock_gate.sv",
    "rtl/common/atb_clock_mux.sv",
    "rtl/common/atb_reset_sync.sv",
    "rtl/common/atb_sram_128x64.sv",
    "rtl/common/atb_sram_256x64.sv",
    "rtl/common/atb_sram_pair_64x256.sv",
    "rtl/common/atb_sync.sv",
    "rtl/arith/atb_fix_to_fp32.sv",
    "rtl/arith/atb_fp32_add.sv",
    "rtl/arith/atb_fp32_exp.sv",
    "rtl/arith/atb_fp32_mul.sv",
    "rtl/arith/atb_fp32_mul_fp8.sv",
    "rtl/arith/atb_fp8_dot8.sv",
    "rtl/engine/atb_engine.sv",
    "rtl/engine/atb_engine_dot.sv",
    "rtl/engine/atb_engine_drain.sv",
    "rtl/engine/atb_engine_lanes.sv",
    "rtl/engine/atb_engine_loader.sv",
    "rtl/engine/atb_engine_results.sv",
    "rtl/engine/atb_engine_sender.sv",
    "rtl/engine/atb_engine_sequencer.sv",
    "rtl/engine/atb_engine_softmax.sv",
    "rtl/spine/atb_band_pair.sv",
    "rtl/spine/atb_bist.sv",
    "rtl/spine/atb_block_context.sv",
    "rtl/spine/atb_broadcast.sv",
    "rtl/spine/atb_dq_accum.sv",
    "rtl/spine/atb_dq_bank.sv",
    "rtl/spine/atb_dq_fifo.sv",
    "rtl/spine/atb_dq_flush.sv",
    "rtl/spine/atb_dq_rows.sv",
    "rtl/spine/atb_dq_table.sv",
    "rtl/spine/atb_dq_xbar.sv",
    "rtl/spine/atb_drain.sv",
    "rtl/spine/atb_reg_file.sv",
    "rtl/spine/atb_reg_port.sv",
    "rtl/spine/atb_sequencer.sv",
    "rtl/atb_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_reg",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "atb_tile_tb",
    "files": [
      "tb/atb_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=two_blocks",
      "+test=stalls",
      "+test=dq_stall",
      "+test=bist",
      "+test=bist_fault +sram_fault=u_engine_3.u_dv.u_odd",
      "+test=bist_fault +sram_fault=g_bank[2].u_bank.u_sram",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=both_resets",
      "+test=reset_sweep_register",
      "+test=reset_sweep_stream"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tile.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x256",
    "fakeram_256x64",
    "atb_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile.mk",
    "sdc": [
      "constraints/tile.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
