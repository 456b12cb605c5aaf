# =============================================================================
# equiv_stages.tcl      Flow synthesis again, with stages for eqcheck
# =============================================================================

# Stages only guide the proof and leave the netlist as the flow's own run
# writes it, so the flow's script runs unchanged with -stages added.
rename synthesize synthesize_flow
proc synthesize {args} {
    synthesize_flow {*}$args -stages $::env(EQUIV_STAGES)
}

source [file join [file dirname [info script]] synth.tcl]
