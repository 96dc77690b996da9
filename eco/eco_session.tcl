# Kit update ECO, the session that its antenna and repair stages share: the updated kit's
# timing views, the database that the caller names in eco_session_input, the routing layers
# without the flow's adjustments, the constraints and the repair procedures

source flow/config.tcl
source flow/layout_config.tcl
source flow/route_config.tcl
set_thread_count $threads
set kit_update_dir [expr {[info exists ::env(KIT_UPDATE_DIR)] ? $::env(KIT_UPDATE_DIR) : "build/kit_update"}]
source $kit_update_dir/replacements.tcl
set reports $out_dir/reports
set started [clock seconds]
proc minutes {} {
  return [format %.1f [expr {([clock seconds] - $::started) / 60.0}]]
}

# Time with the updated kit, which PDK_ROOT leads to (eco/route_eco.tcl checks it). Its
# Liberty has no banned cell, so no repair here can choose one.
source flow/libraries.tcl
read_db $out_dir/$eco_session_input
set block [ord::get_db_block]
source eco/clock_wires.tcl

# Take off the layer adjustments for the incremental global routing of the repair rounds. On
# a routed database the global router already counts every wire as an obstruction over each
# track it crosses. With the flow's adjustments on top, the nets of the replaced cells came
# out 1.20 times the length of a full global routing, and without them 1.06 times.
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] -clock [join $clock_layers -]
foreach layer $signal_layers {
  set_global_routing_layer_adjustment $layer 0
}

set ::clock_tree_built 1
set scan_free 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source flow/parasitics.tcl
source flow/clock_report.tcl
set_dont_use $dont_use_cells
source flow/route_repair.tcl

# Estimate every net before each reading of the extraction, as the routing session does, and
# legalize once with every cell locked, which insert_buffer needs earlier in the session
set ::routing_session 1
set placed [lmap inst [$block getInsts] {expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]}}]
foreach inst $placed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
