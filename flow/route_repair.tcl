# Timing repair on the extracted routed design, inside the session that routed it
#
# Sourced by flow/route.tcl and eco/route_eco.tcl after their detailed routing. The
# router's global routes are still in memory here, so the changed nets are routed again
# incrementally and the other nets keep their wires. A new session can do neither: in
# run 11 it failed to read routed paths that start on an extended pin point (DRT-1010),
# its first pass over the remaining wires found 1.67 million violations, and incremental
# global routing gave changed nets detours of up to 4.7 mm on Metal5. Routing every net
# again instead cost 1.35 ns of setup (runs/r11_full_flow.rst).
#
# Needs flow/config.tcl, flow/layout_config.tcl and flow/clock_report.tcl, the SDC read and
# the clocks propagated.

source flow/route_config.tcl

# Extract the routed wires in a session of its own (flow/extract.tcl), which leaves this
# session's wires and the router's patches on them as they are, and scale the result to
# the corners, as the views do
proc read_extracted {name} {
  global out_dir rc_scale threads
  write_db $out_dir/${name}_extract.odb
  exec env EXTRACT_DB=$out_dir/${name}_extract.odb EXTRACT_SPEF=$out_dir/${name}_typ.spef \
    openroad -exit -no_init -threads $threads flow/extract.tcl >& $out_dir/logs/${name}_extract.log
  file delete $out_dir/${name}_extract.odb
  # In the routing session, estimate every net first. The routing and legalization since the
  # last estimate leave the estimator with nets it marked invalid, and the first buffer that
  # a repair inserts then stops with EST-0104 (run 12's first try). The estimate is from
  # Steiner trees: repair_design walks every net, and the global routes of a net with an
  # antenna diode in its gate's routing cell do not reach every pin (RSZ-0074 on run 11's
  # database). The extraction read below replaces the estimate on every net, and the
  # repairs estimate only the nets they change.
  annotate_extracted $name
}

# Estimate every net, then read the scaled extraction over the estimates. Run after a
# change of connectivity too: reconnected nets leave the estimator inconsistent, and the
# next repair stopped with EST-0104 in run 14.
proc annotate_extracted {name} {
  global out_dir rc_scale
  if {[info exists ::routing_session]} {
    estimate_parasitics -placement
  }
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

# Delay the clock of port registers that come early. Registers of clk_cap sit in both west
# channels, and the routed branch around the middle memories made the ones beside the pins
# up to 0.6 ns earlier than the mean, outside the window that port budgets assume.
proc delay_early_port_registers {port_skew_target} {
  global port_skew_buffer port_skew_stages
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
        -buffer_name port_skew_${::repair_tag}_$added -net_name port_skew_net_${::repair_tag}_$added
      incr added
    }
    puts "repair: port register clocks delayed, round $stage, [dict size $groups] nets"
  }
  puts "repair: $added port skew buffers"
}

# Take late port registers one buffer up their tree. The buffer that drives a late
# register's clock net is reconnected one level up, which takes the net's other registers
# along and adds one load to the net above; where that net is full, the register alone
# moves to the net that feeds its buffer. Neither move may give a clock net more loads than
# the kit's fanout limit. Run 14's first extraction put port registers of clk_core and
# clk_cap up to 0.60 ns after their clock's mean at the slow corner, outside sign-off's
# window of 0.5 ns. Moving the registers first put 30 register clock pins on one net
# without the limit, and with it loaded the nets above so that the other clk_cap port
# registers came later still.
proc clock_net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}
proc clock_net_driver {net skippable} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set cell [$iterm getInst]
      if {[[$cell getMaster] getName] in $skippable} {
        return $cell
      }
      return ""
    }
  }
  return ""
}
proc advance_late_port_registers {target} {
  global cts_buffers cts_root_buffer clock_split_buffer port_skew_buffer clock_fanout_limit
  set skippable [concat $cts_buffers [list $cts_root_buffer $clock_split_buffer $port_skew_buffer]]
  set names [port_register_pins]
  set moved 0
  for {set stage 0} {$stage < 3} {incr stage} {
    set late {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
      foreach corner {slow fast} {
        set mean [mean_clock_arrival $clock $corner]
        dict for {pin corners} $pins {
          set name [get_full_name $pin]
          if {![dict exists $names $name] || ![dict exists $corners $corner]} continue
          if {[sta::time_sta_ui [dict get $corners $corner]] - $mean > $target} {
            dict set late $name $pin
          }
        }
      }
    }
    set count 0
    set blocked 0
    set touched {}
    dict for {name pin} $late {
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      if {[dict exists $touched [$net getName]]} continue
      set buffer [clock_net_driver $net $skippable]
      if {$buffer eq ""} {
        incr blocked
        continue
      }
      set parent [[$buffer findITerm A] getNet]
      set upper [clock_net_driver $parent $skippable]
      if {$upper ne ""} {
        set grandparent [[$upper findITerm A] getNet]
        if {[clock_net_loads $grandparent] < $clock_fanout_limit} {
          set input [$buffer findITerm A]
          $input disconnect
          $input connect $grandparent
          dict set touched [$net getName] 1
          dict set touched [$grandparent getName] 1
          puts "repair: [$buffer getName] for $name from [$parent getName] to [$grandparent getName]"
          incr count
          continue
        }
      }
      if {[clock_net_loads $parent] < $clock_fanout_limit} {
        $iterm disconnect
        $iterm connect $parent
        dict set touched [$parent getName] 1
        puts "repair: $name from [$net getName] to [$parent getName]"
        incr count
        continue
      }
      incr blocked
    }
    puts "repair: late port registers, round $stage, $count moves, $blocked left at the fanout limit"
    incr moved $count
    if {$count == 0} break
  }
  return $moved
}

# Count the port registers outside the target of their clock's mean, either way
proc port_registers_outside {target} {
  set names [port_register_pins]
  set outside 0
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    foreach corner {slow fast} {
      set mean [mean_clock_arrival $clock $corner]
      dict for {pin corners} $pins {
        if {![dict exists $names [get_full_name $pin]] || ![dict exists $corners $corner]} continue
        if {abs([sta::time_sta_ui [dict get $corners $corner]] - $mean) > $target} {
          incr outside
        }
      }
    }
  }
  return $outside
}

# Split clock nets whose register pins see a slow edge. Some leaf nets of the trees in the
# west channels reach registers over 500 um or more of the channel's height, and run 11 had
# 844 ps of clock slew at the typical corner there (the specification's limit is 150 ps).
# The pins over the limit at the slow corner are grouped along the net's longer side into
# spans of at most clock_split_span, and each group gets its own buffer at its centre.
proc split_slow_clock_nets {clock_split_slew} {
  global clock_split_span clock_split_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set over {}
  foreach pin [all_registers -clock_pins] {
    # SRAM clock pins keep their own buffer. Split, they got a buffer at the macro's origin,
    # which made u_cap_obs0's B_CLK 1.0 ns later in run 19's global-route stage.
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    if {[get_property $pin slew_max] > $clock_split_slew} {
      dict lappend over [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set added 0
  dict for {net pins} $over {
    set placed {}
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      lappend placed [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $pin]
    }
    set xs [lmap p $placed {lindex $p 0}]
    set ys [lmap p $placed {lindex $p 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set groups {}
    set group {}
    set start 0.0
    foreach p [lsort -real -index $axis $placed] {
      if {[llength $group] && [lindex $p $axis] - $start > $clock_split_span} {
        lappend groups $group
        set group {}
      }
      if {![llength $group]} {
        set start [lindex $p $axis]
      }
      lappend group $p
    }
    lappend groups $group
    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 1}]] / [llength $group]}]
      insert_buffer -buffer_cell $clock_split_buffer -net [get_nets $net] -load_pins [lmap p $group {lindex $p 2}] \
        -location [list $x $y] -buffer_name clock_split_${::repair_tag}_$added -net_name clock_split_net_${::repair_tag}_$added
      incr added
    }
  }
  puts "repair: [dict size $over] clock nets with register pins over [format %.3f $clock_split_slew] ns, $added buffers"
}

# Delay the data pins that the hold repair left. It stops on a few endpoints in each round,
# and a delay cell on the endpoint's own pin mends them.
proc mend_hold_endpoints {} {
  global hold_delay_cell hold_mend_setup_floor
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
        -buffer_name hold_mend_${::repair_tag}_$mended -net_name hold_mend_net_${::repair_tag}_$mended
      incr mended
      incr count
    }
    puts "repair: hold round $round, [llength $endpoints] endpoints below zero, $count mended"
    if {$count == 0} break
  }
  puts "repair: $mended delay cells on hold endpoints"
}

# Hold the SRAM clock buffers and their delay chains in place when a repair round
# legalizes. Run 19's first global-route stage kept the clock means within 0.06 ns through
# its repair rounds but made every SRAM clock pin later, u_cap_obs0's B_CLK by 0.93 ns: a
# moved tap or delay buffer sends its long wire to the incremental router, which gave
# changed nets detours of millimetres before (commit edd8764). Holding the whole clock
# network, 2,900 cells, left the incremental router with congestion it could not clear
# (GRT-0116 in the second try).
proc memory_clock_names {} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin $::sram_clock_pins {
      set net [[$inst findITerm $pin] getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      while {$driver ne "NULL"} {
        set cell [$driver getInst]
        if {[lsearch -exact $names [$cell getName]] >= 0} break
        if {[[$cell getMaster] getName] ni [list $::memory_clock_buffer $::memory_delay_buffer]} break
        lappend names [$cell getName]
        set input [$cell findITerm A]
        set driver [expr {[$input getNet] eq "NULL" ? "NULL" : [[$input getNet] getFirstOutput]}]
      }
    }
  }
  return $names
}

# Legalize with the cells named held in place; cells added since are legalized
proc legalize_with_clocks_held {names} {
  set block [ord::get_db_block]
  set held {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts "repair: legalized with [llength $held] memory clock cells held"
}

# An instance's master, place and nets, to find what a repair changed. A removed buffer
# shows as its loads' new net.
proc instance_state {inst} {
  set nets [lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
  }]
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $nets]
}
proc instance_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [instance_state $inst]
  }
  return $states
}

# Extract the routed design and report its figures. Returns the worst setup and hold slack.
proc read_routed_slack {tag} {
  read_extracted $tag
  report_clock_figures $tag
  set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts "repair: $tag on extraction, worst setup [format %.3f $setup_slack] ns, worst hold [format %.3f $hold_slack] ns"
  return [list $setup_slack $hold_slack]
}

# One round on the extraction just read: repair setup and hold, legalize, and route the
# changed nets again
proc repair_routed_round {tag} {
  global out_dir reports route_repair_setup_margin route_hold_margin route_hold_iterations
  set ::repair_tag $tag
  set block [ord::get_db_block]
  set before [instance_states]
  global_route -start_incremental
  delay_early_port_registers $::route_port_skew_target
  split_slow_clock_nets $::clock_split_slew
  repair_design
  repair_timing -setup -setup_margin $route_repair_setup_margin -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $route_hold_margin -max_iterations $route_hold_iterations -verbose
  mend_hold_endpoints

  # Legalize with every cell free: with the unchanged cells locked, run 11 put a repair
  # buffer 219 um from its place, on the worst path of the routed design.
  detailed_placement
  check_placement -verbose

  # Remove the wires of every net on a new, resized, moved or reconnected cell, and route
  # them again
  set changed_insts 0
  set dirty {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [instance_state $inst]} continue
    incr changed_insts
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
  puts "repair: $tag changed $changed_insts instances, [dict size $dirty] nets to route again ($destroyed had wires)"
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/${tag}_congestion.rpt
  global_connect
  detailed_route -output_drc $reports/${tag}_drc.rpt -droute_end_iter 64 -verbose 1
}

# Repair antennas that the detailed wires leave, in rounds of diodes and rerouting. The
# margin is taken on the cumulative ratios too, since the checker's -ratio_margin reaches
# the partial ratios only and the kit's metal layers have cumulative limits alone.
proc repair_routed_antennas {rounds} {
  global reports antenna_diode route_antenna_margin
  for {set round 0} {$round < $rounds} {incr round} {
    set limits [scale_antenna_limits [expr {1.0 - $route_antenna_margin / 100.0}]]
    set violations [check_antennas -report_file $reports/route_antennas.txt]
    puts "repair: $violations nets over [expr {100 - $route_antenna_margin}]% of the antenna limit, round $round"
    if {$violations == 0} {
      restore_antenna_limits $limits
      break
    }
    # repair_antennas sets the global router's congestion flag from its own arguments. On
    # detailed wires the router's grid reads the overflow that the detailed router has
    # already cleared, and without the flag its guides are marked congested, which stops
    # the detailed router with DRT-0352 (run 27, fourth start of the route stage).
    repair_antennas $antenna_diode -iterations 3 -ratio_margin $route_antenna_margin -allow_congestion
    restore_antenna_limits $limits
    global_connect
    detailed_route -output_drc $reports/route_antenna_drc.rpt -droute_end_iter 64 -verbose 1
  }
  set violations [check_antennas -report_file $reports/route_antennas.txt]
  puts "repair: $violations antenna violations left at the kit's limits"
}

# Cells of the same function with a stronger drive, weakest first, that the timer has and the
# repairs may use (the ECO adds the kit update's banned cells to resize_excluded)
proc stronger_masters {master} {
  if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> base drive]} {
    return {}
  }
  set excluded [concat $::dont_use_cells [expr {[info exists ::resize_excluded] ? $::resize_excluded : {}}]]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp {^(.*)_([0-9]+)$} $name -> candidate_base candidate_drive]} continue
      if {$candidate_base ne $base || $candidate_drive <= $drive} continue
      if {[lsearch -exact $excluded $name] >= 0 || [llength [get_lib_cells -quiet */$name]] == 0} continue
      lappend found [list $candidate_drive $candidate]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# The pins over their slew or capacitance limit at any corner, from the timer's report
proc electrical_violator_pins {} {
  set expected [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      error "repair: unparsed line in the limit report: $line"
    }
  }
  if {$expected > 0 && [llength $pins] == 0} {
    error "repair: the timer counts $expected slew and capacitance violations and the report lists none"
  }
  return [lsort -unique $pins]
}

# The database net on a pin or port that the timer names. The database escapes the brackets
# of instance names, which the timer does not.
proc timer_pin_net {block name} {
  set slash [string last / $name]
  if {$slash < 0} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "repair: no port $name"
    }
    return [$bterm getNet]
  }
  set inst_name [string map {\[ \\[ \] \\]} [string range $name 0 [expr {$slash - 1}]]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "repair: no instance $inst_name for pin $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "repair: no connected pin $name"
  }
  return [$iterm getNet]
}

# Put a buffer beside a load pin that a driver of the strongest drive reaches too slowly, just
# outside the macro edge nearest to the pin for an SRAM, or after such a driver when its own
# pin is over the limit. Returns 1 if one was added.
proc buffer_far_load {block name tag index} {
  global electrical_buffer
  set net [timer_pin_net $block $name]
  set slash [string last / $name]
  set inst [$block findInst [string map {\[ \\[ \] \\]} [string range $name 0 [expr {$slash - 1}]]]]
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  set dbu [$block getDbUnitsPerMicron]
  set io [[$iterm getMTerm] getIoType]
  if {$io eq "OUTPUT" && ![[$inst getMaster] isBlock]} {
    # The strongest driver itself over its capacitance limit, such as a hold delay cell on a
    # long net: a buffer beside it takes all its loads
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $electrical_buffer -net [get_nets -of_objects [sta::find_pin $name]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name electrical_${tag}_$index -net_name electrical_net_${tag}_$index
    puts "repair: $tag buffer electrical_${tag}_$index after $name"
    return 1
  }
  if {$io ne "INPUT"} {
    return 0
  }
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set edges [list \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - 4 * $dbu}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + 4 * $dbu}]] \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - 4 * $dbu}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + 4 * $dbu}] $y]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] _ x y
  }
  set sta_pin [sta::find_pin $name]
  insert_buffer -buffer_cell $electrical_buffer -net [get_nets -of_objects $sta_pin] -load_pins $sta_pin \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name electrical_${tag}_$index -net_name electrical_net_${tag}_$index
  puts "repair: $tag buffer electrical_${tag}_$index for $name"
  return 1
}

# Resize the drivers of pins over their slew or capacitance limit, one drive step a pass.
# No buffer is added, so no net is split and every net keeps its route.
proc resize_electrical_drivers {tag} {
  set block [ord::get_db_block]
  set resized {}
  set buffered {}
  set stuck {}
  for {set pass 0} {$pass < 4} {incr pass} {
    set pins [electrical_violator_pins]
    set count 0
    set drivers {}
    foreach name $pins {
      set net [timer_pin_net $block $name]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
        dict set stuck $name "no cell drives its net"
        continue
      }
      dict set drivers [[$driver getInst] getName] [list [$driver getInst] $name]
    }
    # Resize through the timer, then read the extraction again over fresh estimates: an
    # insertion after resizing stopped with EST-0104 otherwise
    set far {}
    dict for {driver_name entry} $drivers {
      lassign $entry inst name
      set stronger [stronger_masters [$inst getMaster]]
      if {[llength $stronger] == 0} {
        lappend far $name $driver_name [[$inst getMaster] getName]
        continue
      }
      set lib_cell [lindex [get_lib_cells */[[lindex $stronger 0] getName]] 0]
      replace_cell [sta::find_instance [string map {\\ {}} [$inst getName]]] $lib_cell
      dict set resized $driver_name [[lindex $stronger 0] getName]
      incr count
    }
    if {$count} {
      annotate_extracted $tag
    }
    # A load at the end of a long wire from the strongest drive gets a buffer beside it
    foreach {name driver_name master_name} $far {
      if {[string first / $name] > 0 && [buffer_far_load $block $name $tag [dict size $buffered]]} {
        dict set buffered $name $driver_name
        incr count
      } else {
        dict set stuck $name "$master_name has no stronger drive"
      }
    }
    puts "repair: $tag electrical pass $pass, [llength $pins] pins over a limit, $count drivers resized"
    if {$count == 0} break
  }
  dict for {name reason} $stuck {
    if {![dict exists $buffered $name]} {
      puts "repair: $tag not resized for $name: $reason"
    }
  }
  puts "repair: $tag [dict size $resized] drivers resized, [dict size $buffered] loads buffered"
  return [expr {[dict size $resized] + [dict size $buffered]}]
}

# Legalize the cells that a repair changed or added, with every other cell locked, and report
# how far they moved
proc legalize_changed {before} {
  set block [ord::get_db_block]
  set locked {}
  set free {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $before $name] && [dict get $before $name] eq [instance_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      dict set free $name [$inst getLocation]
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set dbu [$block getDbUnitsPerMicron]
  set worst 0
  set worst_name ""
  dict for {name location} $free {
    lassign $location x0 y0
    lassign [[$block findInst $name] getLocation] x1 y1
    set moved [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    if {$moved > $worst} {
      set worst $moved
      set worst_name $name
    }
  }
  puts "repair: [dict size $free] changed cells legalized, [llength $locked] locked, largest move [format %.2f $worst] um ($worst_name)"
}

# One round on the extraction just read, by resizing only: drivers over their slew or
# capacitance limit and cells on failing setup paths get stronger drives in place, hold
# gets delay cells only where it fails. Run 14's round of buffering and free legalization
# (repair_routed_round) changed 88 instances for 11 added buffers and 3 resized cells, and
# its 421 rerouted nets, with the antenna rounds after it, took setup from -0.062 to -1.013 ns.
proc resize_routed_round {tag {edits {}}} {
  global reports route_repair_setup_margin route_hold_margin route_hold_iterations
  set ::repair_tag $tag
  set block [ord::get_db_block]
  set before [instance_states]
  global_route -start_incremental
  # Edits of the caller's own, such as memory clock delays, go first so that the repairs
  # below see them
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
  # Port registers beyond the route port skew target move on their tree last, after every
  # repair of the round: a repair after reconnected clock pins needs the extraction read
  # again (annotate_extracted), which the next round's reading does
  set outside [port_registers_outside $::route_port_skew_target]
  if {$outside > 0} {
    puts "repair: $tag $outside port register clocks beyond [format %.2f $::route_port_skew_target] ns"
    delay_early_port_registers $::route_port_skew_target
    advance_late_port_registers $::route_port_skew_target
  }
  legalize_changed $before
  check_placement -verbose

  # Remove the wires of every net on a changed cell, and route them again
  set changed_insts 0
  set dirty {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [instance_state $inst]} continue
    incr changed_insts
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
  puts "repair: $tag resized $resized drivers, changed $changed_insts instances, [dict size $dirty] nets to route again ($destroyed had wires)"

  # Let the detailed router clear what overflow the changed nets leave. In run 27 the first
  # round's 867 nets ended global routing with congestion (GRT-0116) and stopped the stage
  # after its detailed routing had ended clean.
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/${tag}_congestion.rpt
  global_connect
  detailed_route -output_drc $reports/${tag}_drc.rpt -droute_end_iter 64 -verbose 1
}

# Count the memory clock pins whose lead is beyond the tolerance of the planned lead, or
# only those that lead by too much, which a delay can mend
proc memory_leads_outside {{early_only 0}} {
  set outside 0
  foreach entry [memory_clock_leads] {
    lassign $entry name clock lead
    puts "repair: $name ($clock) leads its registers by [format %.3f $lead] ns"
    set off [expr {$early_only ? $lead - $::memory_clock_lead : abs($lead - $::memory_clock_lead)}]
    if {$off > $::route_memory_lead_tolerance} {
      incr outside
    }
  }
  return $outside
}

# Scale the cumulative antenna ratio limits of the technology by a factor, and return the old
# limits for restore_antenna_limits
proc scale_antenna_limits {factor} {
  set limits {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {![$layer hasDefaultAntennaRule]} continue
    set rule [$layer getDefaultAntennaRule]
    if {[$rule getCAR] == 0} continue
    dict set limits [$layer getName] [$rule getCAR]
    $rule setCAR [expr {[$rule getCAR] * $factor}]
  }
  return $limits
}
proc restore_antenna_limits {limits} {
  set tech [[ord::get_db] getTech]
  dict for {name limit} $limits {
    [[$tech findLayer $name] getDefaultAntennaRule] setCAR $limit
  }
}

# Repair antennas to a margin on the cumulative ratios. The checker applies -ratio_margin to
# the partial ratios only, and the kit's metal layers have cumulative limits alone (200), so
# nets just under the limit passed; run 15's GDS broke the rule at 13 places under a stricter
# reading of the kit's deck (hold37661/A, Metal2: 197.37 in OpenROAD). The limits are lowered
# in this session only, for the check and the repair, and restored before anything is
# written. Changed cells are legalized with every other cell locked, and their nets routed
# again.
proc repair_antennas_to_margin {tag rounds} {
  global reports antenna_diode route_antenna_margin
  set block [ord::get_db_block]
  set repaired 0
  for {set round 0} {$round < $rounds} {incr round} {
    set limits [scale_antenna_limits [expr {1.0 - $route_antenna_margin / 100.0}]]
    set violations [check_antennas -report_file $reports/${tag}_antennas_$round.txt]
    puts "repair: $tag round $round, $violations nets over [expr {100 - $route_antenna_margin}]% of the antenna limit"
    if {$violations == 0} {
      restore_antenna_limits $limits
      break
    }
    incr repaired $violations
    set before [instance_states]
    global_route -start_incremental
    # -allow_congestion as in repair_routed_antennas (DRT-0352)
    repair_antennas $antenna_diode -iterations 3 -allow_congestion
    restore_antenna_limits $limits
    legalize_changed $before
    check_placement -verbose
    set dirty {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name] && [dict get $before $name] eq [instance_state $inst]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set dirty [$net getName] $net
        }
      }
    }
    dict for {name net} $dirty {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "repair: $tag round $round, [dict size $dirty] nets to route again"
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/${tag}_antenna_congestion.rpt
    global_connect
    detailed_route -output_drc $reports/${tag}_antenna_drc.rpt -droute_end_iter 64 -verbose 1
  }
  set violations [check_antennas -report_file $reports/${tag}_antennas.txt]
  puts "repair: $tag $violations antenna violations left at the kit's limits"
  return $repaired
}
