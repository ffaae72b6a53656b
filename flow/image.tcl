source flow/platform.tcl

read_db $level_dir/3_place.odb

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Pin Markers" visible true
gui::fit
save_image -resolution 0.1 $::env(IMAGE)
file mkdir $level_dir/reports
file copy -force $::env(IMAGE) $level_dir/reports/place.png
