# Picture of the placement from its DEF

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The picture is drawn by the GUI in the background, as the flow's own reports are
set view {
    gui::fit
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
}
append view "save_image -resolution 0.3 $::env(PICTURE_OUT)"
gui::show $view false
