# spmv_engine layout picture
read_db $::env(ENGINE_IN)
set die [[ord::get_db_block] getDieArea]

# Show cells and macros, and the signal wires of a routed engine without the grid
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
if { [info exists ::env(ENGINE_LAYERS)] } {
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
} else {
  gui::set_display_controls "Layers/*" visible false
}
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  -resolution 0.6 $::env(ENGINE_OUT)
puts "image: $::env(ENGINE_OUT)"
