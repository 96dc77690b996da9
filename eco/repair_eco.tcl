# Kit update ECO, routing finished and timing repaired at the new capacitance
#
# One session, as in run 22. Runs 24 and 25 split it into an antenna stage and a repair stage
# of their own, each a new session on the other's database. In both, the first resize round's
# routing gave rerouted clock nets several times their earlier capacitance (u_cap_obs0
# B_CLK's tap wire 0.31 to 0.89 pF in run 24; the design's wire 35 mm longer than run 22's
# after the same round's first routing pass in run 25, 28 mm of it on Metal5), and u_cap_obs0
# B_CLK's clock came 1.7 to 2.3 ns late, where run 22, with the same changes in one session,
# read it 0.39 ns late. Trial sessions that ran only the first round's changes and its
# incremental global routing gave the nets to route again 394 mm of global route when they
# read the antenna stage's database (u_cap_obs0 B_CLK's tap net 7.5 mm), and 247 mm when
# they read the route stage's (3.1 mm), so the detours come from the global router reading
# the antenna stage's database; what in it makes the difference was not found. The rounds
# therefore run in the session that reads the route stage's database, as in run 22.

set eco_session_input eco_routed.odb
source eco/eco_session.tcl

# Route on where the route stage stopped with violations, on the guides that it wrote. Every
# clock wire is free in this session, so the router can move one that a violation names.
set left [violation_count $reports/eco_drc.rpt]
if {$left} {
  detailed_route -output_drc $reports/eco_drc_finished.rpt -droute_end_iter 64 -verbose 1
  puts "eco: $left violations of the route stage routed on, [violation_count $reports/eco_drc_finished.rpt] left, [minutes] min"
}

# Measure the update before any repair, on the extraction with the updated rules
read_routed_slack eco_replaced
puts "eco: update measured, [minutes] min"

# Repair the antennas of the new wires
repair_routed_antennas $route_antenna_rounds

# Repair timing on the extraction by resizing only, as flow/route.tcl does. The clock trees
# stay as signed off: a port register clock moves only when it lies outside sign-off's window
# of its clock's mean, and memory clocks get no delay.
#
# An SRAM clock pin that the update puts over the SRAM's slew limit gets a buffer beside it
# from the electrical repair, and its clock comes later (run 22: leads 0.007 and -0.155 ns
# after the first round, bounds 0.25 to 0.75 ns). Routing again can also move a tap wire
# that no change touched (run 22: u_cap_obs1 B_CLK, 0.435 to 0.231 ns). The ECO's round
# takes delay out of such a pin's own tap chain instead (below).
#
# Two other remedies were tried in run 24 and left out. A repeater about halfway along the
# tap wire's global route, after the strongest tap buffer, made u_cap_obs0 B_CLK about 1.7 ns
# later once routed: the wires to and from the repeater came out at 0.89 and 0.35 pF, where
# the whole net had been 0.31 pF. Holding every clock wire that no change touched, while the
# router routed the changed nets, was tried in the same round: the moved clock leaf of
# u_capture.beat_data[25] then came out at 0.72 pF (0.03 pF before) and 1.6 ns late, where
# the same move without held wires had stayed within its window in run 22.
set route_port_skew_target 0.5

proc changed_instances {before} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [instance_state $inst]} continue
    lappend changed $inst
  }
  return $changed
}

# An SRAM clock that comes too late loses delay buffers of its own tap chain in the ECO's
# round, so that the frozen repair stage, which runs next, finds none to remove. That stage
# removes them with the global router in incremental mode, and on run 22's repair database
# the first removal from u_cap_obs1 B_CLK's chain stopped it with GRT-0703 ("No segment was
# found in the routing that connects to the pin position"), with or without the two nets'
# wires destroyed first. Removed before the incremental routing starts, with the merged
# net's wire destroyed and its loads connected again inside it so that the global router
# routes the net again, the same removal went through. The walk and the bounds are the
# frozen stage's (flow/repair.tcl): up from the pin through single-load nets only, antenna
# diodes not counted, while the lead is short of the plan by more than half the tolerance.
proc eco_cell_pins_on_net {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne $::antenna_diode} {
      incr count
    }
  }
  return $count
}

# A delay of the memory's own: the tree stage's delay buffers in front of the tap buffer
# (*_delay_*), or the tree builder's balancing buffers (delaybuf_*), which the walk reaches
# only on a chain that feeds this one pin. u_cap_obs1 A_CLK's tap has six of the second kind
# and none of the first.
proc eco_memory_delay {inst} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $::memory_delay_buffer && [string match *_delay_* $name]} {
    return 1
  }
  return [expr {[string match sg13g2_buf_* $master] && [string match delaybuf_* $name]}]
}

proc eco_removable_memory_delay {sta_pin} {
  set net [[sta::sta_to_db_pin $sta_pin] getNet]
  for {set level 0} {$level < 4} {incr level} {
    if {$level > 0 && [eco_cell_pins_on_net $net] != 2} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[eco_memory_delay $inst]} {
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

# Where the chain above a late pin has no delay of its own, its tap buffer can take its clock
# from one buffer higher up a chain of the tree builder's balancing buffers, which it shares
# with a register branch: the tap's input moves to that buffer's input net, and the branch
# keeps the buffer. u_cap_obs1 A_CLK's tap hangs on delaybuf_15_clk_cap, the last of six
# such buffers, beside clkbuf_regs_6_clk_cap. Returns the tap buffer, its input net and the
# net above, or "".
proc eco_tap_move {sta_pin} {
  set net [[sta::sta_to_db_pin $sta_pin] getNet]
  for {set level 0} {$level < 4} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set input_net [$input getNet]
    if {[eco_cell_pins_on_net $input_net] == 2} {
      set net $input_net
      continue
    }
    set above [$input_net getFirstOutput]
    if {$above eq "NULL"} {
      return ""
    }
    set buffer [$above getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]] || ![string match delaybuf_* [$buffer getName]]} {
      return ""
    }
    set buffer_input [$buffer findITerm A]
    if {$buffer_input eq "NULL" || [$buffer_input getNet] eq "NULL"} {
      return ""
    }
    return [list $inst $input_net [$buffer_input getNet]]
  }
  return ""
}

proc eco_late_memory_pins_with_delays {} {
  set late 0
  foreach entry [memory_clock_leads] {
    lassign $entry name clock lead
    set sta_pin [get_pins $name]
    if {$::memory_clock_lead - $lead > $::route_memory_lead_tolerance &&
        ([eco_removable_memory_delay $sta_pin] ne "" || [eco_tap_move $sta_pin] ne "")} {
      incr late
    }
  }
  return $late
}

# Remove the delay buffers, outside incremental global routing. Returns the pins that were
# on each removed buffer's output, as instance and pin names.
proc eco_advance_late_memory_pins {} {
  set loads {}
  foreach entry [memory_clock_leads] {
    lassign $entry name clock lead
    set sta_pin [get_pins $name]
    while {$::memory_clock_lead - $lead > $::route_memory_lead_tolerance / 2} {
      set delay [eco_removable_memory_delay $sta_pin]
      if {$delay eq ""} {
        set move [eco_tap_move $sta_pin]
        if {$move eq ""} break
        lassign $move tap old_net new_net
        set tap_input [$tap findITerm A]
        $tap_input disconnect
        $tap_input connect $new_net
        lappend loads [list [$tap getName] A]
        foreach iterm [$old_net getITerms] {
          if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_diode} {
            lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            break
          }
        }
        set lead [expr {[mean_clock_arrival $clock slow] - [clock_pin_latency $sta_pin $clock slow]}]
        puts "repair: $name tap buffer [$tap getName] moved from [$old_net getName] to [$new_net getName] ahead of the round, lead [format %.3f $lead] ns"
        continue
      }
      set delay_name [$delay getName]
      foreach iterm [[[$delay findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
      }
      set cells [get_cells -quiet $delay_name]
      if {[llength $cells] != 1} {
        error "eco: memory clock delay buffer $delay_name not found"
      }
      remove_buffers $cells
      set lead [expr {[mean_clock_arrival $clock slow] - [clock_pin_latency $sta_pin $clock slow]}]
      puts "repair: $name delay buffer $delay_name removed ahead of the round, lead [format %.3f $lead] ns"
    }
  }
  return $loads
}

# Inside incremental global routing: destroy the merged nets' wires and connect their loads
# again, which marks the nets for the global router
proc eco_reconnect_loads {loads tag} {
  set block [ord::get_db_block]
  foreach entry $loads {
    lassign $entry inst_name mterm_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $mterm_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $iterm disconnect
    $iterm connect $net
  }
  if {[llength $loads]} {
    puts "repair: $tag [llength $loads] pins connected again after memory clock delay removals"
    annotate_extracted $tag
  }
}

# The flow's resize round (resize_routed_round), step by step, with the late SRAM clocks'
# delay buffers removed ahead of it
proc eco_resize_round {tag {edits {}}} {
  global reports route_repair_setup_margin route_hold_margin route_hold_iterations
  set ::repair_tag $tag
  set block [ord::get_db_block]
  set before [instance_states]
  set merged_loads [eco_advance_late_memory_pins]
  global_route -start_incremental
  eco_reconnect_loads $merged_loads $tag
  if {$edits ne ""} {
    uplevel #0 $edits
  }
  set resized [resize_electrical_drivers $tag]
  repair_timing -setup -setup_margin $route_repair_setup_margin -repair_tns 100 \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_size_down -verbose
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $::route_hold_floor} {
    repair_timing -hold -hold_margin $route_hold_margin -max_iterations $route_hold_iterations -verbose
    mend_hold_endpoints
  }
  set outside [port_registers_outside $::route_port_skew_target]
  if {$outside > 0} {
    puts "repair: $tag $outside port register clocks beyond [format %.2f $::route_port_skew_target] ns"
    delay_early_port_registers $::route_port_skew_target
    advance_late_port_registers $::route_port_skew_target
  }
  legalize_changed $before
  check_placement -verbose

  # Remove the wires of every net on a changed cell, and route them again
  set changed [changed_instances $before]
  set dirty {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set dirty [$net getName] $net
      }
    }
  }
  set destroyed 0
  dict for {name net} $dirty {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "repair: $tag resized $resized drivers, changed [llength $changed] instances, [dict size $dirty] nets to route again ($destroyed had wires)"
  global_route -end_incremental -congestion_report_file $reports/${tag}_congestion.rpt
  global_connect
  detailed_route -output_drc $reports/${tag}_drc.rpt -droute_end_iter 64 -verbose 1
}

for {set round 0} {$round < $route_repair_rounds} {incr round} {
  lassign [read_routed_slack eco_extracted_$round] setup_slack hold_slack
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set late_memories [eco_late_memory_pins_with_delays]
  puts "eco: eco_extracted_$round, $electrical slew and capacitance violations, $late_memories late memory clock pins with a delay to remove, [minutes] min"
  if {$setup_slack >= 0 && $hold_slack >= $route_hold_floor && $electrical == 0 && $late_memories == 0} break
  eco_resize_round eco_extracted_$round
  repair_routed_antennas $route_antenna_rounds
}

# Stop on any banned instance
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned_cells} {
    error "eco: [$inst getName] is a [[$inst getMaster] getName]"
  }
}

# Report what changed on the clock trees and how many other nets were routed again
set handle [open $reports/clock_cells_frozen.txt]
set frozen_cells [read $handle]
close $handle
compare_clock_cells $frozen_cells eco_repair
compare_clock_wires $reports/clock_wires_frozen.txt eco_repair
set handle [open $reports/eco_changed_nets.txt]
set changed_nets {}
foreach name [split [string trim [read $handle]] \n] {
  dict set changed_nets $name 1
}
close $handle
puts "eco: [count_rerouted $reports/wires_frozen.txt $changed_nets] nets that the update did not touch were routed again in all"

write_db $out_dir/route.odb
puts "eco: wrote $out_dir/route.odb, [minutes] min"
