# Timing repair on the routed design

source flow/config.tcl
source flow/layout_config.tcl
source flow/route_config.tcl
set_thread_count $threads
source flow/libraries.tcl
read_db $out_dir/route.odb
set block [ord::get_db_block]
set reports $out_dir/reports
file mkdir $reports

# Extract the routed wires and scale them to the corners, as the views do
proc read_extracted {name} {
  global out_dir rcx_rules rc_scale
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $out_dir/${name}_typ.spef
  set handle [open $out_dir/${name}_typ.spef]
  set text [read $handle]
  close $handle
  foreach {corner scale} $rc_scale {
    set handle [open $out_dir/${name}_$corner.spef w]
    puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $handle
    read_spef -corner $corner $out_dir/${name}_$corner.spef
  }
}
read_extracted repair_before

set ::clock_tree_built 1
set scan_free 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
# Nets that the repair changes are estimated until they are extracted again
source flow/parasitics.tcl
source flow/clock_report.tcl
set_dont_use $dont_use_cells
report_clock_figures repair_before

# Record each cell's master before the repair
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Delay the clock of port registers that come early. Registers of clk_cap sit in both west
# channels, and the routed branch around the middle memories made the ones beside the pins
# up to 0.6 ns earlier than the mean, outside the window that port budgets assume.
proc delay_early_port_registers {} {
  global port_skew_buffer port_skew_target port_skew_stages
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set names [port_register_pins]
  set added 0
  for {set stage 0} {$stage < $port_skew_stages} {incr stage} {
    set groups {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
      set mean [mean_clock_arrival $clock slow]
      dict for {pin corners} $pins {
        set name [get_full_name $pin]
        if {![dict exists $names $name] || ![dict exists $corners slow]} continue
        set offset [expr {[sta::time_sta_ui [dict get $corners slow]] - $mean}]
        if {$offset < -$port_skew_target} {
          dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
        }
      }
    }
    if {[dict size $groups] == 0} break
    dict for {net pins} $groups {
      set xs {}
      set ys {}
      foreach pin $pins {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double($dbu)}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double($dbu)}]
      insert_buffer -buffer_cell $port_skew_buffer -net [get_nets $net] -load_pins $pins -location [list $x $y] \
        -buffer_name port_skew_$added -net_name port_skew_net_$added
      incr added
    }
    puts "repair: port register clocks delayed, round $stage, [dict size $groups] nets"
  }
  puts "repair: $added port skew buffers"
}

# Repair on the extracted wires
delay_early_port_registers
report_clock_figures repair_skewed
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $route_hold_margin -max_iterations $route_hold_iterations -verbose

# Delay the data pins that the hold repair left. It stops on a few endpoints in each round,
# and a delay cell on the endpoint's own pin mends them.
set mended 0
for {set round 0} {$round < 3} {incr round} {
  # Take the endpoints' names first: each insertion invalidates the paths found before it
  set paths [find_timing_paths -path_delay min -group_path_count 1000 -slack_max 0 -sort_by_slack]
  set endpoints [lsort -unique [lmap path $paths {get_full_name [get_property $path endpoint]}]]
  set count 0
  foreach name $endpoints {
    if {[string first / $name] < 0} {
      # An output port: delay the input of the buffer that drives it
      set port [get_ports -quiet $name]
      if {$port eq "" || [get_property $port slack_max] < $hold_mend_setup_floor} continue
      set drivers [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == output"]
      if {[llength $drivers] != 1} continue
      set pin [get_pins -quiet -of_objects [get_cells -of_objects $drivers] -filter "direction == input"]
      if {[llength $pin] != 1} continue
    } else {
      set pin [get_pins $name]
      if {[get_property $pin slack_max] < $hold_mend_setup_floor} continue
    }
    insert_buffer -buffer_cell $hold_delay_cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name hold_mend_$mended -net_name hold_mend_net_$mended
    incr mended
    incr count
  }
  puts "repair: hold round $round, [llength $endpoints] endpoints below zero, $count mended"
  if {$count == 0} break
}
puts "repair: $mended delay cells on hold endpoints"

# Keep every unchanged cell in place while the new and resized cells are legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Remove every signal wire and route the whole design again, globally and then in detail.
# A new session cannot take over the router's earlier wires: in run 11 it failed to read
# paths that start on an extended point at macro and port pins (DRT-1010), and with those
# nets removed its first pass over the remaining wires found 1.67 million violations.
# Incremental global routing in a new session gave the changed nets guides of up to 4.7 mm
# on Metal5 for a 72 x 136 um net, as it does not see the other nets' routes.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "repair: $rerouted nets to route again"
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] -clock [join $clock_layers -]
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -critical_nets_percentage 0 -congestion_iterations 50 -congestion_report_file $reports/repair_congestion.rpt
repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin
check_placement -verbose
global_connect

# Route the design and repair its antennas
detailed_route -output_drc $reports/repair_drc.rpt -droute_end_iter 64 -verbose 1
write_db $out_dir/repair_routed.odb
for {set round 0} {$round < 2} {incr round} {
  set violations [check_antennas -report_file $reports/repair_antennas.txt]
  puts "repair: $violations antenna violations, round $round"
  if {$violations == 0} break
  repair_antennas $antenna_diode -iterations 3 -ratio_margin $antenna_margin
  global_connect
  detailed_route -output_drc $reports/repair_drc.rpt -droute_end_iter 64 -verbose 1
}
if {$violations > 0} {
  set violations [check_antennas -report_file $reports/repair_antennas.txt]
  puts "repair: $violations antenna violations left"
}

# Report timing on the wires as routed now
read_extracted repair_after
report_clock_figures repair

write_db $out_dir/repair.odb
puts "repair: wrote $out_dir/repair.odb"
