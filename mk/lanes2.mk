# =============================================================================
# lanes2.mk      Two-lane build and its simulations
# =============================================================================

LANES2_BUILD   ?= $(BUILD)/lanes2
LANES2_RTL     := $(LANES2_BUILD)/rtl
LANES2_THREADS ?= 3

# Sources of the two-lane build
LANES2_SRC_RTL   ?= rtl
LANES2_SRC_MODEL ?= model
LANES2_SRC_TB    ?= tb

# The committed package stays at four lanes. The copy is made afresh on every
# run, so it never lags behind its sources.
LANES2_PACKAGES := $(LANES2_RTL)/attn_pkg.sv $(LANES2_RTL)/attn_exp2_table_pkg.sv
LANES2_SOURCES   = $(LANES2_PACKAGES) \
                   $(filter-out $(LANES2_PACKAGES),$(sort $(wildcard $(LANES2_RTL)/*.sv))) \
                   tests/models/ICGx1_ASAP7_75t_R.sv

LANES2_DOT_FILES   = $(LANES2_RTL)/attn_pkg.sv $(LANES2_SRC_MODEL)/attn_model_pkg.sv $(LANES2_RTL)/attn_leading_zeros.sv \
                     $(LANES2_RTL)/attn_e4m3_product.sv $(LANES2_RTL)/attn_fp32_from_fixed.sv \
                     $(LANES2_RTL)/attn_dot_lanes.sv tests/unit/attn_dot_lanes_tb.sv
LANES2_ACCUM_FILES = $(LANES2_PACKAGES) $(LANES2_SRC_MODEL)/attn_model_pkg.sv $(LANES2_RTL)/attn_accum_factor.sv \
                     $(LANES2_RTL)/attn_accum_element.sv $(LANES2_RTL)/attn_accum_lanes.sv \
                     tests/lanes2/attn_accum_pairs_tb.sv
LANES2_GRAD_FILES  = $(LANES2_SOURCES) $(LANES2_SRC_MODEL)/attn_model_pkg.sv $(LANES2_SRC_TB)/attn_tb_pkg.sv $(LANES2_SRC_TB)/attn_grad_tb.sv

# The block testbench expects ID to read four lanes and sizes the workload's
# deadline for 16 cycles a key, so those two runs are left out
LANES2_GRAD_RUNS := +test=stall +test=dropout +test=special +test=rows \
                    +test=core_reset +test=start_reset +test=cfg_reset +test=idle

LANES2_VERILATOR := verilator --binary --timing -j $(LANES2_THREADS) --timescale 1ns/1ps \
                    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
                    --x-initial unique --x-assign unique

# A log passes when it holds BENCH PASS and neither BENCH FAIL nor an error
lanes2_verdict = grep -q '^BENCH PASS' $(1) && ! grep -q -e 'BENCH FAIL' -e '^%Error' $(1)

.PHONY: lanes2 lanes2-rtl lanes2-dot lanes2-accum lanes2-grad

lanes2: lanes2-dot lanes2-accum lanes2-grad

lanes2-rtl:
	rm -rf $(LANES2_RTL)
	mkdir -p $(LANES2_RTL)
	cp $(LANES2_SRC_RTL)/*.sv $(LANES2_RTL)/
	sed -i 's/^\(\s*localparam int LANES\s*=\s*\)4;/\12;/' $(LANES2_RTL)/attn_pkg.sv
	grep -q 'localparam int LANES *= *2;' $(LANES2_RTL)/attn_pkg.sv

# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------

lanes2-dot: lanes2-rtl
	$(SIM) $(LANES2_DOT_FILES) --top attn_dot_lanes_tb $(SIM_ARGS) > $(LANES2_BUILD)/dot_sim.log 2>&1; \
	  status=$$?; tail -n 2 $(LANES2_BUILD)/dot_sim.log; test $$status -eq 0
	$(LANES2_VERILATOR) --Mdir $(LANES2_BUILD)/dot --top-module attn_dot_lanes_tb -o bench \
	  $(LANES2_DOT_FILES) > $(LANES2_BUILD)/dot_build.log 2>&1 \
	  || { tail -n 40 $(LANES2_BUILD)/dot_build.log; exit 1; }
	$(LANES2_BUILD)/dot/bench +verilator+seed+1 +verilator+quiet

lanes2-accum: lanes2-rtl
	$(SIM) $(LANES2_ACCUM_FILES) --top attn_accum_pairs_tb $(SIM_ARGS) > $(LANES2_BUILD)/accum_sim.log 2>&1; \
	  grep -E "checked|^BENCH" $(LANES2_BUILD)/accum_sim.log
	@$(call lanes2_verdict,$(LANES2_BUILD)/accum_sim.log)
	$(LANES2_VERILATOR) --Mdir $(LANES2_BUILD)/accum --top-module attn_accum_pairs_tb -o bench \
	  $(LANES2_ACCUM_FILES) > $(LANES2_BUILD)/accum_build.log 2>&1 \
	  || { tail -n 40 $(LANES2_BUILD)/accum_build.log; exit 1; }
	$(LANES2_BUILD)/accum/bench +verilator+seed+1 > $(LANES2_BUILD)/accum_verilator.log 2>&1; \
	  grep -E "checked|^BENCH" $(LANES2_BUILD)/accum_verilator.log
	@$(call lanes2_verdict,$(LANES2_BUILD)/accum_verilator.log)

# -----------------------------------------------------------------------------
# Block
# -----------------------------------------------------------------------------

lanes2-grad: lanes2-rtl
	$(LANES2_VERILATOR) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module attn_grad_tb \
	  -Mdir $(LANES2_BUILD)/grad -o attn_grad_tb $(LANES2_GRAD_FILES) > $(LANES2_BUILD)/grad_build.log 2>&1 \
	  || { grep -m 20 '%Error' $(LANES2_BUILD)/grad_build.log; exit 1; }
	@failed=""; \
	for run in $(LANES2_GRAD_RUNS); do \
	  log=$(LANES2_BUILD)/grad/$${run#+test=}.log; \
	  $(LANES2_BUILD)/grad/attn_grad_tb +verilator+seed+1 $$run > $$log 2>&1; \
	  if $(call lanes2_verdict,$$log); then verdict=PASS; else verdict=FAIL; failed="$$failed $$run"; fi; \
	  printf '%-20s %s  %s\n' "$$run" $$verdict "$$(grep '^FIGURE scores' $$log | tr '\n' ' ')"; \
	done; \
	test -z "$$failed" || { echo "failing runs:$$failed"; exit 1; }
