# Global placement

source flow/config.tcl
set_thread_count $threads
source flow/libraries.tcl
read_db $out_dir/pdn.odb
set scan_free 1
read_sdc $sdc_func
source flow/parasitics.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end]

# Spread cells to the target density, with a site of padding on each side for the router
set_placement_padding -global -left $cell_padding -right $cell_padding
global_placement -density $place_density -timing_driven -routability_driven

# Order the pins along their edges by the placed cells
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

write_db $out_dir/global_place.odb
puts "global_place: wrote $out_dir/global_place.odb"
