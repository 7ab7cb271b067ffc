# openroad -exit picture.tcl, with LEFS, DEF, IMAGE and optionally AREA
# (x0 y0 x1 y1 in microns) and LAYERS (those to show) in the environment.
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

# The supply straps cover the whole top at this scale, so they stay out of
# the picture.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    }
}

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Pin Markers" visible true
gui::set_display_controls "Misc/Instances/*" visible true
if {[info exists ::env(LAYERS)]} {
    gui::set_display_controls "Layers/*" visible false
    foreach layer $::env(LAYERS) { gui::set_display_controls "Layers/$layer" visible true }
}

set area {}
if {[info exists ::env(AREA)]} { set area [list -area $::env(AREA)] }
save_image {*}$area -width 1600 $::env(IMAGE)
