# =============================================================================
# picture_spares.tcl      Tile picture with the spare groups highlighted
# =============================================================================

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

set picture $::env(FLOW_PNG)
file delete -force $picture

set block [ord::get_db_block]
set spares [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] spare_*]
if {![llength $spares]} {
    utl::error FLW 985 "No spare cells spare_* in $::env(FLOW_DEF)."
}

# Wires are left out so that the cells show; highlight group 4 is red
gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Pins" visible false
    gui::set_display_controls "Misc/Highlight selected" visible true
    foreach layer {M2 M3 M4 M5} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    foreach name $spares {
        gui::highlight_inst $name 4
    }
    save_image -width $::env(FLOW_PNG_WIDTH) $picture
} false

if {![file exists $picture]} {
    utl::error FLW 986 "No picture written to $picture."
}
utl::info FLW 987 "[llength $spares] spare cells highlighted."
