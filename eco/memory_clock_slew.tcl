# Kit update ECO: SRAM clock pins over their slew limit
#
# The update's capacitance puts the long wires from a tap buffer to its SRAM over the SRAM's
# 0.595 ns slew limit (run 22: u_cap_obs0 B_CLK and u_cap_obs1 A_CLK, whose routes go round
# the SRAMs for about 2,280 and 1,450 um). A buffer beside the pin made those clocks 0.39 and
# 0.55 ns later in run 22. The tap buffer gets the strongest drive first; where that is not
# enough, a clock buffer goes about halfway along the net's global route, outside every SRAM
# and its halo, which splits the wire's resistance and capacitance.
set memory_repeater sg13g2_buf_16
set memory_repeater_fractions {0.5 0.4 0.6 0.33 0.67 0.25 0.75}

proc memory_clock_pin_names {} {
  return [lmap entry [memory_clock_leads] {lindex $entry 0}]
}

proc over_macro {block x y margin} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x >= [$box xMin] - $margin && $x <= [$box xMax] + $margin &&
        $y >= [$box yMin] - $margin && $y <= [$box yMax] + $margin} {
      return 1
    }
  }
  return 0
}

# A point at a fraction of the length of a net's global route, from the point (x0 y0) to the
# point (x1 y1), in database units. The guides are joined where their boxes touch, and the
# shortest chain of guide centres from the guide nearest one point to the guide nearest the
# other is walked. Returns "" for a net without guides.
proc guide_path_point {net x0 y0 x1 y1 fraction} {
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set boxes [lsort -unique $boxes]
  set count [llength $boxes]
  if {$count == 0} {
    return ""
  }
  set centres [lmap b $boxes {list [expr {([lindex $b 0] + [lindex $b 2]) / 2}] [expr {([lindex $b 1] + [lindex $b 3]) / 2}]}]
  set nearest {}
  foreach {x y} [list $x0 $y0 $x1 $y1] {
    set best -1
    set best_d 0
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $centres $i] cx cy
      set d [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best < 0 || $d < $best_d} {
        set best $i
        set best_d $d
      }
    }
    lappend nearest $best
  }
  lassign $nearest start end
  # Dijkstra over touching boxes
  for {set i 0} {$i < $count} {incr i} {
    set dist($i) inf
    set prev($i) -1
  }
  set dist($start) 0
  set open [list $start]
  set done {}
  while {[llength $open]} {
    set u [lindex $open 0]
    foreach v $open {
      if {$dist($v) < $dist($u)} {
        set u $v
      }
    }
    set open [lsearch -all -inline -not -exact $open $u]
    dict set done $u 1
    if {$u == $end} break
    lassign [lindex $boxes $u] ax0 ay0 ax1 ay1
    lassign [lindex $centres $u] ux uy
    for {set v 0} {$v < $count} {incr v} {
      if {[dict exists $done $v]} continue
      lassign [lindex $boxes $v] bx0 by0 bx1 by1
      if {$bx0 > $ax1 || $bx1 < $ax0 || $by0 > $ay1 || $by1 < $ay0} continue
      lassign [lindex $centres $v] vx vy
      set d [expr {$dist($u) + abs($vx - $ux) + abs($vy - $uy)}]
      if {$dist($v) eq "inf" || $d < $dist($v)} {
        set dist($v) $d
        set prev($v) $u
        if {$v ni $open} {
          lappend open $v
        }
      }
    }
  }
  if {$dist($end) eq "inf"} {
    return ""
  }
  set path [list $end]
  while {[lindex $path 0] != $start} {
    set path [linsert $path 0 $prev([lindex $path 0])]
  }
  set total $dist($end)
  set goal [expr {$fraction * $total}]
  for {set k 1} {$k < [llength $path]} {incr k} {
    set a [lindex $path [expr {$k - 1}]]
    set b [lindex $path $k]
    if {$dist($b) >= $goal} {
      lassign [lindex $centres $a] ax ay
      lassign [lindex $centres $b] bx by
      set step [expr {$dist($b) - $dist($a)}]
      set t [expr {$step > 0 ? ($goal - $dist($a)) / double($step) : 0.0}]
      return [list [expr {round($ax + $t * ($bx - $ax))}] [expr {round($ay + $t * ($by - $ay))}] $total]
    }
  }
  return [concat [lindex $centres $end] $total]
}

proc repair_memory_clock_slew {tag} {
  global memory_repeater memory_repeater_fractions
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set memory_pins [memory_clock_pin_names]
  set over [lmap name [electrical_violator_pins] {expr {$name in $memory_pins ? $name : [continue]}}]
  if {[llength $over] == 0} {
    puts "repair: $tag no SRAM clock pin over its slew limit"
    return 0
  }
  # The strongest drive for each tap buffer
  set resized 0
  foreach name $over {
    set inst [[[timer_pin_net $block $name] getFirstOutput] getInst]
    set stronger [stronger_masters [$inst getMaster]]
    if {[llength $stronger] == 0} continue
    set master [lindex $stronger end]
    replace_cell [sta::find_instance [string map {\\ {}} [$inst getName]]] [lindex [get_lib_cells */[$master getName]] 0]
    puts "repair: $tag SRAM clock $name, tap buffer [$inst getName] now [$master getName]"
    incr resized
  }
  if {$resized} {
    annotate_extracted $tag
  }
  # A repeater along the wire where the pin is still over
  set added 0
  foreach name [lmap name [electrical_violator_pins] {expr {$name in $memory_pins ? $name : [continue]}}] {
    set inst [[[timer_pin_net $block $name] getFirstOutput] getInst]
    lassign [$inst getLocation] x0 y0
    set slash [string last / $name]
    set macro [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    set box [[$macro findITerm [string range $name [expr {$slash + 1}] end]] getBBox]
    set x1 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y1 [expr {([$box yMin] + [$box yMax]) / 2}]
    set place ""
    set net [timer_pin_net $block $name]
    foreach fraction $memory_repeater_fractions {
      set point [guide_path_point $net $x0 $y0 $x1 $y1 $fraction]
      if {$point eq ""} {
        set x [expr {$x0 + $fraction * ($x1 - $x0)}]
        set y [expr {$y0 + $fraction * ($y1 - $y0)}]
        set length "no guides"
      } else {
        lassign $point x y length
        set length "[format %.0f [expr {$length / double($dbu)}]] um of route"
      }
      if {![over_macro $block $x $y [expr {int(22 * $dbu)}]]} {
        set place [list $fraction $x $y $length]
        break
      }
    }
    if {$place eq ""} {
      puts "repair: $tag SRAM clock $name over its slew limit, no place for a repeater outside the SRAMs"
      continue
    }
    lassign $place fraction x y length
    set sta_pin [sta::find_pin $name]
    insert_buffer -buffer_cell $memory_repeater -net [get_nets -of_objects $sta_pin] -load_pins $sta_pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name memory_repeater_${tag}_$added -net_name memory_repeater_net_${tag}_$added
    puts "repair: $tag SRAM clock $name, repeater memory_repeater_${tag}_$added at [format %.2f $fraction] of the way from [$inst getName] ($length)"
    incr added
  }
  if {$added} {
    annotate_extracted $tag
  }
  foreach entry [memory_clock_leads] {
    lassign $entry name clock lead
    if {$name in $over} {
      puts "repair: $tag SRAM clock $name lead [format %.3f $lead] ns after the slew repair"
    }
  }
  return [expr {$resized + $added}]
}
