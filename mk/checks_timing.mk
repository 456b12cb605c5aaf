# =============================================================================
# checks_timing.mk      Own timing, clock, threshold and power checks
# =============================================================================

CHECKS_BUILD   ?= $(BUILD)/checks
CHECKS_CPUS    ?= 12-14
CHECKS_JOBS    ?= 3
CHECKS_PIN     := taskset -c $(CHECKS_CPUS)
CHECKS_CORNERS := SS TT FF

# With final the checks read the routed levels as the sign-off run leaves
# them. With place they read the placed levels with estimated parasitics.
CHECKS_INPUTS  ?= final

# The routed inputs are the sign-off runs of the 1.2 GHz configurations,
# whose parasitics and netlists the 1.1 GHz runs share
CHECKS_TILE_SIGNOFF ?= $(BUILD)/signoff/attn_tile_1200
CHECKS_GRAD_SIGNOFF ?= $(BUILD)/signoff/attn_grad_1200
CHECKS_TILE_BUILD   ?= $(BUILD)/attn_tile
CHECKS_GRAD_BUILD   ?= $(BUILD)/attn_grad
CHECKS_SRC_RTL      ?= rtl
CHECKS_SRC_MODEL    ?= model
CHECKS_SRC_TB       ?= tb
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
CHECKS_TILE_NETLIST ?= $(CHECKS_TILE_SIGNOFF)/layout/final.v
CHECKS_GRAD_NETLIST ?= $(CHECKS_GRAD_SIGNOFF)/layout/final.v
CHECKS_TILE_SPEF    ?= $(CHECKS_TILE_SIGNOFF)/parasitics/%.spef
CHECKS_GRAD_SPEF    ?= $(CHECKS_GRAD_SIGNOFF)/parasitics/%.spef
CHECKS_TILE_VIEW    ?= $(CHECKS_TILE_BUILD)/attn_tile_%.lib
CHECKS_TREE         ?= 1
endif

# The block's hand-off views exist only for the routed block
CHECKS_GRAD_VIEW    ?= $(CHECKS_GRAD_BUILD)/attn_grad_%.lib

# A % in a SPEF name stands for the corner, in a view's for slow, typical or fast
checks_tile_spef = $(subst %,$(1),$(CHECKS_TILE_SPEF))
checks_grad_spef = $(subst %,$(1),$(CHECKS_GRAD_SPEF))
checks_tile_view = $(subst %,$(call checks_view_name,$(1)),$(CHECKS_TILE_VIEW))
checks_grad_view = $(subst %,$(call checks_view_name,$(1)),$(CHECKS_GRAD_VIEW))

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
            CHECK_FLAT_SPEF=$(CHECKS_OUT)/flat_$(2).spef \
            CHECK_SDC=$(GRAD_SDC) CHECK_TILE_SDC=$(TILE_SDC) $(4) \
            $(CHECKS_PIN) sta -no_splash -exit $(1) > $(3).log 2>&1 \
          || { rm -f $(3).summary; echo "FAIL $(notdir $(3)): the session stopped, see $(3).log"; exit 1; }

CHECKS_SCRIPTS := scripts/timing/block.tcl scripts/timing/tile.tcl scripts/timing/arrivals.tcl
CHECKS_SDCS    := $(wildcard constraints/attn_*_func.sdc)

# Flat parasitics: the block's and every tile's SPEF in one, with the nets
# joined at the tiles' pins. Read one by one, the timer kept a single
# network for a net across a tile's edge and lost part of its wire (run 028).
.PRECIOUS: $(CHECKS_OUT)/flat_%.spef
$(CHECKS_OUT)/flat_%.spef: scripts/timing/merge_spef.py $(wildcard $(CHECKS_NEEDS))
	@mkdir -p $(@D)
	$(call checks_need,flat parasitics,$(CHECKS_NEEDS))
	$(CHECKS_PIN) python3 scripts/timing/merge_spef.py --block $(call checks_grad_spef,$*) \
	  --tile $(call checks_tile_spef,$*) --block-netlist $(CHECKS_GRAD_NETLIST) \
	  --tile-netlist $(CHECKS_TILE_NETLIST) -o $@.tmp > $(@D)/flat_$*.merge.log 2>&1 \
	  || { rm -f $@.tmp; echo "FAIL flat parasitics: see $(@D)/flat_$*.merge.log"; exit 1; }
	@mv $@.tmp $@

$(CHECKS_OUT)/flat_%.summary: $(CHECKS_OUT)/flat_%.spef $(CHECKS_SCRIPTS) $(CHECKS_SDCS) $(wildcard $(CHECKS_NEEDS))
	@mkdir -p $(@D)
	@echo "timing session $(notdir $(basename $@))"
	@$(call checks_session,scripts/timing/block.tcl,$*,$(@D)/flat_$*,CHECK_VIEW=flat CHECK_TABLES=0)

$(CHECKS_OUT)/model_%.summary: $(CHECKS_SCRIPTS) $(CHECKS_SDCS) $(wildcard $(CHECKS_NEEDS) $(call checks_tile_view,SS) $(call checks_tile_view,TT) $(call checks_tile_view,FF))
	@mkdir -p $(@D)
	@echo "timing session $(notdir $(basename $@))"
	@$(call checks_session,scripts/timing/block.tcl,$*,$(@D)/model_$*,CHECK_VIEW=model CHECK_TILE_LIB=$(call checks_tile_view,$*))

# Flat again, with the port delays counted from the views' reference registers
$(CHECKS_OUT)/pins_%.summary: $(CHECKS_OUT)/model_%.summary $(CHECKS_OUT)/flat_%.spef $(CHECKS_SCRIPTS) $(CHECKS_SDCS) $(wildcard $(CHECKS_NEEDS))
	@mkdir -p $(@D)
	@echo "timing session $(notdir $(basename $@))"
	@$(call checks_session,scripts/timing/block.tcl,$*,$(@D)/pins_$*,CHECK_VIEW=flat CHECK_REFERENCE=$<)

# The block at its ports, flat and on its own view, with the functional
# constraints as the views were written from them
CHECKS_PORTS_SCRIPTS := scripts/timing/ports.tcl scripts/timing/view_wrapper.py
CHECKS_WRAPPER       := $(CHECKS_OUT)/attn_grad_view.v
# The resets and the clocks that release them
CHECKS_RESETS        := rst_n clk cfg_rst_n cfg_clk

$(CHECKS_WRAPPER): $(wildcard $(CHECKS_GRAD_NETLIST)) scripts/timing/view_wrapper.py
	@mkdir -p $(@D)
	python3 scripts/timing/view_wrapper.py $(CHECKS_GRAD_NETLIST) --module attn_grad --wrapper attn_grad_view -o $@

$(CHECKS_OUT)/ports_flat_%.summary: $(CHECKS_OUT)/flat_%.spef $(CHECKS_PORTS_SCRIPTS) $(CHECKS_SDCS) $(wildcard $(CHECKS_NEEDS))
	@mkdir -p $(@D)
	@echo "timing session $(notdir $(basename $@))"
	@$(call checks_session,scripts/timing/ports.tcl,$*,$(@D)/ports_flat_$*,CHECK_VIEW=flat CHECK_RESETS="$(CHECKS_RESETS)")

$(CHECKS_OUT)/ports_model_%.summary: $(CHECKS_PORTS_SCRIPTS) $(CHECKS_SDCS) $(CHECKS_WRAPPER) \
                                     $(wildcard $(call checks_grad_view,SS) $(call checks_grad_view,TT) $(call checks_grad_view,FF))
	@mkdir -p $(@D)
	@echo "timing session $(notdir $(basename $@))"
	@$(call checks_session,scripts/timing/ports.tcl,$*,$(@D)/ports_model_$*,CHECK_VIEW=model CHECK_RESETS="$(CHECKS_RESETS)" \
	  CHECK_GRAD_LIB=$(call checks_grad_view,$*) CHECK_WRAPPER=$(CHECKS_WRAPPER))

$(CHECKS_OUT)/tile_%.summary: $(CHECKS_SCRIPTS) $(CHECKS_SDCS) $(wildcard $(CHECKS_NEEDS))
	@mkdir -p $(@D)
	@echo "timing session $(notdir $(basename $@))"
	@$(call checks_session,scripts/timing/tile.tcl,$*,$(@D)/tile_$*)

# Design rules of each level alone, in each mode: LEVEL_MODE_CORNER, with
# the block on the tile's view of the corner
CHECKS_MODES := func shift
checks_word   = $(word $(1),$(subst _, ,$(2)))
checks_slew_inputs = $(if $(filter tile,$(1)),$(CHECKS_TILE_NETLIST) $(call checks_tile_spef,$(2)),\
                       $(CHECKS_GRAD_NETLIST) $(call checks_grad_spef,$(2)) $(call checks_tile_view,$(2)))

$(CHECKS_OUT)/slew_%.summary: scripts/timing/slew.tcl $(wildcard constraints/attn_*_*.sdc) $(wildcard $(CHECKS_NEEDS))
	@mkdir -p $(@D)
	$(call checks_need,slew-check,$(call checks_slew_inputs,$(call checks_word,1,$*),$(call checks_word,3,$*)) \
	  constraints/attn_$(call checks_word,1,$*)_$(call checks_word,2,$*).sdc)
	@echo "timing session $(notdir $(basename $@))"
	@rm -f $@; env CHECK_LEVEL=attn_$(call checks_word,1,$*) CHECK_MODE=$(call checks_word,2,$*) \
	  CHECK_CORNER=$(call checks_word,3,$*) CHECK_OUT=$(@D)/slew_$* \
	  CHECK_LIBS="$(call checks_libs,$(call checks_word,3,$*))" \
	  CHECK_NETLIST=$(firstword $(call checks_slew_inputs,$(call checks_word,1,$*),$(call checks_word,3,$*))) \
	  CHECK_SPEF=$(word 2,$(call checks_slew_inputs,$(call checks_word,1,$*),$(call checks_word,3,$*))) \
	  CHECK_TILE_LIB=$(call checks_tile_view,$(call checks_word,3,$*)) \
	  CHECK_SDC=constraints/attn_$(call checks_word,1,$*)_$(call checks_word,2,$*).sdc \
	  $(CHECKS_PIN) sta -no_splash -exit scripts/timing/slew.tcl > $(@D)/slew_$*.log 2>&1 \
	  || { rm -f $@; echo "FAIL slew_$*: the session stopped, see $(@D)/slew_$*.log"; exit 1; }

CHECKS_SLEW  := $(foreach level,tile grad,$(foreach mode,$(CHECKS_MODES),$(foreach corner,$(CHECKS_CORNERS),\
                  $(CHECKS_OUT)/slew_$(level)_$(mode)_$(corner))))

CHECKS_FLAT  := $(foreach corner,$(CHECKS_CORNERS),$(CHECKS_OUT)/flat_$(corner).summary)
CHECKS_MODEL := $(foreach corner,$(CHECKS_CORNERS),$(CHECKS_OUT)/model_$(corner).summary)
CHECKS_TILE  := $(foreach corner,$(CHECKS_CORNERS),$(CHECKS_OUT)/tile_$(corner).summary)
CHECKS_PINS  := $(foreach corner,$(CHECKS_CORNERS),$(CHECKS_OUT)/pins_$(corner).summary)

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

.PHONY: flat-timing model-compare grad-model-compare clock-check slew-check slvt-share idle-power checks checks-table

flat-timing:
	@$(CHECKS_PREPARE)
	$(call checks_need,flat-timing,$(CHECKS_NEEDS))
	$(MAKE) --no-print-directory -j$(CHECKS_JOBS) $(CHECKS_FLAT)
	tclsh scripts/timing/slack.tcl $(CHECKS_FLAT)

model-compare:
	@$(CHECKS_PREPARE)
	$(call checks_need,model-compare,$(CHECKS_NEEDS) $(foreach corner,$(CHECKS_CORNERS),$(call checks_tile_view,$(corner))))
	$(MAKE) --no-print-directory -j$(CHECKS_JOBS) $(CHECKS_FLAT) $(CHECKS_PINS) $(CHECKS_MODEL)
	tclsh scripts/timing/compare.tcl $(CHECKS_AGREE_PS) \
	  $(foreach corner,$(CHECKS_CORNERS),$(CHECKS_OUT)/flat_$(corner) $(CHECKS_OUT)/pins_$(corner) $(CHECKS_OUT)/model_$(corner))

# Each port of the block's views against flat timing of the block, setup
# and hold, rise and fall, at each corner, held to the tile views' limit
grad-model-compare:
	$(call checks_need,grad-model-compare,$(CHECKS_NEEDS) $(foreach corner,$(CHECKS_CORNERS),$(call checks_grad_view,$(corner))))
	$(MAKE) --no-print-directory -j$(CHECKS_JOBS) \
	  $(foreach corner,$(CHECKS_CORNERS),$(CHECKS_OUT)/ports_flat_$(corner).summary $(CHECKS_OUT)/ports_model_$(corner).summary)
	tclsh scripts/timing/ports_compare.tcl $(CHECKS_AGREE_PS) \
	  $(foreach corner,$(CHECKS_CORNERS),$(CHECKS_OUT)/ports_flat_$(corner) $(CHECKS_OUT)/ports_model_$(corner))

clock-check:
	@$(CHECKS_PREPARE)
	$(call checks_need,clock-check,$(CHECKS_NEEDS))
	$(MAKE) --no-print-directory -j$(CHECKS_JOBS) $(CHECKS_FLAT) $(CHECKS_TILE)
	tclsh scripts/timing/clock.tcl $(foreach corner,$(CHECKS_CORNERS),$(CHECKS_OUT)/tile_$(corner) $(CHECKS_OUT)/flat_$(corner))

# Slew, capacitance and fanout of each level in each mode and corner, the
# clock network held to the SDC's clock-path limit (routed levels only)
slew-check:
	$(if $(filter place,$(CHECKS_INPUTS)),@echo "FAIL slew-check: needs the routed levels (CHECKS_INPUTS=final)"; exit 1)
	$(call checks_need,slew-check,$(CHECKS_NEEDS) $(foreach corner,$(CHECKS_CORNERS),$(call checks_tile_view,$(corner))))
	$(MAKE) --no-print-directory -j$(CHECKS_JOBS) $(addsuffix .summary,$(CHECKS_SLEW))
	tclsh scripts/timing/slew_judge.tcl $(CHECKS_SLEW)

slvt-share:
	@$(CHECKS_PREPARE)
	$(call checks_need,slvt-share,$(CHECKS_TILE_NETLIST) $(CHECKS_GRAD_NETLIST))
	python3 scripts/slvt_share.py --limit $(CHECKS_SLVT_PCT) \
	  --tile $(CHECKS_TILE_NETLIST) --block $(CHECKS_GRAD_NETLIST)

checks:
	$(MAKE) --no-print-directory -k flat-timing model-compare grad-model-compare clock-check slew-check slvt-share idle-power

# Where each target of the owner's requirements is measured
checks-table:
	@printf '%-34s %-8s %s\n' \
	  "Target" "Limit" "Check" \
	  "Flat setup and hold slack" "0 ps" "make flat-timing" \
	  "Tile ports, flat against views" "10 ps" "make model-compare" \
	  "Block ports, flat against views" "10 ps" "make grad-model-compare" \
	  "Insertion inside a tile" "380 ps" "make clock-check" \
	  "Skew inside a tile" "60 ps" "make clock-check" \
	  "Insertion, block root to register" "650 ps" "make clock-check" \
	  "Skew across the block" "120 ps" "make clock-check" \
	  "Clock-path slew, both levels" "75 ps" "make slew-check" \
	  "SLVT share of cells" "25 %" "make slvt-share" \
	  "Utilization at each level" "68 %" "make tile-check grad-check" \
	  "Channels between tiles" "10 um" "make grad-check" \
	  "Idle power against full load" "15 %" "make idle-power"

# -----------------------------------------------------------------------------
# Idle power
# -----------------------------------------------------------------------------

# Each tile's power comes from its routed netlist under the tile testbench,
# the stream run for load and the idle run for idle. The top's own power
# comes from the block testbench's workload windows, with the tiles as their
# timing views. The block is twelve tiles and the top, at the typical corner.
# Kit models exist for RVT only; function and pins are the same at every
# threshold, so the simulated copies name RVT cells and drop taps, fill and
# decap.
CHECKS_POWER         := $(CHECKS_BUILD)/power
CHECKS_POWER_TILES   := 12
CHECKS_POWER_TIMEOUT ?= 1800
CHECKS_POWER_MODELS  := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
                          asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
                          asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
CHECKS_POWER_COMMON  := $(CHECKS_SRC_RTL)/attn_pkg.sv $(CHECKS_SRC_RTL)/attn_exp2_table_pkg.sv \
                        $(CHECKS_SRC_MODEL)/attn_model_pkg.sv $(CHECKS_SRC_TB)/attn_tb_pkg.sv
CHECKS_POWER_NEEDS    = $(CHECKS_TILE_NETLIST) $(CHECKS_GRAD_NETLIST) $(call checks_tile_spef,TT) \
                        $(call checks_grad_spef,TT) $(call checks_tile_view,TT)

$(CHECKS_POWER)/netlists/%.v: $(wildcard $(CHECKS_TILE_NETLIST) $(CHECKS_GRAD_NETLIST))
	@mkdir -p $(@D)
	sed -E -e '/^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* +[^ ]+ +\( *\);$$/d' \
	  -e 's/^( *[A-Za-z0-9_]+_ASAP7_75t_)(SL|L) /\1R /' \
	  $(if $(filter attn_tile,$*),$(CHECKS_TILE_NETLIST),$(CHECKS_GRAD_NETLIST)) > $@
	! grep -qE '^ *[A-Za-z0-9_]+_ASAP7_75t_S?L ' $@

# $(call checks_power_sim,TOP,FILES,PLUSARGS,LOG) runs a netlist bench. The
# kit's models go last, because their timescale would otherwise carry over
# into the bench and round its clock to 10 ps.
checks_power_sim = (cd $(CHECKS_POWER) && $(CHECKS_PIN) timeout $(CHECKS_POWER_TIMEOUT) \
                     $(SIM) $(SIM_ARGS) $(SIM_NETLIST_ARGS) $(call sim_threads,1) --cache sim_cache \
                     $(abspath $(CHECKS_POWER_COMMON) $(2)) $(CHECKS_POWER_MODELS) --top $(1) \
                     +period_ns=$(BENCH_PERIOD) $(3) > $(4) 2>&1)

# $(call checks_power_verdict,LOG) holds when the bench passed
checks_power_verdict = grep -qx 'BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1)

# Tile windows: the bench picks them and prints their edges
CHECKS_POWER_TILE_RUN_load := +test=stream +window=load
CHECKS_POWER_TILE_RUN_idle := +test=idle +window=idle

$(CHECKS_POWER)/tile_%.window: $(CHECKS_POWER)/netlists/attn_tile.v scripts/power/tile_window.sv $(CHECKS_POWER_COMMON) $(CHECKS_SRC_TB)/attn_tile_tb.sv
	@echo "tile $* window"
	@rm -f $@; $(call checks_power_sim,tile_window,$(CHECKS_SRC_TB)/attn_tile_tb.sv scripts/power/tile_window.sv $(CHECKS_POWER)/netlists/attn_tile.v,\
	  $(CHECKS_POWER_TILE_RUN_$*) +window_file=tile_$*.vcd,tile_$*.log) \
	  || { tail -n 5 $(CHECKS_POWER)/tile_$*.log; echo "FAIL idle-power: the tile's $* run stopped"; exit 1; }
	@$(call checks_power_verdict,$(CHECKS_POWER)/tile_$*.log) \
	  || { tail -n 5 $(CHECKS_POWER)/tile_$*.log; echo "FAIL idle-power: the tile's $* run failed"; exit 1; }
	@set -- $$(sed -n 's/^POWER WINDOW $* \([0-9.]*\) \([0-9.]*\) cycles \([0-9]*\) beats \([0-9]*\)$$/\1 \2 \3 \4/p' $(CHECKS_POWER)/tile_$*.log); \
	test $$# -eq 4 || { echo "FAIL idle-power: no $* window in $(CHECKS_POWER)/tile_$*.log"; exit 1; }; \
	if test $* = load; then test $$4 -gt 0; else test $$4 -eq 0; fi \
	  || { echo "FAIL idle-power: $$4 k/v beats in the tile's $* window"; exit 1; }; \
	echo "tile $* window $$1 to $$2 ns, $$3 cycles, $$4 with a k/v beat"; echo "$$1 $$2" > $@

# Top windows: the workload's own figures, read from a run without a dump
$(CHECKS_POWER)/workload.log: $(CHECKS_POWER)/netlists/attn_tile.v $(CHECKS_POWER)/netlists/attn_grad.v \
                              scripts/power/power_top.sv $(CHECKS_POWER_COMMON) $(CHECKS_SRC_TB)/attn_grad_tb.sv
	@echo "block workload"
	@$(call checks_power_sim,power_top,$(CHECKS_SRC_TB)/attn_grad_tb.sv scripts/power/power_top.sv $(CHECKS_POWER)/netlists/attn_grad.v $(CHECKS_POWER)/netlists/attn_tile.v,\
	  +test=workload,workload.log.part) || true
	@$(call checks_power_verdict,$@.part) && mv $@.part $@ \
	  || { tail -n 5 $@.part; echo "FAIL idle-power: the workload failed on the netlist"; exit 1; }

# $(call checks_figure,LOG,NAME) reads one figure of the bench
checks_figure = $$(sed -n 's/^FIGURE $(2) \([0-9.]*\)$$/\1/p' $(1))

$(CHECKS_POWER)/top.windows: $(CHECKS_POWER)/workload.log
	@printf 'load %s %s\nidle %s %s\n' $(call checks_figure,$<,load_start_ns) $(call checks_figure,$<,load_end_ns) \
	  $(call checks_figure,$<,idle_start_ns) $(call checks_figure,$<,idle_end_ns) > $@
	@test $$(wc -w < $@) -eq 6 || { rm -f $@; echo "FAIL idle-power: no windows in $<"; exit 1; }

$(CHECKS_POWER)/top_%.window: $(CHECKS_POWER)/top.windows
	@set -- $$(sed -n 's/^$* \([0-9.]*\) \([0-9.]*\)$$/\1 \2/p' $<); \
	test $$# -eq 2 || { echo "FAIL idle-power: no $* window in $<"; exit 1; }; \
	echo "top $* window $$1 to $$2 ns"; \
	$(call checks_power_sim,power_top,$(CHECKS_SRC_TB)/attn_grad_tb.sv scripts/power/power_top.sv $(CHECKS_POWER)/netlists/attn_grad.v $(CHECKS_POWER)/netlists/attn_tile.v,\
	  +test=workload +window_from_ns=$$1 +window_to_ns=$$2 +window_file=top_$*.vcd,top_$*.log); \
	grep -q '^POWER WINDOW' $(CHECKS_POWER)/top_$*.log \
	  || { tail -n 5 $(CHECKS_POWER)/top_$*.log; echo "FAIL idle-power: the top's $* window did not close"; exit 1; }; \
	echo "$$1 $$2" > $@

# Activity on every cell pin, from the nets of the dump
CHECKS_POWER_SCOPE_tile := tile_window.tb.dut
CHECKS_POWER_SCOPE_top  := power_top.tb.dut
CHECKS_POWER_MODULE_tile := attn_tile
CHECKS_POWER_MODULE_top  := attn_grad

$(CHECKS_POWER)/%.saif: $(CHECKS_POWER)/%.window scripts/power/vcd_saif.py
	@set -- $$(cat $<); \
	python3 scripts/power/vcd_saif.py $(CHECKS_POWER)/$*.vcd $@.part --from-ns $$1 --to-ns $$2 \
	  --scope $(CHECKS_POWER_SCOPE_$(firstword $(subst _, ,$*))) --top $(CHECKS_POWER_MODULE_$(firstword $(subst _, ,$*))) \
	  --netlist $(CHECKS_POWER)/netlists/$(CHECKS_POWER_MODULE_$(firstword $(subst _, ,$*))).v \
	  && mv $@.part $@ || { rm -f $@.part; echo "FAIL idle-power: no activity for $*"; exit 1; }

.SECONDARY: $(foreach level,tile top,$(foreach window,load idle,$(CHECKS_POWER)/$(level)_$(window).saif $(CHECKS_POWER)/$(level)_$(window).window))

$(CHECKS_POWER)/%.summary: $(CHECKS_POWER)/%.saif scripts/power/power.tcl $(wildcard $(CHECKS_POWER_NEEDS))
	@echo "power session $*"
	@rm -f $@; env CHECK_OUT=$(CHECKS_POWER)/$* CHECK_LEVEL=$(firstword $(subst _, ,$*)) CHECK_LIBS="$(call checks_libs,TT)" \
	  CHECK_TREE=$(CHECKS_TREE) CHECK_TILE_NETLIST=$(CHECKS_TILE_NETLIST) CHECK_GRAD_NETLIST=$(CHECKS_GRAD_NETLIST) \
	  CHECK_TILE_SPEF=$(call checks_tile_spef,TT) CHECK_GRAD_SPEF=$(call checks_grad_spef,TT) CHECK_TILE_VIEW=$(call checks_tile_view,TT) \
	  CHECK_SDC=$(if $(filter tile_%,$*),$(TILE_SDC),$(GRAD_SDC)) CHECK_SAIF=$< \
	  CHECK_SCOPE=$(subst .,/,$(CHECKS_POWER_SCOPE_$(firstword $(subst _, ,$*)))) CHECK_WINDOW=$$(tr ' ' , < $(CHECKS_POWER)/$*.window) \
	  $(CHECKS_PIN) sta -no_splash -exit scripts/power/power.tcl > $(CHECKS_POWER)/$*_power.log 2>&1 \
	  || { rm -f $@; echo "FAIL idle-power: the $* session stopped, see $(CHECKS_POWER)/$*_power.log"; exit 1; }

CHECKS_POWER_SUMMARIES := $(foreach level,tile top,$(foreach window,load idle,$(CHECKS_POWER)/$(level)_$(window).summary))

idle-power:
	$(call checks_need,idle-power,$(CHECKS_POWER_NEEDS))
	$(MAKE) --no-print-directory -j$(CHECKS_JOBS) $(CHECKS_POWER_SUMMARIES)
	tclsh scripts/power/idle_share.tcl $(CHECKS_IDLE_PCT) $(CHECKS_POWER_TILES) \
	  $(foreach level,tile top,$(foreach window,load idle,$(CHECKS_POWER)/$(level)_$(window)))
