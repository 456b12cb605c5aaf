# =============================================================================
# flow.mk      Physical flow of tile and block
# =============================================================================

include tools/flow.mk

FLOW_CPUS      ?= 0-7
FLOW_THREADS   ?= 8
FLOW_PIN       := taskset -c $(FLOW_CPUS)
FLOW_SCRIPTS   := flow/scripts
ASAP7          := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB      := $(ASAP7)/lib/NLDM
ASAP7_LEF      := $(ASAP7)/lef

TILE_BUILD     ?= $(BUILD)/attn_tile
GRAD_BUILD     ?= $(BUILD)/attn_grad
TILE_STAMPS    := $(TILE_BUILD)/stamps
GRAD_STAMPS    := $(GRAD_BUILD)/stamps

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stage depends on the stamp of its sources and settings, which keeps its
# date until their content changes, so a fresh checkout or a re-saved file
# reruns nothing. Stamps are refreshed as the makefiles are read.
STAMP_TOOL     := scripts/stamp.sh
STAMP_FLAGS    := $(firstword -$(MAKEFLAGS))
STAMP_DRY      := $(if $(findstring n,$(STAMP_FLAGS))$(findstring q,$(STAMP_FLAGS)),--dry)

# $(call stamp,STAMPS,NAME,FILES,SETTINGS) names the stamp of FILES and
# SETTINGS. A dry run only compares, so a changed stamp gets a rule that
# shows its refresh, and a missing one gives way to its edited files.
stamp = $(call stamp_state,$(1)/$(2).sha256,$(strip $(3)),$(strip $(4)),$(shell \
          $(STAMP_TOOL) $(STAMP_DRY) $(1)/$(2).sha256 '$(strip $(4))' $(3)))

stamp_state = $(strip \
                $(if $(filter same new changed missing,$(firstword $(4))),,$(error $(1): no stamp from $(STAMP_TOOL))) \
                $(if $(STAMP_DRY),$(if $(filter changed,$(4)),$(eval $(call stamp_refresh,$(1),$(2),$(3))))) \
                $(if $(filter missing,$(firstword $(4))),$(wordlist 2,$(words $(4)),$(4)),$(1)))

define stamp_refresh
$(1): stamp-refresh
	$(STAMP_TOOL) $(1) '$(3)' $(2)
endef

.PHONY: stamp-refresh

# -----------------------------------------------------------------------------
# Sources and constraints
# -----------------------------------------------------------------------------

# FLOW_RTL may name a frozen copy of rtl/, such as one that flow-snapshot
# takes of the last commit
FLOW_RTL       ?= rtl
FLOW_SOURCES   := $(sort $(wildcard $(FLOW_RTL)/*.sv))
TILE_SOURCES   ?= $(FLOW_SOURCES)
GRAD_SOURCES   ?= $(FLOW_SOURCES)
TILE_SDC       ?= $(firstword $(wildcard constraints/attn_tile_func.sdc) $(BUILD)/constraints/attn_tile_func.sdc)
GRAD_SDC       ?= $(firstword $(wildcard constraints/attn_grad_func.sdc) $(BUILD)/constraints/attn_grad_func.sdc)

# Slow corner, three thresholds; RVT first sets the units
SLOW_LIBS      := $(foreach vt,R L SL,\
                    $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
                    $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                    $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
                    $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                    $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
SLOW_LEFS      := $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
                  $(foreach vt,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Scan flops come in by the layout's swap, so synthesis leaves them out
SYNTH_BARRED   := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*

# Leakier thresholds cost this share more in synthesis, which holds SLVT
# to the paths that need it
FLOW_LEAK_PRICE ?= 0.04

# Synthesis settings that its stamps hold. The core list and thread count
# are left out, because they do not change the netlist.
SYNTH_STAMPED  := $(SYNTH_RUN) $(SLOW_LIBS) $(SLOW_LEFS) $(SYNTH_BARRED) $(FLOW_LEAK_PRICE)

.PHONY: flow-snapshot
flow-snapshot:
	mkdir -p $(BUILD)/rtl/$(shell git rev-parse --short HEAD)
	git archive HEAD rtl | tar -x -C $(BUILD)/rtl/$(shell git rev-parse --short HEAD)
	@echo FLOW_RTL=$(BUILD)/rtl/$(shell git rev-parse --short HEAD)/rtl

# -----------------------------------------------------------------------------
# Stock flow
# -----------------------------------------------------------------------------

# $(call orfs,LEVEL,BUILD) runs the stock flow with every folder in BUILD
orfs = $(FLOW_PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_TOOLS) \
         DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk FLOW_BUILD=$(CURDIR)/$(2) \
         WORK_HOME=$(CURDIR)/$(2) RESULTS_DIR=$(CURDIR)/$(2) LOG_DIR=$(CURDIR)/$(2)/logs \
         REPORTS_DIR=$(CURDIR)/$(2)/reports OBJECTS_DIR=$(CURDIR)/$(2)/objects \
         NUM_CORES=$(FLOW_THREADS)

FLOORPLAN_SCRIPTS := $(addprefix $(FLOW_SCRIPTS)/,floorplan.tcl pins.tcl scan.tcl taps.tcl pdn_pins.tcl)
PLACE_SCRIPTS     := $(addprefix $(FLOW_SCRIPTS)/,scan.tcl place_stitch.tcl spares.tcl place_report.tcl)

# $(call def,BUILD,STAGE) writes STAGE.def beside STAGE.odb
def = $(FLOW_PIN) env FLOW_ODB=$(1)/$(2).odb FLOW_DEF=$(1)/$(2).def \
        $(PNR_RUN) $(FLOW_SCRIPTS)/write_def.tcl > $(1)/logs/$(2)_def.log 2>&1

# $(call image,BUILD,STAGE,LEFS,WIDTH) draws STAGE.def into STAGE.png
image = env QT_QPA_PLATFORM=offscreen FLOW_DEF=$(1)/$(2).def FLOW_PNG=$(1)/$(2).png FLOW_PNG_WIDTH=$(4) \
          FLOW_LEFS="$(SLOW_LEFS) $(3)" openroad -exit -no_splash $(FLOW_SCRIPTS)/image.tcl \
          > $(1)/logs/$(2)_image.log 2>&1

# -----------------------------------------------------------------------------
# Tile
# -----------------------------------------------------------------------------

TILE_ORFS      = $(call orfs,attn_tile,$(TILE_BUILD)) SDC_FILE=$(CURDIR)/$(TILE_SDC)

.PHONY: tile-synth tile-floorplan tile-place tile-abstract tile-image tile-check
tile-synth: $(TILE_BUILD)/1_synth.odb
tile-floorplan: $(TILE_BUILD)/2_floorplan.def
tile-place: $(TILE_BUILD)/3_place.def
tile-abstract: $(TILE_BUILD)/attn_tile.lef
tile-image: $(TILE_BUILD)/3_place.png

# $(call synth,TOP,NETLIST,BUILD,SOURCES,SDC,BLACKBOXES,MACRO_LIBS,EXTRA_ENV)
synth = $(FLOW_PIN) env SYNTH_TOP=$(1) SYNTH_NETLIST=$(2) SYNTH_REPORTS=$(3)/reports \
          SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(7)" SYNTH_LEFS="$(SLOW_LEFS)" \
          SYNTH_DONT_USE="$(SYNTH_BARRED)" SYNTH_BLACKBOXES="$(6)" SYNTH_INCLUDE=$(FLOW_RTL) \
          SYNTH_SOURCES="$(4)" SYNTH_SDC=$(5) SYNTH_THREADS=$(FLOW_THREADS) \
          SYNTH_EFFORT=high SYNTH_LEAK_PRICE=$(FLOW_LEAK_PRICE) $(8) $(SYNTH_RUN) > $(3)/logs/synth.log 2>&1

# Stamps of the tile's stages
TILE_SYNTH_STAMP     := $(call stamp,$(TILE_STAMPS),synth,$(TILE_SOURCES) $(TILE_SDC) $(SYNTH_SCRIPT),attn_tile $(SYNTH_STAMPED))
TILE_UNITS_STAMP     := $(call stamp,$(TILE_STAMPS),units,$(TILE_SOURCES) $(TILE_SDC) $(SYNTH_SCRIPT),attn_tile $(SYNTH_STAMPED) by unit)
TILE_NETLIST_STAMP   := $(call stamp,$(TILE_STAMPS),synth_odb,flow/attn_tile/config.mk,$(PNR_EXE))
TILE_FLOORPLAN_STAMP := $(call stamp,$(TILE_STAMPS),floorplan,flow/attn_tile/config.mk $(FLOORPLAN_SCRIPTS) $(FLOW_SCRIPTS)/pdn.tcl,$(PNR_EXE))
TILE_PLACE_STAMP     := $(call stamp,$(TILE_STAMPS),place,$(PLACE_SCRIPTS) $(PNR_PLACE_HOOK),$(PNR_EXE))

$(TILE_BUILD)/1_synth.v: $(TILE_SYNTH_STAMP)
	mkdir -p $(TILE_BUILD)/logs $(TILE_BUILD)/reports
	$(call synth,attn_tile,$@,$(TILE_BUILD),$(TILE_SOURCES),$(TILE_SDC))

# Cells by unit, from a build that keeps the units apart
count_units = awk '/^ *[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ / { name = $$2; sub(/^\\/, "", name); \
                unit = (name ~ /^u_[a-z_]+\./) ? substr(name, 1, index(name, ".") - 1) : "top level"; \
                count[unit]++; total++ } \
              END { for (unit in count) printf "%-20s %7d\n", unit, count[unit]; printf "%-20s %7d\n", "total", total }' \
                $(1) | sort -k2 -n -r > $(2)

.PHONY: tile-units
tile-units: $(TILE_BUILD)/units/cells_by_unit.txt
$(TILE_BUILD)/units/cells_by_unit.txt: $(TILE_UNITS_STAMP)
	mkdir -p $(TILE_BUILD)/units/logs $(TILE_BUILD)/units/reports
	$(call synth,attn_tile,$(TILE_BUILD)/units/attn_tile.v,$(TILE_BUILD)/units,$(TILE_SOURCES),$(TILE_SDC),,,SYNTH_BY_UNIT=1)
	$(call count_units,$(TILE_BUILD)/units/attn_tile.v,$@)

$(TILE_BUILD)/1_synth.odb: $(TILE_BUILD)/1_synth.v $(TILE_NETLIST_STAMP)
	$(TILE_ORFS) do-yosys do-1_synth

$(TILE_BUILD)/2_floorplan.odb: $(TILE_BUILD)/1_synth.odb $(TILE_FLOORPLAN_STAMP)
	$(TILE_ORFS) do-floorplan

$(TILE_BUILD)/3_place.odb: $(TILE_BUILD)/2_floorplan.odb $(TILE_PLACE_STAMP)
	$(TILE_ORFS) do-place

$(TILE_BUILD)/%.def: $(TILE_BUILD)/%.odb
	$(call def,$(TILE_BUILD),$*)

$(TILE_BUILD)/%.png: $(TILE_BUILD)/%.def
	$(call image,$(TILE_BUILD),$*,,1000)

# The check takes the placed DEF as it stands and builds nothing
TILE_CHECK_DEF    ?= $(TILE_BUILD)/3_place.def
TILE_CHECK_CONFIG ?= flow/attn_tile/config.mk

tile-check:
	env CHECK_LEVEL=tile CHECK_DEF=$(TILE_CHECK_DEF) CHECK_LEFS="$(SLOW_LEFS)" CHECK_CONFIG=$(TILE_CHECK_CONFIG) \
	  openroad -exit -no_splash scripts/check_floorplan.tcl

# -----------------------------------------------------------------------------
# Block
# -----------------------------------------------------------------------------

GRAD_ORFS      = $(call orfs,attn_grad,$(GRAD_BUILD)) SDC_FILE=$(CURDIR)/$(GRAD_SDC) \
                   TILE_BUILD=$(CURDIR)/$(TILE_BUILD)

.PHONY: grad-synth grad-floorplan grad-place grad-image grad-check
grad-synth: $(GRAD_BUILD)/1_synth.odb
grad-floorplan: $(GRAD_BUILD)/2_floorplan.def
grad-place: $(GRAD_BUILD)/3_place.def
grad-image: $(GRAD_BUILD)/3_place.png

# Stamps of the block's stages
GRAD_SYNTH_STAMP     := $(call stamp,$(GRAD_STAMPS),synth,$(GRAD_SOURCES) $(GRAD_SDC) $(SYNTH_SCRIPT),attn_grad $(SYNTH_STAMPED))
GRAD_UNITS_STAMP     := $(call stamp,$(GRAD_STAMPS),units,$(GRAD_SOURCES) $(GRAD_SDC) $(SYNTH_SCRIPT),attn_grad $(SYNTH_STAMPED) by unit)
GRAD_NETLIST_STAMP   := $(call stamp,$(GRAD_STAMPS),synth_odb,flow/attn_grad/config.mk,$(PNR_EXE))
GRAD_FLOORPLAN_STAMP := $(call stamp,$(GRAD_STAMPS),floorplan,flow/attn_grad/config.mk $(FLOORPLAN_SCRIPTS) $(FLOW_SCRIPTS)/pdn_grad.tcl,$(PNR_EXE))
GRAD_PLACE_STAMP     := $(call stamp,$(GRAD_STAMPS),place,$(PLACE_SCRIPTS) $(PNR_PLACE_HOOK),$(PNR_EXE))

# The tile's views enter the block by content as well, because a copy or
# a touch of the tile's build leaves them newer than the block. Each view
# is hashed once it is newer than its check mark, and its stamp is
# rewritten only when the digest differs.
GRAD_TILE_LIB_STAMP  := $(GRAD_STAMPS)/tile_lib.sha256
GRAD_TILE_LEF_STAMP  := $(GRAD_STAMPS)/tile_lef.sha256

$(GRAD_STAMPS)/tile_lib.check: $(TILE_BUILD)/attn_tile_slow.lib
$(GRAD_STAMPS)/tile_lef.check: $(TILE_BUILD)/attn_tile.lef
$(GRAD_STAMPS)/tile_%.check:
	+@$(STAMP_TOOL) $(GRAD_STAMPS)/tile_$*.sha256 '' $^ > /dev/null && touch $@

# The empty recipe, run even by make -n, has make read the stamp's date
# again after the check
$(GRAD_STAMPS)/tile_%.sha256: $(GRAD_STAMPS)/tile_%.check
	+@

# The tile is a black box with the timing of its placed view
$(GRAD_BUILD)/1_synth.v: $(GRAD_SYNTH_STAMP) $(GRAD_TILE_LIB_STAMP)
	mkdir -p $(GRAD_BUILD)/logs $(GRAD_BUILD)/reports
	$(call synth,attn_grad,$@,$(GRAD_BUILD),$(GRAD_SOURCES),$(GRAD_SDC),attn_tile,$(TILE_BUILD)/attn_tile_slow.lib)

.PHONY: grad-units
grad-units: $(GRAD_BUILD)/units/cells_by_unit.txt
$(GRAD_BUILD)/units/cells_by_unit.txt: $(GRAD_UNITS_STAMP) $(GRAD_TILE_LIB_STAMP)
	mkdir -p $(GRAD_BUILD)/units/logs $(GRAD_BUILD)/units/reports
	$(call synth,attn_grad,$(GRAD_BUILD)/units/attn_grad.v,$(GRAD_BUILD)/units,$(GRAD_SOURCES),$(GRAD_SDC),attn_tile,$(TILE_BUILD)/attn_tile_slow.lib,SYNTH_BY_UNIT=1)
	$(call count_units,$(GRAD_BUILD)/units/attn_grad.v,$@)

$(GRAD_BUILD)/1_synth.odb: $(GRAD_BUILD)/1_synth.v $(GRAD_NETLIST_STAMP) $(GRAD_TILE_LIB_STAMP) $(GRAD_TILE_LEF_STAMP)
	$(GRAD_ORFS) do-yosys do-1_synth

$(GRAD_BUILD)/2_floorplan.odb: $(GRAD_BUILD)/1_synth.odb $(GRAD_FLOORPLAN_STAMP)
	$(GRAD_ORFS) do-floorplan

$(GRAD_BUILD)/3_place.odb: $(GRAD_BUILD)/2_floorplan.odb $(GRAD_PLACE_STAMP)
	$(GRAD_ORFS) do-place

$(GRAD_BUILD)/%.def: $(GRAD_BUILD)/%.odb
	$(call def,$(GRAD_BUILD),$*)

$(GRAD_BUILD)/%.png: $(GRAD_BUILD)/%.def
	$(call image,$(GRAD_BUILD),$*,$(TILE_BUILD)/attn_tile.lef,4000)

GRAD_CHECK_DEF    ?= $(GRAD_BUILD)/3_place.def
GRAD_CHECK_CONFIG ?= flow/attn_grad/config.mk

grad-check:
	env CHECK_LEVEL=block CHECK_DEF=$(GRAD_CHECK_DEF) CHECK_LEFS="$(SLOW_LEFS) $(TILE_BUILD)/attn_tile.lef" \
	  CHECK_CONFIG=$(GRAD_CHECK_CONFIG) CHECK_INTERFACE=doc/interface.rst \
	  openroad -exit -no_splash scripts/check_floorplan.tcl
