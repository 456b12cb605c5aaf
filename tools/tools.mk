# =============================================================================
# tools.mk      Tool commands used by the rest of the build
# =============================================================================

SIM          := poppy sim
SIM_ARGS     := --seed 1
SYNTH        := gatesyn
PNR          := laypnr
EQUIV        := eqcheck
