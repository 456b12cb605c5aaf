{
  "top": "attn_tile",
  "files": [
    "rtl/attn_pkg.sv",
    "rtl/attn_exp2_table_pkg.sv",
    "rtl/attn_result_queue.sv",
    "rtl/attn_always_on.sv",
    "rtl/attn_clock_gate.sv",
    "rtl/attn_stream_regs.sv",
    "rtl/attn_tile_ctrl.sv",
    "rtl/attn_operand_store.sv",
    "rtl/attn_e4m3_product.sv",
    "rtl/attn_leading_zeros.sv",
    "rtl/attn_fp32_from_fixed.sv",
    "rtl/attn_dot_lanes.sv",
    "rtl/attn_threefry_round.sv",
    "rtl/attn_mask_gen.sv",
    "rtl/attn_exp2_argument.sv",
    "rtl/attn_exp2.sv",
    "rtl/attn_fp32_product.sv",
    "rtl/attn_fp32_add.sv",
    "rtl/attn_product_round.sv",
    "rtl/attn_scalar_unit.sv",
    "rtl/attn_round_gen.sv",
    "rtl/attn_accum_factor.sv",
    "rtl/attn_accum_element.sv",
    "rtl/attn_accum_lanes.sv",
    "rtl/attn_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.833, "target_ns": 0.833}],
  "reset": {"port": "kin_reset", "active": "high", "sync": true},
  "bench": {"top": "attn_tile_tb", "files": ["model/attn_model_pkg.sv", "tb/attn_tb_pkg.sv", "tb/attn_tile_tb.sv"], "inc": [],
            "data": [], "seconds": null,
            "plusargs": ["+test=stream", "+test=short", "+test=dropout", "+test=no_row", "+test=special", "+test=reset", "+test=idle", "+test=stall", "+test=flush"]},
  "spec": "doc/specification.rst",
  "model": "model/attn_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/attn_tile/config.mk", "sdc": ["constraints/attn_tile_func.sdc"]},
  "goal": {"figure": "cell_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
