{
  "top": "attn_tile",
  "files": [
    "build/eco/src/rtl/attn_pkg.sv",
    "build/eco/src/rtl/attn_exp2_table_pkg.sv",
    "build/eco/src/rtl/attn_result_queue.sv",
    "build/eco/src/rtl/attn_always_on.sv",
    "build/eco/src/rtl/attn_clock_gate.sv",
    "build/eco/src/rtl/attn_stream_regs.sv",
    "build/eco/src/rtl/attn_tile_ctrl.sv",
    "build/eco/src/rtl/attn_operand_store.sv",
    "build/eco/src/rtl/attn_e4m3_product.sv",
    "build/eco/src/rtl/attn_leading_zeros.sv",
    "build/eco/src/rtl/attn_fp32_from_fixed.sv",
    "build/eco/src/rtl/attn_dot_lanes.sv",
    "build/eco/src/rtl/attn_threefry_round.sv",
    "build/eco/src/rtl/attn_mask_gen.sv",
    "build/eco/src/rtl/attn_exp2_argument.sv",
    "build/eco/src/rtl/attn_exp2.sv",
    "build/eco/src/rtl/attn_fp32_product.sv",
    "build/eco/src/rtl/attn_fp32_add.sv",
    "build/eco/src/rtl/attn_product_round.sv",
    "build/eco/src/rtl/attn_scalar_unit.sv",
    "build/eco/src/rtl/attn_round_gen.sv",
    "build/eco/src/rtl/attn_accum_factor.sv",
    "build/eco/src/rtl/attn_accum_element.sv",
    "build/eco/src/rtl/attn_accum_lanes.sv",
    "build/eco/src/rtl/attn_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909}],
  "reset": {"port": "kin_reset", "active": "high", "sync": true},
  "bench": {"top": "attn_tile_tb", "files": ["build/eco/src/model/attn_model_pkg.sv", "build/eco/src/tb/attn_tb_pkg.sv", "build/eco/src/tb/attn_tile_tb.sv"], "inc": [],
            "data": [], "seconds": null,
            "plusargs": ["+test=stream", "+test=short", "+test=dropout", "+test=no_row", "+test=special", "+test=reset", "+test=idle", "+test=stall", "+test=flush"]},
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/attn_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/attn_tile/config.mk", "sdc": ["constraints/attn_tile_func.sdc"]},
  "goal": {"figure": "cell_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
