# Picture of an ECO: its cells and its nets over the macros

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros only, with the new cells and the tree's nets highlighted
set view {
    gui::fit
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
}
foreach pattern $::env(PICTURE_CELLS) {
    append view "select -type Inst -name {$pattern} -highlight 0\n"
}
foreach pattern $::env(PICTURE_NETS) {
    append view "select -type Net -name {$pattern} -highlight 1\n"
}
append view "save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_OUT)\n"
append view "save_image -area {$::env(PICTURE_ZOOM)} -resolution $::env(PICTURE_ZOOM_RESOLUTION) $::env(PICTURE_ZOOM_OUT)"
gui::show $view false
