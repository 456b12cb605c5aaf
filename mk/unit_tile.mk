# =============================================================================
# unit_tile.mk      Tile smoke test in the simulator and Verilator
# =============================================================================

UNIT_TILE_BUILD   := $(BUILD)/unit_tile
UNIT_TILE_THREADS ?= 3

UNIT_TILE_RTL := \
	rtl/attn_pkg.sv \
	rtl/attn_exp2_table_pkg.sv \
	rtl/attn_leading_zeros.sv \
	rtl/attn_e4m3_product.sv \
	rtl/attn_fp32_from_fixed.sv \
	rtl/attn_dot_lanes.sv \
	rtl/attn_exp2_argument.sv \
	rtl/attn_exp2.sv \
	rtl/attn_fp32_product.sv \
	rtl/attn_product_round.sv \
	rtl/attn_fp32_add.sv \
	rtl/attn_scalar_unit.sv \
	rtl/attn_threefry_round.sv \
	rtl/attn_mask_gen.sv \
	rtl/attn_round_gen.sv \
	rtl/attn_accum_factor.sv \
	rtl/attn_accum_element.sv \
	rtl/attn_accum_lanes.sv \
	rtl/attn_result_queue.sv \
	rtl/attn_always_on.sv \
	rtl/attn_clock_gate.sv \
	rtl/attn_stream_regs.sv \
	rtl/attn_operand_store.sv \
	rtl/attn_tile_ctrl.sv \
	rtl/attn_tile.sv

UNIT_TILE_FILES := \
	$(UNIT_TILE_RTL) \
	tests/models/ICGx1_ASAP7_75t_R.sv \
	model/attn_model_pkg.sv \
	tests/unit/attn_tile_smoke_tb.sv

# A run passes when its last verdict line is BENCH PASS and none is BENCH FAIL
unit_tile_verdict = grep -E '^BENCH (PASS|FAIL)$$' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1)

.PHONY: unit-tile unit-tile-sim unit-tile-verilator
unit-tile: unit-tile-sim unit-tile-verilator

# Simulator
unit-tile-sim:
	mkdir -p $(UNIT_TILE_BUILD)/sim
	cd $(UNIT_TILE_BUILD)/sim && set -o pipefail && \
	  $(SIM) $(addprefix $(CURDIR)/,$(UNIT_TILE_FILES)) --top attn_tile_smoke_tb $(SIM_ARGS) \
	  | tee smoke.log
	@$(call unit_tile_verdict,$(UNIT_TILE_BUILD)/sim/smoke.log)

# Verilator
unit-tile-verilator:
	mkdir -p $(UNIT_TILE_BUILD)/verilator
	verilator --binary --timing -j $(UNIT_TILE_THREADS) -Wno-fatal \
	  --top-module attn_tile_smoke_tb -Mdir $(UNIT_TILE_BUILD)/verilator -o smoke \
	  $(UNIT_TILE_FILES) > $(UNIT_TILE_BUILD)/verilator/build.log 2>&1 \
	  || { tail -n 40 $(UNIT_TILE_BUILD)/verilator/build.log; exit 1; }
	set -o pipefail && $(UNIT_TILE_BUILD)/verilator/smoke | tee $(UNIT_TILE_BUILD)/verilator/smoke.log
	@$(call unit_tile_verdict,$(UNIT_TILE_BUILD)/verilator/smoke.log)
