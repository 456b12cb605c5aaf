# =============================================================================
# checks_timing.mk      Own timing, clock, threshold and power checks
# =============================================================================

CHECKS_BUILD   := $(BUILD)/checks
CHECKS_CPUS    ?= 12-14
CHECKS_JOBS    ?= 3
CHECKS_PIN     := taskset -c $(CHECKS_CPUS)
CHECKS_CORNERS := SS TT FF

# With final the checks read the routed levels as the sign-off run leaves
# them. With place they read the placed levels with estimated parasitics.
CHECKS_INPUTS  ?= final
CHECKS_OUT     := $(CHECKS_BUILD)/$(CHECKS_INPUTS)

# Limits (ps, %)
CHECKS_AGREE_PS := 10
CHECKS_IDLE_PCT := 15
CHECKS_SLVT_PCT := 25

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

CHECKS_LIBDIR  := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# $(call checks_libs,CORNER) lists the cell libraries of SS, TT or FF
checks_libs = $(foreach vt,R L SL,\
                $(CHECKS_LIBDIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
                $(CHECKS_LIBDIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
                $(CHECKS_LIBDIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
                $(CHECKS_LIBDIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                $(CHECKS_LIBDIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
checks_view_name = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))

ifeq ($(CHECKS_INPUTS),place)
CHECKS_TILE_NETLIST ?= $(CHECKS_BUILD)/place/attn_tile.v
CHECKS_GRAD_NETLIST ?= $(CHECKS_BUILD)/place/attn_grad.v
CHECKS_TILE_SPEF    ?= $(CHECKS_BUILD)/place/attn_tile.spef
CHECKS_GRAD_SPEF    ?= $(CHECKS_BUILD)/place/attn_grad.spef
CHECKS_TILE_VIEW    ?= $(CHECKS_BUILD)/place/attn_tile_%.lib
CHECKS_TREE         ?= 0
else
CHECKS_TILE_NETLIST ?= $(BUILD)/signoff/attn_tile/layout/final.v
CHECKS_GRAD_NETLIST ?= $(BUILD)/signoff/attn_grad/layout/final.v
CHECKS_TILE_SPEF    ?= $(BUILD)/signoff/attn_tile/parasitics/%.spef
CHECKS_GRAD_SPEF    ?= $(BUILD)/signoff/attn_grad/parasitics/%.spef
CHECKS_TILE_VIEW    ?= $(BUILD)/attn_tile/attn_tile_%.lib
CHECKS_TREE         ?= 1
endif

# A % in a SPEF name stands for the corner, in a view's for slow, typical or fast
checks_tile_spef = $(subst %,$(1),$(CHECKS_TILE_SPEF))
checks_grad_spef = $(subst %,$(1),$(CHECKS_GRAD_SPEF))
checks_tile_view = $(subst %,$(call checks_view_name,$(1)),$(CHECKS_TILE_VIEW))

CHECKS_NEEDS = $(CHECKS_TILE_NETLIST) $(CHECKS_GRAD_NETLIST) \
               $(foreach corner,$(CHECKS_CORNERS),$(call checks_tile_spef,$(corner)) $(call checks_grad_spef,$(corner)))

# Missing inputs fail the check by name instead of leaving make without a rule
# $(call checks_need,CHECK,FILES)
checks_need = @missing=""; for file in $(2); do test -s $$file || missing="$$missing $$file"; done; \
       if test -n "$$missing"; then echo "FAIL $(1): missing input$$missing"; exit 1; fi

# -----------------------------------------------------------------------------
# Placed stand-ins
# -----------------------------------------------------------------------------

# The placed DEFs are read as they stand and never rebuilt from here, so a
# stand-in is remade only when its DEF is newer.
CHECKS_PLACED := $(CHECKS_BUILD)/place
CHECKS_LEFS    = $(SLOW_LEFS)

# $(call checks_placed,CORNER,DEF,LEFS,LIBS,OUT,VIEW,LOG)
checks_placed = test -s $(2) || { echo "FAIL checks-placed: missing input $(2)"; exit 1; }; \
                made=$(or $(strip $(6)),$(strip $(5)).spef); test -s $$made -a $$made -nt $(2) || \
                env CHECK_LEFS="$(3)" CHECK_LIBS="$(4)" CHECK_DEF=$(2) CHECK_OUT=$(strip $(5)) CHECK_VIEW=$(strip $(6)) \
                  CHECK_SDC=$(TILE_SDC) CHECK_CORNER=$(call checks_view_name,$(1)) \
                  $(CHECKS_PIN) openroad -exit -no_splash scripts/timing/placed_inputs.tcl > $(7) 2>&1 \
                || { echo "FAIL checks-placed: see $(7)"; exit 1; }

.PHONY: checks-placed
checks-placed:
	@mkdir -p $(CHECKS_PLACED)
	@$(call checks_placed,SS,$(TILE_BUILD)/3_place.def,$(CHECKS_LEFS),$(call checks_libs,SS),$(CHECKS_PLACED)/attn_tile,,$(CHECKS_PLACED)/attn_tile.log)
	@$(call checks_placed,SS,$(GRAD_BUILD)/3_place.def,$(CHECKS_LEFS) $(TILE_BUILD)/attn_tile.lef,\
	  $(call checks_libs,SS) $(TILE_BUILD)/attn_tile_slow.lib,$(CHECKS_PLACED)/attn_grad,,$(CHECKS_PLACED)/attn_grad.log)
	@$(foreach corner,$(CHECKS_CORNERS),\
	  $(call checks_placed,$(corner),$(TILE_BUILD)/3_place.def,$(CHECKS_LEFS),$(call checks_libs,$(corner)),,\
	    $(CHECKS_PLACED)/attn_tile_$(call checks_view_name,$(corner)).lib,$(CHECKS_PLACED)/view_$(corner).log);)

CHECKS_PREPARE := $(if $(filter place,$(CHECKS_INPUTS)),$(MAKE) --no-print-directory checks-placed,true)

# -----------------------------------------------------------------------------
# Timing sessions, one corner each
# -----------------------------------------------------------------------------

# $(call checks_session,SCRIPT,CORNER,OUT,EXTRA_ENV) writes OUT.summary last, so a
# crashed session leaves none
checks_session = rm -f $(3).summary; \
          env CHECK_CORNER=$(2) CHECK_OUT=$(3) CHECK_LIBS="$(call checks_libs,$(2))" CHECK_TREE=$(CHECKS_TREE) \
            CHECK_TILE_NETLIST=$(CHECKS_TILE_NETLIST) CHECK_GRAD_NETLIST=$(CHECKS_GRAD_NETLIST) \
            CHECK_TILE_SPEF=$(call checks_tile_spef,$(2)) CHECK_GRAD_SPEF=$(call checks_grad_spef,$(2)) \
            CHECK_SDC=$(GRAD_SDC) CHECK_TILE_SDC=$(TILE_SDC) $(4) \
            $(CHECKS_PIN) sta -no_splash -exit $(1) > $(3).log 2>&1 \
          || { rm -f $(3).summary; echo "FAIL $(notdir $(3)): the session stopped, see $(3).log"; exit 1; }

CHECKS_SCRIPTS := scripts/timing/block.tcl scripts/timing/tile.tcl scripts/timing/arrivals.tcl
CHECKS_SDCS    := $(wildcard constraints/attn_*_func.sdc)

$(CHECKS_OUT)/flat_%.summary: $(CHECKS_SCRIPTS) $(CHECKS_SDCS) $(wildcard $(CHECKS_NEEDS))
	@mkdir -p $(@D)
	@echo "timing session $(notdir $(basename $@))"
	@$(call checks_session,scripts/timing/block.tcl,$*,$(@D)/flat_$*,CHECK_VIEW=flat)

$(CHECKS_OUT)/model_%.summary: $(CHECKS_SCRIPTS) $(CHECKS_SDCS) $(wildcard $(CHECKS_NEEDS) $(call checks_tile_view,SS) $(call checks_tile_view,TT) $(call checks_tile_view,FF))
	@mkdir -p $(@D)
	@echo "timing session $(notdir $(basename $@))"
	@$(call checks_session,scripts/timing/block.tcl,$*,$(@D)/model_$*,CHECK_VIEW=model CHECK_TILE_LIB=$(call checks_tile_view,$*))

$(CHECKS_OUT)/tile_%.summary: $(CHECKS_SCRIPTS) $(CHECKS_SDCS) $(wildcard $(CHECKS_NEEDS))
	@mkdir -p $(@D)
	@echo "timing session $(notdir $(basename $@))"
	@$(call checks_session,scripts/timing/tile.tcl,$*,$(@D)/tile_$*)

CHECKS_FLAT  := $(foreach corner,$(CHECKS_CORNERS),$(CHECKS_OUT)/flat_$(corner).summary)
CHECKS_MODEL := $(foreach corner,$(CHECKS_CORNERS),$(CHECKS_OUT)/model_$(corner).summary)
CHECKS_TILE  := $(foreach corner,$(CHECKS_CORNERS),$(CHECKS_OUT)/tile_$(corner).summary)

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

.PHONY: flat-timing model-compare clock-check slvt-share idle-power checks checks-table

flat-timing:
	@$(CHECKS_PREPARE)
	$(call checks_need,flat-timing,$(CHECKS_NEEDS))
	$(MAKE) --no-print-directory -j$(CHECKS_JOBS) $(CHECKS_FLAT)
	tclsh scripts/timing/slack.tcl $(CHECKS_FLAT)

model-compare:
	@$(CHECKS_PREPARE)
	$(call checks_need,model-compare,$(CHECKS_NEEDS) $(foreach corner,$(CHECKS_CORNERS),$(call checks_tile_view,$(corner))))
	$(MAKE) --no-print-directory -j$(CHECKS_JOBS) $(CHECKS_FLAT) $(CHECKS_MODEL)
	tclsh scripts/timing/compare.tcl $(CHECKS_AGREE_PS) $(foreach corner,$(CHECKS_CORNERS),$(CHECKS_OUT)/flat_$(corner) $(CHECKS_OUT)/model_$(corner))

clock-check:
	@$(CHECKS_PREPARE)
	$(call checks_need,clock-check,$(CHECKS_NEEDS))
	$(MAKE) --no-print-directory -j$(CHECKS_JOBS) $(CHECKS_FLAT) $(CHECKS_TILE)
	tclsh scripts/timing/clock.tcl $(foreach corner,$(CHECKS_CORNERS),$(CHECKS_OUT)/tile_$(corner) $(CHECKS_OUT)/flat_$(corner))

slvt-share:
	@$(CHECKS_PREPARE)
	$(call checks_need,slvt-share,$(CHECKS_TILE_NETLIST) $(CHECKS_GRAD_NETLIST))
	python3 scripts/slvt_share.py --limit $(CHECKS_SLVT_PCT) \
	  --tile $(CHECKS_TILE_NETLIST) --block $(CHECKS_GRAD_NETLIST)

checks:
	$(MAKE) --no-print-directory -k flat-timing model-compare clock-check slvt-share idle-power

# Where each target of the owner's requirements is measured
checks-table:
	@printf '%-34s %-8s %s\n' \
	  "Target" "Limit" "Check" \
	  "Flat setup and hold slack" "0 ps" "make flat-timing" \
	  "Tile ports, flat against views" "10 ps" "make model-compare" \
	  "Insertion inside a tile" "380 ps" "make clock-check" \
	  "Skew inside a tile" "60 ps" "make clock-check" \
	  "Insertion, block root to register" "650 ps" "make clock-check" \
	  "Skew across the block" "120 ps" "make clock-check" \
	  "SLVT share of cells" "25 %" "make slvt-share" \
	  "Utilization at each level" "68 %" "make tile-check grad-check" \
	  "Channels between tiles" "10 um" "make grad-check" \
	  "Idle power against full load" "15 %" "make idle-power"

# -----------------------------------------------------------------------------
# Idle power
# -----------------------------------------------------------------------------

# The workload runs on the final netlists, and each window's activity is
# timed at the typical corner with the typical parasitics. Kit models exist
# for RVT only; function and pins are the same at every threshold, so the
# simulated copies name RVT cells and drop taps, fill and decap.
CHECKS_POWER     := $(CHECKS_OUT)/power
CHECKS_MODELS    := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
                      asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
                      asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
CHECKS_BENCH     := rtl/attn_pkg.sv rtl/attn_exp2_table_pkg.sv model/attn_model_pkg.sv \
                    tb/attn_tb_pkg.sv tb/attn_grad_tb.sv scripts/power/power_top.sv
CHECKS_VERILATOR := verilator --binary --timing -j 2 --timescale 1ns/1ps \
                    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
                    --x-initial unique --x-assign unique --trace-saif --trace-underscore \
                    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"
CHECKS_RUN_ARGS  := +verilator+seed+1 +verilator+rand+reset+2 +test=workload +period_ns=0.909
CHECKS_SCOPE     := power_top/tb/dut

$(CHECKS_POWER)/netlists/%.v: $(wildcard $(CHECKS_TILE_NETLIST) $(CHECKS_GRAD_NETLIST))
	@mkdir -p $(@D)
	sed -E -e '/^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* +[^ ]+ +\( *\);$$/d' \
	  -e 's/^( *[A-Za-z0-9_]+_ASAP7_75t_)(SL|L) /\1R /' \
	  $(if $(filter attn_tile,$*),$(CHECKS_TILE_NETLIST),$(CHECKS_GRAD_NETLIST)) > $@
	! grep -qE '^ *[A-Za-z0-9_]+_ASAP7_75t_S?L ' $@

$(CHECKS_POWER)/power_top: scripts/power/power.vlt $(CHECKS_POWER)/netlists/attn_tile.v $(CHECKS_POWER)/netlists/attn_grad.v $(CHECKS_BENCH)
	$(CHECKS_PIN) $(CHECKS_VERILATOR) --top-module power_top -Mdir $(CHECKS_POWER)/obj -o ../power_top \
	  scripts/power/power.vlt $(CHECKS_MODELS) $(filter %.v,$^) $(CHECKS_BENCH) > $(CHECKS_POWER)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(CHECKS_POWER)/build.log; echo "FAIL idle-power: the netlist bench did not build"; exit 1; }

# The whole workload first, for the bench's verdict and its windows
$(CHECKS_POWER)/workload.log: $(CHECKS_POWER)/power_top
	$(CHECKS_PIN) $< $(CHECKS_RUN_ARGS) > $@.part 2>&1; \
	if grep -qx 'BENCH PASS' $@.part && ! grep -q 'BENCH FAIL' $@.part; then mv $@.part $@; \
	else tail -n 5 $@.part; echo "FAIL idle-power: the workload failed on the netlist"; exit 1; fi

# $(call checks_window,LOG,FROM,TO) reads a window's edges from the bench
checks_window = $$(sed -n 's/^FIGURE $(2) \([0-9.]*\)$$/\1/p' $(1)) $$(sed -n 's/^FIGURE $(3) \([0-9.]*\)$$/\1/p' $(1))

$(CHECKS_POWER)/%.saif: $(CHECKS_POWER)/workload.log scripts/power/saif_window.py
	@set -- $(if $(filter load,$*),$(call checks_window,$<,load_start_ns,load_end_ns),$(call checks_window,$<,idle_start_ns,idle_end_ns)); \
	test $$# -eq 2 || { echo "FAIL idle-power: no $* window in $<"; exit 1; }; \
	echo "$* window $$1 to $$2 ns"; \
	$(CHECKS_PIN) $(CHECKS_POWER)/power_top $(CHECKS_RUN_ARGS) +window_from_ns=$$1 +window_to_ns=$$2 \
	  +window_file=$(CHECKS_POWER)/$*_raw.saif > $(CHECKS_POWER)/$*.log 2>&1; \
	grep -q "^POWER WINDOW" $(CHECKS_POWER)/$*.log || { tail -n 5 $(CHECKS_POWER)/$*.log; echo "FAIL idle-power: the $* window did not close"; exit 1; }; \
	python3 scripts/power/saif_window.py $(CHECKS_POWER)/$*_raw.saif $@ --from-ns $$1 --to-ns $$2 && \
	echo "$$1,$$2" > $(CHECKS_POWER)/$*.window

.SECONDARY: $(CHECKS_POWER)/load.saif $(CHECKS_POWER)/idle.saif

$(CHECKS_POWER)/%.summary: $(CHECKS_POWER)/%.saif scripts/power/power.tcl
	@echo "power session $*"
	@rm -f $@; env CHECK_OUT=$(CHECKS_POWER)/$* CHECK_LIBS="$(call checks_libs,TT)" CHECK_TREE=$(CHECKS_TREE) \
	  CHECK_TILE_NETLIST=$(CHECKS_TILE_NETLIST) CHECK_GRAD_NETLIST=$(CHECKS_GRAD_NETLIST) \
	  CHECK_TILE_SPEF=$(call checks_tile_spef,TT) CHECK_GRAD_SPEF=$(call checks_grad_spef,TT) \
	  CHECK_SDC=$(GRAD_SDC) CHECK_SAIF=$< CHECK_SCOPE=$(CHECKS_SCOPE) CHECK_WINDOW=$$(cat $(CHECKS_POWER)/$*.window) \
	  $(CHECKS_PIN) sta -no_splash -exit scripts/power/power.tcl > $(CHECKS_POWER)/$*_power.log 2>&1 \
	  || { rm -f $@; echo "FAIL idle-power: the $* session stopped, see $(CHECKS_POWER)/$*_power.log"; exit 1; }

idle-power:
	@$(CHECKS_PREPARE)
	$(call checks_need,idle-power,$(CHECKS_TILE_NETLIST) $(CHECKS_GRAD_NETLIST) $(call checks_tile_spef,TT) $(call checks_grad_spef,TT))
	$(MAKE) --no-print-directory -j$(CHECKS_JOBS) $(CHECKS_POWER)/load.summary $(CHECKS_POWER)/idle.summary
	tclsh scripts/power/idle_share.tcl $(CHECKS_IDLE_PCT) $(CHECKS_POWER)/load $(CHECKS_POWER)/idle
