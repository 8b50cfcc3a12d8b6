source flow/settings.tcl
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "4_place"}]
set name [expr {[info exists ::env(IMAGE_NAME)] ? $::env(IMAGE_NAME) : "place"}]
read_db $::env(FLOW_DIR)/$stage.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $scale}] [expr {double([$die yMax]) / $scale}]]

# cells and signal wires, without fill and supplies
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $area -width 3000 $::env(FLOW_DIR)/reports/$name.png

gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
save_image -area $area -width 3000 $::env(FLOW_DIR)/reports/${name}_grid.png
