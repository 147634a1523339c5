# placed layout as a picture
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::fit
save_image -width 1600 $::env(PNG)
