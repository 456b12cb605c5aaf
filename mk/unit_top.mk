# =============================================================================
# unit_top.mk      Unit and smoke benches of the control top
# =============================================================================

UNIT_TOP_BUILD := $(BUILD)/unit_top
UNIT_TOP_JOBS  := 3

UNIT_TOP_CROSSING := rtl/attn_pkg.sv rtl/attn_sync.sv rtl/attn_reset_sync.sv \
                     rtl/attn_reg_file.sv rtl/attn_start_sync.sv
UNIT_TOP_CORE     := rtl/attn_pkg.sv rtl/attn_sync.sv rtl/attn_reset_sync.sv \
                     rtl/attn_start_sync.sv rtl/attn_sequencer.sv rtl/attn_query_loader.sv \
                     rtl/attn_ds_collector.sv rtl/attn_clock_gate.sv \
                     tests/models/ICGx1_ASAP7_75t_R.sv
UNIT_TOP_BLOCK    := rtl/attn_pkg.sv $(filter-out rtl/attn_pkg.sv,$(wildcard rtl/*_pkg.sv)) \
                     $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)) \
                     tests/models/ICGx1_ASAP7_75t_R.sv

# Bench name, top and files
UNIT_TOP_BENCHES := reg_file units smoke reg_reset
UNIT_TOP_reg_file_TOP    := attn_reg_file_tb
UNIT_TOP_reg_file_FILES  := $(UNIT_TOP_CROSSING) tests/unit/attn_reg_file_tb.sv
UNIT_TOP_units_TOP       := attn_top_units_tb
UNIT_TOP_units_FILES     := $(UNIT_TOP_CORE) tests/unit/attn_top_units_tb.sv
UNIT_TOP_smoke_TOP       := attn_grad_smoke_tb
UNIT_TOP_smoke_FILES     := $(UNIT_TOP_BLOCK) model/attn_model_pkg.sv tests/unit/attn_grad_smoke_tb.sv
UNIT_TOP_reg_reset_TOP   := attn_reg_reset_tb
UNIT_TOP_reg_reset_FILES := $(UNIT_TOP_BLOCK) tests/unit/attn_reg_reset_tb.sv

# Registers start at random values, as in gate-level runs
UNIT_TOP_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(UNIT_TOP_JOBS) \
                      --x-initial unique --x-assign unique
UNIT_TOP_RANDOM    := +verilator+rand+reset+2 +verilator+seed+1

# A run passes when it printed BENCH PASS and no BENCH FAIL
unit_top_verdict = grep -q '^BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1)

.PHONY: unit-top unit-top-sim unit-top-verilator unit-top-lint

unit-top: unit-top-lint unit-top-sim unit-top-verilator

unit-top-sim: $(foreach b,$(UNIT_TOP_BENCHES),unit-top-sim-$(b))

unit-top-verilator: $(foreach b,$(UNIT_TOP_BENCHES),unit-top-verilator-$(b))

unit-top-sim-%:
	@mkdir -p $(UNIT_TOP_BUILD)
	$(SIM) $(UNIT_TOP_$*_FILES) --top $(UNIT_TOP_$*_TOP) $(SIM_ARGS) > $(UNIT_TOP_BUILD)/sim_$*.log 2>&1; \
	  status=$$?; tail -n 3 $(UNIT_TOP_BUILD)/sim_$*.log; \
	  test $$status -eq 0 && $(call unit_top_verdict,$(UNIT_TOP_BUILD)/sim_$*.log)

unit-top-verilator-%:
	@mkdir -p $(UNIT_TOP_BUILD)
	$(UNIT_TOP_VERILATOR) --top-module $(UNIT_TOP_$*_TOP) --Mdir $(UNIT_TOP_BUILD)/verilator_$* \
	  $(UNIT_TOP_$*_FILES) > $(UNIT_TOP_BUILD)/verilator_$*_build.log 2>&1
	$(UNIT_TOP_BUILD)/verilator_$*/V$(UNIT_TOP_$*_TOP) $(UNIT_TOP_RANDOM) > $(UNIT_TOP_BUILD)/verilator_$*.log 2>&1; \
	  status=$$?; grep -m 1 'BENCH' $(UNIT_TOP_BUILD)/verilator_$*.log; \
	  test $$status -eq 0 && $(call unit_top_verdict,$(UNIT_TOP_BUILD)/verilator_$*.log)

# Lint of the whole block, judged on the top's own files
UNIT_TOP_OWN := attn_grad attn_sync attn_reset_sync attn_reg_file attn_start_sync \
                attn_sequencer attn_query_loader attn_ds_collector

unit-top-lint:
	@mkdir -p $(UNIT_TOP_BUILD)
	-verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module attn_grad $(UNIT_TOP_BLOCK) \
	  > $(UNIT_TOP_BUILD)/lint.log 2>&1
	@grep -E '^%(Warning|Error)[^:]*: rtl/($(subst $(UNIT_TOP_SPACE),|,$(UNIT_TOP_OWN)))\.sv' \
	  $(UNIT_TOP_BUILD)/lint.log > $(UNIT_TOP_BUILD)/lint_own.log; \
	  cat $(UNIT_TOP_BUILD)/lint_own.log; ! grep -q -v -E $(UNIT_TOP_LINT_KNOWN) $(UNIT_TOP_BUILD)/lint_own.log

# Unread by design: the configuration scan input until the chain is
# inserted, and the two ignored address bits
UNIT_TOP_LINT_KNOWN := -e "Signal is not used: 'scan_cfg_in'" -e "'reg_addr'\[1:0\]"

UNIT_TOP_SPACE := $(subst ,, )
