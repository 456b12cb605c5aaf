# =============================================================================
# probes.mk      Probe of the scalar unit's held key flags
# =============================================================================

# The tile bench runs with a probe bound into the
# scalar unit, once on the design and once on a copy whose enable_held
# takes in_enable at every edge (the sign-off's tile control mutant 107).
# The check passes when every design run passes and the probe fails at
# least one run of the mutant.
PROBE_BUILD    := $(BUILD)/probe_hold
PROBE_FILE     := tests/probes/attn_scalar_hold_probe.sv
PROBE_MUTANT   := tests/cases/scalar_hold_mutant.patch

# $(call probe_files,RTL) lists the tile bench on RTL with the probe. The
# mutant copy holds the sources' names, and need not exist yet.
PROBE_NAMES    := $(filter-out attn_pkg.sv attn_exp2_table_pkg.sv,$(notdir $(sort $(wildcard rtl/*.sv))))
probe_files = $(1)/attn_pkg.sv $(1)/attn_exp2_table_pkg.sv $(addprefix $(1)/,$(PROBE_NAMES)) \
              tests/models/ICGx1_ASAP7_75t_R.sv model/attn_model_pkg.sv \
              tb/attn_tb_pkg.sv tb/attn_tile_tb.sv $(PROBE_FILE)

# $(call probe_build,NAME,RTL) builds the bench into $(PROBE_BUILD)/NAME
probe_build = $(BENCH_PIN) $(BENCH_VERILATOR) --top-module attn_tile_tb -Mdir $(PROBE_BUILD)/$(1) \
                -o attn_tile_tb $(call probe_files,$(2)) > $(PROBE_BUILD)/$(1)/build.log 2>&1 \
              || { grep -m 20 '%Error' $(PROBE_BUILD)/$(1)/build.log; exit 1; }

.PHONY: probe-hold
probe-hold:
	rm -rf $(PROBE_BUILD)
	mkdir -p $(PROBE_BUILD)/design $(PROBE_BUILD)/mutant
	cp -r rtl $(PROBE_BUILD)/mutant/
	patch -p1 --fuzz=0 --no-backup-if-mismatch --batch -d $(PROBE_BUILD)/mutant < $(PROBE_MUTANT)
	$(call probe_build,design,rtl)
	$(call probe_build,mutant,$(PROBE_BUILD)/mutant/rtl)
	@failed=""; seen=""; \
	for run in $(TILE_RUNS); do \
	  name=$${run#+}; name=$${name//[=+]/_}; \
	  for build in design mutant; do \
	    log=$(PROBE_BUILD)/$$build/$$name.log; \
	    $(BENCH_PIN) $(PROBE_BUILD)/$$build/attn_tile_tb +verilator+seed+1 $$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  done; \
	  if $(call bench_verdict,$(PROBE_BUILD)/design/$$name.log); then design=PASS; else design=FAIL; failed="$$failed $$run"; fi; \
	  if grep -q 'hold probe:' $(PROBE_BUILD)/mutant/$$name.log; then mutant=caught; seen="$$seen $$run"; else mutant=missed; fi; \
	  printf '%-18s design %s  mutant %s\n' $$run $$design $$mutant; \
	done; \
	test -z "$$failed" || { echo "FAIL probe-hold: design runs failed:$$failed"; exit 1; }; \
	test -n "$$seen" || { echo "FAIL probe-hold: the probe caught the mutant in no run"; exit 1; }; \
	echo "PASS probe-hold: the probe caught the mutant in$$seen"
