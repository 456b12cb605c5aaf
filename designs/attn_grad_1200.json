{
  "top": "attn_grad",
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
    "rtl/attn_tile.sv",
    "rtl/attn_sync.sv",
    "rtl/attn_reset_sync.sv",
    "rtl/attn_start_sync.sv",
    "rtl/attn_reg_file.sv",
    "rtl/attn_sequencer.sv",
    "rtl/attn_query_loader.sv",
    "rtl/attn_ds_collector.sv",
    "rtl/attn_grad.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.833, "target_ns": 0.833},
             {"port": "cfg_clk", "period_ns": 10, "target_ns": 10}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "attn_grad_tb", "files": ["model/attn_model_pkg.sv", "tb/attn_tb_pkg.sv", "tb/attn_grad_tb.sv"], "inc": [],
            "data": [], "seconds": null,
            "plusargs": ["+test=workload", "+test=stall", "+test=dropout", "+test=special", "+test=rows", "+test=core_reset", "+test=start_reset", "+test=cfg_reset", "+test=registers", "+test=idle"]},
  "spec": "doc/specification.rst",
  "model": "model/attn_model_pkg.sv",
  "macros": ["attn_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/attn_grad/config.mk", "sdc": ["constraints/attn_grad_func.sdc"]},
  "goal": {"figure": "bench_scores_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
