{
  "top": "attn_grad",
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
    "build/eco/src/rtl/attn_tile.sv",
    "build/eco/src/rtl/attn_sync.sv",
    "build/eco/src/rtl/attn_reset_sync.sv",
    "build/eco/src/rtl/attn_start_sync.sv",
    "build/eco/src/rtl/attn_reg_file.sv",
    "build/eco/src/rtl/attn_sequencer.sv",
    "build/eco/src/rtl/attn_query_loader.sv",
    "build/eco/src/rtl/attn_ds_collector.sv",
    "build/eco/src/rtl/attn_grad.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
             {"port": "cfg_clk", "period_ns": 10, "target_ns": 10}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "attn_grad_tb", "files": ["build/eco/src/model/attn_model_pkg.sv", "build/eco/src/tb/attn_tb_pkg.sv", "build/eco/src/tb/attn_grad_tb.sv"], "inc": [],
            "data": [], "seconds": null,
            "plusargs": ["+test=workload", "+test=stall", "+test=dropout", "+test=special", "+test=rows", "+test=core_reset", "+test=start_reset", "+test=cfg_reset", "+test=registers", "+test=idle"]},
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/attn_model_pkg.sv",
  "macros": ["attn_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/attn_grad/config.mk", "sdc": ["constraints/attn_grad_func.sdc"]},
  "goal": {"figure": "bench_scores_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
