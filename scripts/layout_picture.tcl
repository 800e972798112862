# Writes a PNG of a database: instances, macros and the signal layers, supply nets hidden.
read_db $::env(PICTURE_ODB)

set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.2}]
set view {
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Layers/M1" visible false
    gui::set_display_controls "Layers/M8" visible false
    gui::set_display_controls "Layers/M9" visible false
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/*" visible true
}
# PICTURE_HIGHLIGHT names instances to highlight, such as spare_*
if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
    append view "\ngui::set_display_controls \"Layers/*\" visible false"
    append view "\nselect -type Inst -name {$::env(PICTURE_HIGHLIGHT)} -highlight 0"
}
append view "\nsave_image -resolution $resolution $::env(PICTURE_PNG)\n"
gui::show $view false
