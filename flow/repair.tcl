# Extracted timing of the routed design, and an ECO on it for what the route stage left
#
# The timing repair after detailed routing runs first inside the routing session
# (flow/route_repair.tcl, sourced by flow/route.tcl and eco/route_eco.tcl). This stage reads
# the routed database in a new session and extracts it as the views do. Where setup, hold or
# a slew or capacitance limit still misses, it runs the same resize-only round on the routed
# database: the changed cells are legalized with every other cell locked, and only the nets
# on them are routed again, globally and in detail. A trial on run 15's routed database
# (one buffer after hold39300, three nets) routed clean in 9 minutes at 3 threads, with 82
# violations after the router's first pass. Memory clocks that lead their registers by too
# much get delay buffers in the resizing round. It reports the slack and clock figures and
# writes the database that the antenna stage (flow/antennas.tcl) takes.

source flow/config.tcl
source flow/layout_config.tcl
source flow/route_config.tcl
set_thread_count $threads
source flow/libraries.tcl
read_db $out_dir/route.odb
set reports $out_dir/reports
file mkdir $reports

set ::clock_tree_built 1
set scan_free 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source flow/parasitics.tcl
source flow/clock_report.tcl
set_dont_use $dont_use_cells
# In the kit-update ECO's folder the timing views have no banned cell, so no repair here
# can choose one
source flow/route_repair.tcl

# The session estimates every net before each reading of the extraction, as the routing
# session does, so that the repairs find the estimator consistent; and insert_buffer
# needs a legalization earlier in the session, here with every cell locked
set ::routing_session 1
set block [ord::get_db_block]
set placed [lmap inst [$block getInsts] {expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]}}]
foreach inst $placed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] -clock [join $clock_layers -]
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
lassign [read_routed_slack repair_routed] setup_slack hold_slack
set extraction repair_routed

# A memory clock pin that comes too late gets back delay of its own tap chain. In run 19 the
# route stage's electrical repair put a buffer in front of u_cap_obs1's B_CLK, whose tap wire
# was over the slew limit, and its lead fell from 0.467 to 0.201 ns (bounds 0.25 to 0.75 ns).
# The walk goes up from the pin through single-load nets only, so that it stays on the
# memory's own buffers and delay chain and never reaches the register tree. Antenna diodes
# are not loads (the route stage puts them on such nets).
proc cell_pins_on_net {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne $::antenna_diode} {
      incr count
    }
  }
  return $count
}
proc removable_memory_delay {sta_pin} {
  set net [[sta::sta_to_db_pin $sta_pin] getNet]
  for {set level 0} {$level < 4} {incr level} {
    if {$level > 0 && [cell_pins_on_net $net] != 2} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq $::memory_delay_buffer && [string match *_delay_* [$inst getName]]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
proc late_memory_pins_with_delays {} {
  set late 0
  foreach entry [memory_clock_leads] {
    lassign $entry name clock lead
    if {$::memory_clock_lead - $lead > $::route_memory_lead_tolerance && [removable_memory_delay [get_pins $name]] ne ""} {
      incr late
    }
  }
  return $late
}
proc advance_late_memory_pins {} {
  set removed 0
  foreach entry [memory_clock_leads] {
    lassign $entry name clock lead
    set sta_pin [get_pins $name]
    while {$::memory_clock_lead - $lead > $::route_memory_lead_tolerance / 2} {
      set delay [removable_memory_delay $sta_pin]
      if {$delay eq ""} break
      set delay_name [$delay getName]
      set cells [get_cells -quiet $delay_name]
      if {[llength $cells] != 1} {
        error "repair: memory clock delay buffer $delay_name not found"
      }
      remove_buffers $cells
      incr removed
      set lead [expr {[mean_clock_arrival $clock slow] - [clock_pin_latency $sta_pin $clock slow]}]
      puts "repair: $name delay buffer $delay_name removed, lead [format %.3f $lead] ns"
    }
  }
  puts "repair: $removed memory clock delay buffers removed"
  return $removed
}
proc memory_clock_edits {} {
  advance_late_memory_pins
  delay_early_memory_clocks
}

# Rounds of resizing while a limit or a window is missed. Memory clocks that lead by too
# much get delay buffers in the round, and those that lead by too little lose some of theirs,
# ahead of its hold repair.
for {set round 0} {$round < $repair_stage_rounds} {incr round} {
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set ports_outside [port_registers_outside $route_port_skew_target]
  set memories_outside [expr {[memory_leads_outside 1] + [late_memory_pins_with_delays]}]
  puts "repair: round $round, setup [format %.3f $setup_slack] ns, hold [format %.3f $hold_slack] ns, $electrical slew and capacitance violations, $ports_outside port register clocks outside their window, $memories_outside memory clock pins too early or late with a delay to remove"
  if {$setup_slack >= 0 && $hold_slack >= $route_hold_floor && $electrical == 0 && $ports_outside == 0 && $memories_outside == 0} break
  resize_routed_round $extraction memory_clock_edits
  repair_routed_antennas $route_antenna_rounds
  set extraction repair_$round
  lassign [read_routed_slack $extraction] setup_slack hold_slack
}
memory_leads_outside

write_db $out_dir/repair.odb
puts "repair: wrote $out_dir/repair.odb"
