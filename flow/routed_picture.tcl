# Picture of the routed layout from its DEF

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros alone; at this scale the wires of every layer cover the
# whole die and hide the bank block and the channels
set view {
    gui::fit
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
}
append view "save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_OUT)"
gui::show $view false
