# =============================================================================
# flow.mk      Synthesis and layout commands of the physical flow
# =============================================================================

# Synthesis
# One run of the script synthesizes one level; the settings come in the
# environment (SYNTH_TOP, SYNTH_SOURCES, SYNTH_SDC, SYNTH_LIBS and so on).
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_RUN      := gatesyn $(SYNTH_SCRIPT)
SYNTH_VERSION  := gatesyn --version

# Place and route
# The stock flow runs every stage with the router in place of openroad;
# the placement report takes the router's own routing estimate, the
# block's clock trunk its own layer setting, and the timing ECO the
# router's repair of a routed database.
PNR_EXE        := /usr/local/bin/laypnr
PNR_RUN        := $(PNR_EXE) -exit -no_splash
PNR_VERSION    := $(PNR_EXE) -version
PNR_PLACE_HOOK := $(CURDIR)/tools/hooks/place_routability.tcl
PNR_HTREE_HOOK := $(CURDIR)/tools/hooks/htree_layers.tcl
PNR_ECO_HOOK   := $(CURDIR)/tools/hooks/eco_repair.tcl
PNR_VIEWS_HOOK := $(CURDIR)/tools/hooks/views_timing.tcl
ORFS_TOOLS     := OPENROAD_EXE=$(PNR_EXE) PNR_PLACE_HOOK=$(PNR_PLACE_HOOK) PNR_HTREE_HOOK=$(PNR_HTREE_HOOK)

# Simulation and equivalence, for the version table only
SIM_VERSION    := poppy --version
EQUIV_VERSION  := eqcheck --version
