# =============================================================================
# sim_checks.mk      Simulator options of the scan and X checks
# =============================================================================

# Netlists run on the kit's cell models with their specify blocks off
SIM_NETLIST_ARGS := -nospecify --timescale 1ns/1ps

# RTL runs in four states from an all-X start, the simulator's default
SIM_XCHECK_ARGS  := --timescale 1ns/1ps

# $(call sim_threads,N) and $(call sim_plusargs,FILE)
sim_threads       = --threads $(1)
sim_plusargs      = -f $(1)
