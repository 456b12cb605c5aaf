# =============================================================================
# grad_route.tcl      Trunk layers of the block before global routing
# =============================================================================

# The trunk nets are kept from changes, and their names start with htree_
set ::htree_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[string match htree_* [$net getName]] && [$net isDoNotTouch]} {
        lappend ::htree_nets [$net getName]
    }
}
utl::info FLW 970 "[llength $::htree_nets] trunk nets."

if {[info exists ::env(PNR_HTREE_HOOK)]} {
    source $::env(PNR_HTREE_HOOK)
}
