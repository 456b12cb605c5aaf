# =============================================================================
# model.mk      Reference model self-test and exp2 table check
# =============================================================================

MODEL_BUILD  := $(BUILD)/model
MODEL_TOP    := attn_model_tb
MODEL_FILES  := rtl/attn_exp2_table_pkg.sv model/attn_model_pkg.sv tests/model/attn_model_tb.sv
MODEL_BINARY := $(MODEL_BUILD)/verilator/$(MODEL_TOP)

# A run passes when its last verdict line is BENCH PASS and none is BENCH FAIL
model_verdict = grep -E '^BENCH (PASS|FAIL)$$' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1)

.PHONY: model-test model-test-verilator model-test-sim model-table-check

model-test: model-table-check model-test-verilator model-test-sim

# Table package
model-table-check:
	@mkdir -p $(MODEL_BUILD)
	python3 scripts/gen_exp2_table.py --output $(MODEL_BUILD)/attn_exp2_table_pkg.sv
	diff -u rtl/attn_exp2_table_pkg.sv $(MODEL_BUILD)/attn_exp2_table_pkg.sv

# Verilator
$(MODEL_BINARY): $(MODEL_FILES)
	@mkdir -p $(MODEL_BUILD)
	verilator --binary --timing -j 2 -Wno-fatal --Mdir $(MODEL_BUILD)/verilator \
	  --top-module $(MODEL_TOP) -o $(MODEL_TOP) $(MODEL_FILES) > $(MODEL_BUILD)/verilator_build.log 2>&1 \
	  || { tail -n 40 $(MODEL_BUILD)/verilator_build.log; exit 1; }

model-test-verilator: $(MODEL_BINARY)
	$(MODEL_BINARY) | tee $(MODEL_BUILD)/verilator.log
	@$(call model_verdict,$(MODEL_BUILD)/verilator.log)

# Simulator
model-test-sim:
	@mkdir -p $(MODEL_BUILD)
	$(SIM) $(MODEL_FILES) --top $(MODEL_TOP) $(SIM_ARGS) | tee $(MODEL_BUILD)/sim.log
	@$(call model_verdict,$(MODEL_BUILD)/sim.log)
