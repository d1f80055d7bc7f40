# spmv_engine placement picture
read_db $::env(ENGINE_IN)
set die [[ord::get_db_block] getDieArea]

# Show cells and macros without wires or grid
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  -resolution 0.25 $::env(ENGINE_OUT)
puts "image: $::env(ENGINE_OUT)"
