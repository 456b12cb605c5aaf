# =============================================================================
# unit_rng.mk      Unit benches of the generators and accumulate lanes
# =============================================================================

RNG_BUILD   := $(BUILD)/unit_rng
RNG_THREADS := 3
RNG_MODEL   := rtl/attn_pkg.sv rtl/attn_exp2_table_pkg.sv model/attn_model_pkg.sv

RNG_GATE        := rtl/attn_clock_gate.sv tests/models/ICGx1_ASAP7_75t_R.sv
RNG_ROUND_FILES := $(RNG_MODEL) rtl/attn_threefry_round.sv rtl/attn_round_gen.sv $(RNG_GATE) \
                   tests/unit/attn_round_gen_tb.sv
RNG_MASK_FILES  := $(RNG_MODEL) rtl/attn_threefry_round.sv rtl/attn_mask_gen.sv $(RNG_GATE) \
                   tests/unit/attn_mask_gen_tb.sv
RNG_ACCUM_FILES := $(RNG_MODEL) rtl/attn_accum_factor.sv rtl/attn_accum_element.sv rtl/attn_accum_lanes.sv \
                   tests/unit/attn_accum_lanes_tb.sv

# A run passes when its last verdict line is BENCH PASS and none is BENCH FAIL
rng_verdict = grep -E '^BENCH (PASS|FAIL)$$' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1)

# Verilator build and run: $(1) name, $(2) top, $(3) files, $(4) extra options
define rng_verilator
	@mkdir -p $(RNG_BUILD)/$(1)
	verilator --binary --timing -j $(RNG_THREADS) -Wno-fatal $(4) --Mdir $(RNG_BUILD)/$(1)/verilator \
	  --top-module $(2) -o $(2) $(3) > $(RNG_BUILD)/$(1)/verilator_build.log 2>&1 \
	  || { tail -n 40 $(RNG_BUILD)/$(1)/verilator_build.log; exit 1; }
	$(RNG_BUILD)/$(1)/verilator/$(2) | tee $(RNG_BUILD)/$(1)/verilator.log
	@$(call rng_verdict,$(RNG_BUILD)/$(1)/verilator.log)
endef

# Simulator run: $(1) name, $(2) top, $(3) files, $(4) extra options
define rng_sim
	@mkdir -p $(RNG_BUILD)/$(1)
	$(SIM) $(3) --top $(2) $(SIM_ARGS) $(4) | tee $(RNG_BUILD)/$(1)/sim.log
	@$(call rng_verdict,$(RNG_BUILD)/$(1)/sim.log)
endef

.PHONY: unit-round unit-round-verilator unit-round-sim
.PHONY: unit-mask unit-mask-verilator unit-mask-sim
.PHONY: unit-accum unit-accum-verilator unit-accum-sim unit-accum-2-verilator unit-accum-2-sim

unit-round: unit-round-verilator unit-round-sim
unit-mask: unit-mask-verilator unit-mask-sim
unit-accum: unit-accum-verilator unit-accum-sim

unit-round-verilator:
	$(call rng_verilator,round,attn_round_gen_tb,$(RNG_ROUND_FILES))

unit-round-sim:
	$(call rng_sim,round,attn_round_gen_tb,$(RNG_ROUND_FILES))

unit-mask-verilator:
	$(call rng_verilator,mask,attn_mask_gen_tb,$(RNG_MASK_FILES))

unit-mask-sim:
	$(call rng_sim,mask,attn_mask_gen_tb,$(RNG_MASK_FILES))

unit-accum-verilator:
	$(call rng_verilator,accum,attn_accum_lanes_tb,$(RNG_ACCUM_FILES))

unit-accum-sim:
	$(call rng_sim,accum,attn_accum_lanes_tb,$(RNG_ACCUM_FILES))
