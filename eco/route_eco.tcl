# Kit update ECO, cell replacement and routing

source flow/config.tcl
source flow/layout_config.tcl
source flow/route_config.tcl
set_thread_count $threads
set kit_update_dir [expr {[info exists ::env(KIT_UPDATE_DIR)] ? $::env(KIT_UPDATE_DIR) : "build/kit_update"}]
set input_db [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "build/flow/final.odb"}]
set reports $out_dir/reports
file mkdir $reports

# Stop unless PDK_ROOT leads to the updated kit. The flow scripts that follow this one
# (repair, fill, views) read the kit only through PDK_ROOT.
source $kit_update_dir/replacements.tcl
foreach corner {slow fast} {
  set handle [open $cell_lib($corner)]
  set text [read $handle]
  close $handle
  foreach name $banned_cells {
    if {[regexp "cell\\s*\\(\\s*\"?$name\\M" $text]} {
      error "eco: $cell_lib($corner) still holds $name, so PDK_ROOT is not the updated kit"
    }
  }
}
puts "eco: timing views without the banned cells, extraction rules $rcx_rules"

# Read the installed kit's Liberty in this session, which times nothing. The frozen database
# still holds the banned cells, and swapping a master that has no Liberty cell crashes the timer.
set installed_kit $::env(INSTALLED_PDK_ROOT)/ihp-sg13g2/libs.ref
foreach corner {slow fast} {
  set cell_lib($corner) [string map [list $kit $installed_kit] $cell_lib($corner)]
}
source flow/libraries.tcl
read_db $input_db
puts "eco: read $input_db"
set block [ord::get_db_block]

# Free the fill
remove_fillers

# Replace every banned instance
source eco/swap_cells.tcl

# Legalize the new and swapped cells only, with every other cell locked in place
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst [concat $swapped $created] {
  $inst setPlacementStatus PLACED
}
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Check legality without the padding, which the tree and repair cells never had
set_placement_padding -global -left 0 -right 0
check_placement -verbose
global_connect

# Stop on any banned instance left
set remaining {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned_cells} {
    lappend remaining [$inst getName]
  }
}
if {[llength $remaining]} {
  error "eco: [llength $remaining] banned instances left, such as [lindex $remaining 0]"
}
puts "eco: no banned instance left"

# Remove every signal wire and route the whole design again, globally and then in detail.
# A new session can neither take over the router's earlier wires nor route the changed nets
# incrementally (run 11's record).
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $rerouted nets to route again"
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] -clock [join $clock_layers -]
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -critical_nets_percentage 0 -congestion_iterations 50 -congestion_report_file $reports/eco_congestion.rpt

# Time the design from here on. The repairs may not use the banned cells, whose Liberty this
# session holds; the other cells' Liberty is the same in both kits.
set ::clock_tree_built 1
set scan_free 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source flow/parasitics.tcl
source flow/clock_report.tcl
set_dont_use [concat $dont_use_cells $banned_cells]

# The update gives Metal2 to Metal5 10% more capacitance (CAP_SCALE in eco/kit_update.py);
# the global-route estimates take the same
set eco_cap_scale 1.10
foreach {corner scale} $rc_scale {
  foreach {layer ohm_per_um ff_per_um} $wire_fit {
    set_layer_rc -corner $corner -layer $layer \
      -resistance [expr {$ohm_per_um * 1e-3}] -capacitance [expr {$ff_per_um * 1e-3 * $scale * $eco_cap_scale}]
  }
}
estimate_parasitics -global_routing
report_clock_figures eco_global

# Repair on the global-route estimate, as flow/route.tcl does, so that little is left to
# repair after detailed routing, where changed nets come back from rerouting with detours.
# Early port register clocks are delayed after the last repair: changed first, they stopped
# the first repair with EST-0104 on run 15's database. Late ones are left to the rounds after
# detailed routing. Moved up their tree here, on run 15's database, they came out later
# still on the estimate (u_capture.beat_data[25] from 0.617 to 0.997 ns), and moved back,
# 1.578 ns, since each move routes the clk_cap tree nets again.
source flow/route_repair.tcl
set ::repair_tag eco_global
for {set round 0} {$round < $global_repair_rounds} {incr round} {
  set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts "eco: global repair round $round, worst setup [format %.3f $setup_slack] ns, worst hold [format %.3f $hold_slack] ns"
  if {$setup_slack >= $global_setup_margin / 2 && $hold_slack >= $global_hold_margin / 2} break
  global_route -start_incremental
  repair_design -slew_margin $global_slew_margin -cap_margin $global_cap_margin
  repair_timing -setup -setup_margin $global_setup_margin -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $global_hold_margin -max_iterations $route_hold_iterations -verbose
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/eco_congestion_repair.rpt
  global_connect
  estimate_parasitics -global_routing
}
global_route -start_incremental
detailed_placement
delay_early_port_registers $route_port_skew_target
split_slow_clock_nets $global_clock_split_slew
detailed_placement
global_route -end_incremental -congestion_report_file $reports/eco_congestion_clocks.rpt
global_connect
estimate_parasitics -global_routing
report_clock_figures eco_global_repaired
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts "eco: worst setup [format %.3f $setup_slack] ns before detailed routing"

repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin
check_placement -verbose
global_connect

# Route the design in detail
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
write_db $out_dir/route_detailed.odb

# Repair the antennas that the detailed wires leave, then timing on the extraction with the
# updated rules by resizing only, in this session (flow/route_repair.tcl), as flow/route.tcl does
set ::routing_session 1
set ::resize_excluded $banned_cells
repair_routed_antennas $route_antenna_rounds
for {set round 0} {$round < $route_repair_rounds} {incr round} {
  lassign [read_routed_slack eco_extracted_$round] setup_slack hold_slack
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  puts "eco: eco_extracted_$round, $electrical slew, capacitance and fanout violations"
  if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0} break
  resize_routed_round eco_extracted_$round
  repair_routed_antennas $route_antenna_rounds
}

# Stop on any banned instance that the repair brought back
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned_cells} {
    error "eco: the repair used [[$inst getMaster] getName] for [$inst getName]"
  }
}

write_db $out_dir/route.odb
puts "eco: wrote $out_dir/route.odb"
