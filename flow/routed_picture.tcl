# Picture of the routed layout from its DEF

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Signal layers over the cells, the power mesh above M7 left out so the
# macros and the channels between them stay visible
set view {
    gui::fit
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Layers/M8" visible false
    gui::set_display_controls "Layers/M9" visible false
    gui::set_display_controls "Layers/V7" visible false
    gui::set_display_controls "Layers/V8" visible false
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
}
append view "save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_OUT)"
gui::show $view false
