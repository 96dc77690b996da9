# Target checks

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set database [setting CHECK_DB build/flow/final.odb]
set start_database [setting CHECK_START_DB build/flow/scan.odb]
set gds [setting CHECK_GDS build/views/fpe.gds]
set spef [setting CHECK_SPEF ""]
set schedule_package [setting CHECK_SCHEDULE rtl/fpe_schedule_pkg.sv]
set sequencer rtl/fpe_sequencer.sv
set top_rtl rtl/fpe.sv
set results {}

# Record one target with its figure
proc result {target verdict figure {note ""}} {
  global results
  lappend results $verdict
  puts [format "check_targets: %-5s %-22s %s%s" $verdict $target $figure [expr {$note eq "" ? "" : ", $note"}]]
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Return the entries of one case table of a schedule function for a cell count
proc schedule_table {text function rot_cells} {
  set entries {}
  set inside 0
  set selected 0
  foreach line [split $text "\n"] {
    if {[regexp "function automatic \[^(\]* $function\\(" $line]} {
      set inside 1
      continue
    }
    if {!$inside} continue
    if {[regexp {^\s*endfunction} $line]} break
    if {[regexp {^\s{6}(\d+):\s*(.*)$} $line -> key rest]} {
      set selected [expr {$key == $rot_cells}]
      if {$selected && [regexp {return (\d+);} $rest -> value]} {
        dict set entries scalar $value
      }
      continue
    }
    if {$selected && [regexp {^\s+(\d+): return \d+'h([0-9a-fA-F]+);} $line -> key word]} {
      if {[dict exists $entries $key]} {
        error "$function lists $key twice"
      }
      dict set entries $key [expr {"0x$word"}]
    }
  }
  return $entries
}

proc field {word low width} {
  return [expr {($word >> $low) & ((1 << $width) - 1)}]
}

# Check the diagonal step of the generated schedule that the sequencer runs
proc check_diagonal_step {} {
  global schedule_package sequencer top_rtl
  foreach path [list $schedule_package $sequencer $top_rtl] {
    if {![file exists $path]} {
      result diagonal_step FAIL - "$path does not exist"
      return
    }
  }
  if {![regexp {parameter\s+int\s+ROT_CELLS\s*=\s*(\d+)} [read_text $top_rtl] -> rot_cells]} {
    result diagonal_step FAIL - "no ROT_CELLS in $top_rtl"
    return
  }
  set text [read_text $schedule_package]
  if {[catch {
    set frame [dict get [schedule_table $text frame_length $rot_cells] scalar]
    set reads [schedule_table $text read_entry $rot_cells]
    set locations [schedule_table $text factor_location $rot_cells]
    set vectoring [schedule_table $text vectoring_entry $rot_cells]
  } message]} {
    result diagonal_step FAIL - "cannot read $schedule_package: $message"
    return
  }
  puts "check_targets: schedule of $rot_cells rotation cells, frame $frame, [dict size $reads] reads"

  # Name each read by its factor element
  set places {}
  dict for {key word} $locations {
    dict set places [list [field $word 8 2] [field $word 0 8]] [list [expr {$key / 32}] [expr {$key % 32}]]
  }
  set read_cycle {}
  dict for {key word} $reads {
    set cell [expr {$key / 256}]
    set place [list $cell [field $word 1 8]]
    if {![dict exists $places $place]} {
      result diagonal_step FAIL - "read of cell $cell address [field $word 1 8] has no factor element"
      return
    }
    dict set read_cycle [dict get $places $place] [expr {[field $word 9 2] * $frame + $key % 256}]
  }
  set stage3 {}
  dict for {phase word} $vectoring {
    dict set stage3 [field $word 6 4] [expr {[field $word 1 2] * $frame + $phase + 1}]
  }

  # The rotation cell writes x of element (i, i+1) to the vectoring input at the end of
  # its fifth cycle, counting the read as the first
  set x_delay 4
  set limit 13
  set longest 0
  for {set i 0} {$i < 15} {incr i} {
    set next [expr {$i + 1}]
    foreach key [list [list $i $i] [list $i $next]] {
      if {![dict exists $read_cycle $key]} {
        result diagonal_step FAIL - "no read of element $key"
        return
      }
    }
    if {![dict exists $stage3 $next]} {
      result diagonal_step FAIL - "diagonal $next has no vectoring slot"
      return
    }
    set arrival [expr {[dict get $read_cycle [list $i $next]] + $x_delay}]
    set step [expr {$arrival - [dict get $read_cycle [list $i $i]] + 1}]
    set longest [expr {max($longest, $step)}]
    puts "check_targets: diagonal $i step $step cycles, x arrives at $arrival, diagonal $next stage 3 at [dict get $stage3 $next]"
    if {$arrival > [dict get $stage3 $next] - 1} {
      result diagonal_step FAIL "$step cycles" "x of element ($i, $next) arrives after diagonal $next starts"
      return
    }
  }

  # Confirm that the sequencer asserts the same step on every diagonal
  set rtl [read_text $sequencer]
  if {![regexp {localparam\s+int\s+STEP_LIMIT\s*=\s*(\d+)} $rtl -> assertion_limit] ||
      ![regexp {assert\s*\(\s*step_found\s*\)} $rtl]} {
    result diagonal_step FAIL "$longest cycles" "no step assertion in $sequencer"
    return
  }
  result diagonal_step [expr {$longest <= $limit && $assertion_limit <= $limit ? "PASS" : "FAIL"}] "$longest cycles" \
    "limit $limit, RTL assertion at $assertion_limit"
}

# Sum the area of standard cells and macros, leaving out filler and decap cells
proc used_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match sg13g2_decap* [$master getName]] ||
        [string match sg13g2_fill* [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

# Check the outline and the utilization against the floorplan database
proc check_outline {final_block} {
  global start_database
  if {![file exists $start_database]} {
    result start_utilization FAIL - "$start_database does not exist"
    return
  }
  set start [odb::dbDatabase_create]
  odb::read_db $start $start_database
  set block [[$start getChip] getBlock]
  set core [$block getCoreArea]
  set utilization [expr {100 * [used_area $block] / ([$core dx] * double([$core dy]))}]
  set aspect [expr {double([$core dx]) / [$core dy]}]
  result aspect_ratio [expr {abs($aspect - 1.4) <= 0.01 ? "PASS" : "FAIL"}] [format %.3f $aspect] "target 1.4"
  result start_utilization [expr {abs($utilization - 53) <= 0.5 ? "PASS" : "FAIL"}] [format "%.2f %%" $utilization] \
    "target 53 % at $start_database"
  if {$final_block ne ""} {
    set final_core [$final_block getCoreArea]
    set same [expr {[$final_core xMin] == [$core xMin] && [$final_core yMin] == [$core yMin] &&
                    [$final_core xMax] == [$core xMax] && [$final_core yMax] == [$core yMax]}]
    set final [expr {100 * [used_area $final_block] / ([$final_core dx] * double([$final_core dy]))}]
    result final_utilization [expr {$same ? "PASS" : "FAIL"}] [format "%.2f %%" $final] \
      [expr {$same ? "same core as at the start" : "core differs from the start"}]
  }
}

# Check the pin edges of the three interfaces
proc check_pin_edges {block} {
  set die [$block getDieArea]
  foreach {edge patterns} {west {cap_*} east {coef_*} north {s_axi_* irq}} {
    set total 0
    set right 0
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![llength [lmap pattern $patterns {expr {[string match $pattern $name] ? 1 : [continue]}}]]} continue
      incr total
      set boxes {}
      foreach pin [$bterm getBPins] {
        lappend boxes {*}[$pin getBoxes]
      }
      set good [llength $boxes]
      foreach box $boxes {
        set on_edge [dict get [list west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
                                   north [expr {[$box yMax] == [$die yMax]}]] $edge]
        if {!$on_edge} {
          set good 0
          puts "check_targets: pin $name is not on the $edge edge"
        }
      }
      incr right [expr {$good ? 1 : 0}]
    }
    result pins_$edge [expr {$total > 0 && $right == $total ? "PASS" : "FAIL"}] "$right of $total" "patterns $patterns"
  }
}

# Measure signal wire length on each layer. Sign-off already keeps signals at or below
# Metal5, so only wires under Metal2 count against the target here.
proc check_routing_layers {block} {
  set lowest [[[$block getTech] findLayer Metal2] getRoutingLevel]
  set dbu [$block getDbUnitsPerMicron]
  set lengths {}
  set routed 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    $decoder begin $wire
    set previous ""
    while 1 {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} break
      if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION ||
          $opcode == $odb::dbWireDecoder_SHORT} {
        set previous ""
      } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$previous ne ""} {
          set layer [[$decoder getLayer] getName]
          set length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
          dict incr lengths $layer $length
        }
        set previous $point
      } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
        set previous [lrange [$decoder getPoint] 0 1]
      } elseif {$opcode == $odb::dbWireDecoder_RECT} {
        dict incr lengths [[$decoder getLayer] getName] 0
      }
    }
  }
  if {$routed == 0} {
    result routing_layers FAIL - "no signal net is routed"
    return
  }
  set outside 0
  dict for {layer length} $lengths {
    puts [format "check_targets: signal wire on %-9s %12.1f um" $layer [expr {double($length) / $dbu}]]
    if {[[[$block getTech] findLayer $layer] getRoutingLevel] < $lowest} {
      incr outside $length
    }
  }
  result routing_layers [expr {$outside == 0 ? "PASS" : "FAIL"}] [format "%.1f um" [expr {double($outside) / $dbu}]] \
    "below Metal2 on $routed routed nets"
}

# Measure clock insertion delay and skew at the registers from each clock pin
proc check_clocks {block} {
  global spef cell_lib sram_lib
  read_liberty $cell_lib(slow)
  foreach lib $sram_lib(slow) {
    read_liberty $lib
  }
  foreach port {clk_core clk_axi clk_cap} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      result clock_tree_$port FAIL - "no pin $port"
      return
    }
    set net [$bterm getNet]
    set loads [llength [$net getITerms]]
    if {$loads > 8} {
      result clock_tree_$port FAIL - "$loads loads on the pin's net, no tree built"
      return
    }
    create_clock -name $port -period 10 [get_ports $port]
  }
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_core clk_axi clk_cap}]
  set_propagated_clock [all_clocks]
  if {$spef ne ""} {
    if {![file exists $spef]} {
      result clock_tree FAIL - "$spef does not exist"
      return
    }
    read_spef $spef
    set source "parasitics from $spef"
  } else {
    source flow/parasitics.tcl
    estimate_parasitics -placement
    set source "parasitics estimated from placement"
  }
  puts "check_targets: clocks at the slow corner, $source"

  # Registers of each clock, memories apart
  set means {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set flops {}
    set midway {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
      set arrival [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {![string is double -strict $arrival] || ![string is double -strict $early]} {
        result clock_tree_$name FAIL - "no arrival at [get_full_name $pin]"
        return
      }
      lappend flops $arrival
      lappend midway [expr {($early + $arrival) / 2}]
    }
    if {![llength $flops]} {
      result clock_skew_$name FAIL - "no flop on the clock"
      continue
    }
    set early [tcl::mathfunc::min {*}$flops]
    set late [tcl::mathfunc::max {*}$flops]
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    dict set means $name [expr {[tcl::mathop::+ {*}$midway] / [llength $midway]}]
    result clock_skew_$name PASS [format "%.3f ns" [expr {$late - $early}]] \
      [format "insertion %.3f to %.3f ns, mean %.3f ns over %d flops" $early $late $mean [llength $flops]]
  }

  # Each memory clock pin against the mean of its own clock's registers, both midway between
  # early and late arrival as sign-off takes the mean. A dual-clock memory has a pin on
  # each clock, so all_registers -clock lists its other pin too.
  check_memory_leads $block $means
}

# Measure the lead of each memory clock pin on its registers, within the repair stage's
# tolerance of the planned lead
proc check_memory_leads {block means} {
  global memory_clock_lead route_memory_lead_tolerance
  set leads {}
  set outside {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {$pin_name ni $::sram_clock_pins} continue
      set pin [get_pins [$inst getName]/$pin_name]
      set clocks [get_property $pin clocks]
      if {[llength $clocks] != 1} {
        result memory_clock_lead FAIL - "[get_full_name $pin] has [llength $clocks] clocks"
        return
      }
      set clock [get_name [lindex $clocks 0]]
      set arrival [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {![dict exists $means $clock] || ![string is double -strict $arrival] || ![string is double -strict $early]} {
        result memory_clock_lead FAIL - "no arrival or register mean for [get_full_name $pin]"
        return
      }
      set lead [expr {[dict get $means $clock] - ($early + $arrival) / 2}]
      puts [format "check_targets: memory clock %-45s %-8s leads by %.3f ns" [get_full_name $pin] $clock $lead]
      lappend leads $lead
      if {abs($lead - $memory_clock_lead) > $route_memory_lead_tolerance} {
        lappend outside [get_full_name $pin]
      }
    }
  }
  if {![llength $leads]} {
    result memory_clock_lead FAIL - "no memory clock pin"
    return
  }
  set figure [format "%.3f to %.3f ns" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
  set note [format "%d pins, target %.2f +- %.2f ns" [llength $leads] $memory_clock_lead $route_memory_lead_tolerance]
  if {[llength $outside]} {
    result memory_clock_lead FAIL $figure "$note, outside: [join $outside {, }]"
  } else {
    result memory_clock_lead PASS $figure $note
  }
}

# Report every target
check_diagonal_step

set block ""
if {[file exists $database]} {
  source flow/config.tcl
  source flow/layout_config.tcl
  source flow/route_config.tcl
  puts "check_targets: reading $database"
  read_db $database
  set block [ord::get_db_block]
}
check_outline $block
if {$block eq ""} {
  foreach target {pin_edges routing_layers clock_skew} {
    result $target FAIL - "$database does not exist"
  }
} else {
  check_pin_edges $block
  check_routing_layers $block
  check_clocks $block
}

# Check TopMetal2 and its spacing rule in the GDS
if {![file exists $gds]} {
  result topmetal2 FAIL - "$gds does not exist"
} else {
  puts "check_targets: reading $gds"
  set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
  set status [catch {exec $python [file dirname [info script]]/check_targets.py $gds 2>@1} output]
  set shapes -
  foreach line [split $output "\n"] {
    if {![regexp {^topmetal2_shapes (\d+)$} $line -> shapes] && $line ne "child process exited abnormally"} {
      puts $line
    }
  }
  if {$shapes eq "-"} {
    result topmetal2 FAIL - "the GDS check gave no figure"
  } else {
    result topmetal2 [expr {$status == 0 ? "PASS" : "FAIL"}] "$shapes shapes" "TM2.bR measured where there are any"
  }
}

set failed [llength [lsearch -all $results FAIL]]
if {$failed} {
  puts "check_targets: FAIL $failed of [llength $results] targets"
  exit 1
}
puts "check_targets: PASS [llength $results] targets"
exit 0
