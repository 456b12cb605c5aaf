# =============================================================================
# bench.mk      Tile and block testbenches in Verilator and the simulator
# =============================================================================

BENCH_BUILD   := $(BUILD)/bench
BENCH_CPUS    ?= 8-11
BENCH_THREADS ?= 4
BENCH_PERIOD  ?= 0.833
BENCH_PIN     := taskset -c $(BENCH_CPUS)

# Runs, one plusargs string each, as listed in the design files
TILE_RUNS := +test=stream +test=short +test=dropout +test=no_row +test=special \
             +test=reset +test=idle +test=stall +test=flush
GRAD_RUNS := +test=workload +test=stall +test=dropout +test=special +test=rows \
             +test=core_reset +test=start_reset +test=cfg_reset +test=registers +test=idle

BENCH_PACKAGES := rtl/attn_pkg.sv rtl/attn_exp2_table_pkg.sv
BENCH_RTL      := $(BENCH_PACKAGES) \
                  $(filter-out $(BENCH_PACKAGES),$(sort $(wildcard rtl/*.sv))) \
                  tests/models/ICGx1_ASAP7_75t_R.sv
BENCH_COMMON   := model/attn_model_pkg.sv tb/attn_tb_pkg.sv
TILE_BENCH     := $(BENCH_RTL) $(BENCH_COMMON) tb/attn_tile_tb.sv
GRAD_BENCH     := $(BENCH_RTL) $(BENCH_COMMON) tb/attn_grad_tb.sv tb/attn_grad_probes.sv

# Same options as the sign-off build, so the run times compare
BENCH_VERILATOR := verilator --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
                   --x-initial unique --x-assign unique \
                   -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

# $(call bench_verdict,LOG) holds when the last line that is no figure and no
# Verilator report is BENCH PASS
bench_verdict = ! grep -q -e 'BENCH FAIL' -e '^%Error' $(1) && \
                grep -v -e '^FIGURE ' -e '^- ' $(1) | grep -v '^\s*$$' | tail -n 1 | grep -qx 'BENCH PASS'

# $(call bench_runs,BINARY,FOLDER,RUNS) runs every plusargs string and lists failures
define bench_runs
	@failed=""; \
	for run in $(3); do \
	  name=$${run#+}; log=$(2)/$${name//[=+]/_}.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_PIN) $(1) +verilator+seed+1 $$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  cpu=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	  if $(call bench_verdict,$$log); then verdict=PASS; else verdict=FAIL; failed="$$failed $$run"; fi; \
	  printf '%-24s %s  cpu %6s s  %s\n' "$$run" $$verdict "$$cpu" "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	test -z "$$failed" || { echo "failing runs:$$failed"; exit 1; }
endef

# $(call bench_sim,TOP,FILES,FOLDER,RUNS) runs the same list in the simulator
define bench_sim
	@failed=""; \
	for run in $(4); do \
	  name=$${run#+}; log=$(3)/sim_$${name//[=+]/_}.log; \
	  $(BENCH_PIN) $(SIM) $(2) --top $(1) $(SIM_ARGS) --timescale 1ns/1ps --cache $(3)/sim_cache $$run \
	    +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  if $(call bench_verdict,$$log); then verdict=PASS; else verdict=FAIL; failed="$$failed $$run"; fi; \
	  printf '%-24s %s (simulator)\n' "$$run" $$verdict; \
	done; \
	test -z "$$failed" || { echo "failing runs in the simulator:$$failed"; exit 1; }
endef

.PHONY: bench bench-tile bench-grad bench-tile-verilator bench-tile-sim \
        bench-grad-verilator bench-grad-sim

bench: bench-tile bench-grad

bench-tile: bench-tile-verilator bench-tile-sim
bench-grad: bench-grad-verilator bench-grad-sim

# -----------------------------------------------------------------------------
# Tile
# -----------------------------------------------------------------------------

$(BENCH_BUILD)/tile/attn_tile_tb: $(TILE_BENCH)
	@mkdir -p $(BENCH_BUILD)/tile
	$(BENCH_PIN) $(BENCH_VERILATOR) --top-module attn_tile_tb -Mdir $(BENCH_BUILD)/tile \
	  -o attn_tile_tb $(TILE_BENCH) > $(BENCH_BUILD)/tile/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(BENCH_BUILD)/tile/build.log; exit 1; }

bench-tile-verilator: $(BENCH_BUILD)/tile/attn_tile_tb
	$(call bench_runs,$(BENCH_BUILD)/tile/attn_tile_tb,$(BENCH_BUILD)/tile,$(TILE_RUNS))

bench-tile-sim:
	@mkdir -p $(BENCH_BUILD)/tile
	$(call bench_sim,attn_tile_tb,$(TILE_BENCH),$(BENCH_BUILD)/tile,$(TILE_RUNS))

# -----------------------------------------------------------------------------
# Block
# -----------------------------------------------------------------------------

$(BENCH_BUILD)/grad/attn_grad_tb: $(GRAD_BENCH)
	@mkdir -p $(BENCH_BUILD)/grad
	$(BENCH_PIN) $(BENCH_VERILATOR) --top-module attn_grad_tb -Mdir $(BENCH_BUILD)/grad \
	  -o attn_grad_tb $(GRAD_BENCH) > $(BENCH_BUILD)/grad/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(BENCH_BUILD)/grad/build.log; exit 1; }

bench-grad-verilator: $(BENCH_BUILD)/grad/attn_grad_tb
	$(call bench_runs,$(BENCH_BUILD)/grad/attn_grad_tb,$(BENCH_BUILD)/grad,$(GRAD_RUNS))

bench-grad-sim:
	@mkdir -p $(BENCH_BUILD)/grad
	$(call bench_sim,attn_grad_tb,$(GRAD_BENCH),$(BENCH_BUILD)/grad,$(GRAD_RUNS))
