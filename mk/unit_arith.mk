# =============================================================================
# unit_arith.mk      Unit benches of the dot lanes and the scalar unit
# =============================================================================

UNIT_ARITH_DIR  := $(BUILD)/unit_arith
UNIT_ARITH_JOBS ?= 3

UNIT_DOT_FILES := \
  rtl/attn_pkg.sv \
  model/attn_model_pkg.sv \
  rtl/attn_leading_zeros.sv \
  rtl/attn_e4m3_product.sv \
  rtl/attn_fp32_from_fixed.sv \
  rtl/attn_dot_lanes.sv \
  tests/unit/attn_dot_lanes_tb.sv

UNIT_SCALAR_FILES := \
  rtl/attn_pkg.sv \
  rtl/attn_exp2_table_pkg.sv \
  model/attn_model_pkg.sv \
  rtl/attn_leading_zeros.sv \
  rtl/attn_fp32_product.sv \
  rtl/attn_product_round.sv \
  rtl/attn_fp32_add.sv \
  rtl/attn_exp2_argument.sv \
  rtl/attn_exp2.sv \
  rtl/attn_scalar_unit.sv \
  rtl/attn_clock_gate.sv \
  tests/models/ICGx1_ASAP7_75t_R.sv \
  tests/unit/attn_scalar_unit_tb.sv

UNIT_VERILATOR := verilator --binary --timing -Wno-fatal -j $(UNIT_ARITH_JOBS)

.PHONY: unit-dot unit-scalar

# Four lanes in both simulators, two lanes in the simulator
unit-dot:
	@mkdir -p $(UNIT_ARITH_DIR)
	$(SIM) $(UNIT_DOT_FILES) --top attn_dot_lanes_tb $(SIM_ARGS)
	$(SIM) $(UNIT_DOT_FILES) --top attn_dot_lanes_tb $(SIM_ARGS) -G LANES=2
	$(UNIT_VERILATOR) --Mdir $(UNIT_ARITH_DIR)/dot --top-module attn_dot_lanes_tb -o bench \
	  $(UNIT_DOT_FILES) > $(UNIT_ARITH_DIR)/dot_build.log 2>&1 \
	  || { tail -n 40 $(UNIT_ARITH_DIR)/dot_build.log; exit 1; }
	$(UNIT_ARITH_DIR)/dot/bench +verilator+seed+1 +verilator+quiet

unit-scalar:
	@mkdir -p $(UNIT_ARITH_DIR)
	$(SIM) $(UNIT_SCALAR_FILES) --top attn_scalar_unit_tb $(SIM_ARGS)
	$(UNIT_VERILATOR) --Mdir $(UNIT_ARITH_DIR)/scalar --top-module attn_scalar_unit_tb -o bench \
	  $(UNIT_SCALAR_FILES) > $(UNIT_ARITH_DIR)/scalar_build.log 2>&1 \
	  || { tail -n 40 $(UNIT_ARITH_DIR)/scalar_build.log; exit 1; }
	$(UNIT_ARITH_DIR)/scalar/bench +verilator+seed+1 +verilator+quiet
