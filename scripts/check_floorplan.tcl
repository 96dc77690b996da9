# Floorplan and scan check

source flow/config.tcl
source flow/scan_trace.tcl
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$out_dir/place.odb"}]
puts "check_floorplan: reading $odb"
read_db $odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "check_floorplan: FAIL $message"
  incr failures
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# Outline and utilization
set core [$block getCoreArea]
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - $aspect_ratio) > 0.01} {
  fail "core aspect ratio [format %.3f $aspect], target $aspect_ratio"
}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set used [expr {$area / ([$core dx] * double([$core dy]))}]
puts "check_floorplan: core [microns [$core dx]] x [microns [$core dy]] um, utilization [format %.1f [expr {100 * $used}]]%"
if {$used < $utilization - 0.01 || $used > $utilization_ceiling} {
  fail "utilization [format %.3f $used] outside $utilization to $utilization_ceiling"
}

# Macros: table, orientation, edge, grid, overlap and halo
set macros {}
foreach {column edge} [list $west_macros west $east_macros east] {
  set index 0
  set count [expr {[llength $column] / 2}]
  foreach {pattern orientation} $column {
    set found [lmap inst [$block getInsts] {
      expr {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]] ? $inst : [continue]}
    }]
    if {[llength $found] != 1} {
      fail "[llength $found] macros match $pattern"
      continue
    }
    set inst [lindex $found 0]
    set name [$inst getName]
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orientation} {
      fail "$name is [$inst getOrient], not $orientation"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {($edge eq "west" && [$box xMin] != [$core xMin]) || ($edge eq "east" && [$box xMax] != [$core xMax])} {
      fail "$name is not flush with the $edge core edge"
    }
    if {($index == 0 && [$box yMax] != [$core yMax]) || ($index == $count - 1 && [$box yMin] != [$core yMin])} {
      fail "$name is not flush with the [expr {$index == 0 ? "north" : "south"}] core edge"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "$name lies outside the core"
    }
    set grid [expr {round([$tech getManufacturingGrid])}]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      fail "$name is off the manufacturing grid"
    }
    incr index
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && $inst ni $macros} {
    fail "macro [$inst getName] is not in the floorplan table"
  }
}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin] && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
      fail "[$inst getName] overlaps [$other getName]"
    } elseif {[$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin] && [$obox yMin] >= [$box yMax]
        && [$obox yMin] - [$box yMax] < round($macro_gap * $dbu)} {
      fail "[$other getName] stands [format %.2f [expr {([$obox yMin] - [$box yMax]) / double($dbu)}]] um above [$inst getName], under $macro_gap"
    }
  }
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0} {
      fail "row [$row getName] enters the halo of [$inst getName]"
      break
    }
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set bbox [$blockage getBBox]
    if {[$bbox xMin] <= $x0 && [$bbox yMin] <= $y0 && [$bbox xMax] >= $x1 && [$bbox yMax] >= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no placement blockage covers the halo of [$inst getName]"
  }
}
puts "check_floorplan: [llength $macros] macros checked"

# Pins: edge and layer
set sides [list west $pins_west east $pins_east north $pins_north south $pins_south]
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected ""
  foreach {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  if {$expected eq ""} {
    fail "pin $name has no edge in the settings"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "pin $name is not placed"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $signal_layers} {
        fail "pin $name is on $layer"
      }
      set side ""
      if {[$box xMin] == [$die xMin]} { set side west }
      if {[$box xMax] == [$die xMax]} { set side east }
      if {[$box yMax] == [$die yMax]} { set side north }
      if {[$box yMin] == [$die yMin]} { set side south }
      if {$side ne $expected} {
        fail "pin $name is on the [expr {$side eq "" ? "inside" : $side}] edge, not $expected"
      }
    }
  }
}

# Routing layers: signals within the signal layers, no supply above the strap layer
set lowest [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set highest [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]
if {[$block getMinRoutingLayer] != $lowest || [$block getMaxRoutingLayer] != $highest} {
  fail "routing layers [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], not $lowest to $highest"
}
set strap_level [[$tech findLayer $strap_layer] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $strap_level} {
        fail "supply wire of [$net getName] on [$layer getName]"
        break
      }
    }
  }
}

# Supplies: every supply pin on a supply net, and block pins on the strap layer
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr open] <= 10} {
        puts "check_floorplan: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open} {
  fail "$open supply pins are not on a supply net"
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no $name net"
    continue
  }
  set layers {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $layers] ne [list $strap_layer]} {
    fail "$name block pins on [lsort -unique $layers], not $strap_layer"
  }
}

# Scan chains, once stitched, and the scan enable of every scan flop
set flops [lmap inst [$block getInsts] {expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] ? $inst : [continue]}}]
foreach inst $flops {
  if {[catch {driving_port [$inst findITerm SCE]} port] || $port ne "scan_en"} {
    fail "scan enable of [$inst getName] comes from $port, not scan_en"
    break
  }
}
set first [[$block findBTerm scan_in\[0\]] getNet]
if {$first ne "NULL" && [llength [$first getITerms]] > 0} {
  set visited {}
  for {set index 0} {$index < $scan_chains} {incr index} {
    set expected $scan_chain_default
    foreach {chain port} $scan_chain_domains {
      if {$chain == $index} {
        set expected $port
      }
    }
    set net [[$block findBTerm scan_in\[$index\]] getNet]
    set length 0
    set last ""
    while 1 {
      set next ""
      foreach reached [buffered_nets $net] {
        foreach iterm [$reached getITerms] {
          if {[[$iterm getMTerm] getName] eq "SCD"} {
            set next [$iterm getInst]
          }
        }
      }
      if {$next eq "" || [dict exists $visited $next]} break
      dict set visited $next $index
      if {[clock_port $next] ne $expected} {
        fail "chain $index holds [$next getName] of [clock_port $next], not $expected"
      }
      incr length
      set last $next
      set net [[$next findITerm Q] getNet]
    }
    set ends {}
    if {$last ne ""} {
      foreach reached [buffered_nets [[$last findITerm Q] getNet]] {
        lappend ends {*}[lmap bterm [$reached getBTerms] {$bterm getName}]
      }
    }
    if {"scan_out\[$index\]" ni $ends} {
      fail "chain $index does not end on scan_out\[$index\]"
    } elseif {[single_follower $last] ne ""} {
      fail "chain $index ends on [$last getName], the first stage of a synchronizer"
    }
    if {$length > $scan_chain_max_flops} {
      fail "chain $index has $length flops, over $scan_chain_max_flops"
    }
    puts "check_floorplan: chain $index on $expected, $length flops"
  }
  if {[dict size $visited] != [llength $flops]} {
    fail "[expr {[llength $flops] - [dict size $visited]}] scan flops are on no chain"
  }
} else {
  puts "check_floorplan: scan chains not stitched yet"
}

if {$failures} {
  error "check_floorplan: $failures failures"
}
puts "check_floorplan: PASS"
