# Floorplan

source flow/config.tcl
set_thread_count $threads
source flow/libraries.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_verilog $out_dir/synth.v
link_design $top
read_sdc $sdc_func

# Drop the buffers that synthesis left, placement repair rebuffers by distance
remove_buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum standard-cell area after scan and macro area
set cell_area 0.0
set scan_growth 0.0
set flop_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  set twin [[ord::get_db] findMaster sg13g2_s[string range $name 7 end]]
  if {[string match sg13g2_d* $name] && $twin ne "NULL"} {
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
    incr flop_count
  }
}

# Size the core for the target utilization at the aspect ratio
set core_area [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]
set core_width [expr {$site_width * round(sqrt($core_area * $aspect_ratio) / $site_width)}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]
puts "floorplan: standard cells        [format %10.0f $cell_area] um2"
puts "floorplan: scan growth, $flop_count flops [format %10.0f $scan_growth] um2"
puts "floorplan: macros                [format %10.0f $macro_area] um2"
puts "floorplan: core at [format %.0f [expr {100 * $utilization}]]%          [format %10.0f $core_area] um2"
puts "floorplan: core [format %.2f $core_width] x [format %.2f $core_height] um, aspect [format %.3f [expr {$core_width / $core_height}]]"

# Check that the west column holds four capture memories and two channels
set capture_height [expr {[[[ord::get_db] findMaster [lindex $sram_masters 0]] getHeight] / double($dbu)}]
set channel [expr {($core_height - 4 * $capture_height - $macro_gap) / 2 - 2 * $macro_halo}]
puts "floorplan: west channels [format %.1f $channel] um clear of halos"
if {$channel < 40} {
  error "floorplan: the west column leaves channels of only [format %.1f $channel] um"
}

# Create the die and rows
set die_width [expr {$core_width + 2 * $die_margin_x}]
set die_height [expr {$core_height + 2 * $die_margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin_x $die_margin_y [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]

# Create tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end]

# Find the one macro whose name matches a pattern
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

# Place a column of macros flush with one core edge, rows from north to south. The
# middle pair of the west column is centred, macro_gap apart, so both channels are equally tall.
proc place_column {column edge} {
  global macro_gap
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set count [expr {[llength $column] / 2}]
  set index 0
  foreach {pattern orientation} $column {
    set inst [find_macro $pattern]
    set name [$inst getName]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set left [expr {[$core xMin] / double($dbu)}]
    set right [expr {[$core xMax] / double($dbu)}]
    set bottom [expr {[$core yMin] / double($dbu)}]
    set top [expr {[$core yMax] / double($dbu)}]
    set x [expr {$edge eq "west" ? $left : $right - $width}]
    if {$index == 0} {
      set y [expr {$top - $height}]
    } elseif {$index == $count - 1} {
      set y $bottom
    } else {
      set middle [expr {($top + $bottom) / 2}]
      set side [expr {$index < $count / 2 ? 0.5 : -0.5}]
      set y [expr {$middle + ($count / 2.0 - $index - 1) * $height + $side * $macro_gap}]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts "floorplan: $name [[$inst getMaster] getName] at [format {%.2f %.2f} $x $y] $orientation"
    incr index
  }
}
place_column $west_macros west
place_column $east_macros east

# Check that every memory in the netlist was placed by the table
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    error "floorplan: macro [$inst getName] is not in the floorplan table"
  }
}

# Keep cells out of the macro halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# Find the channels between the macros, as pin regions
proc macro_box {pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[find_macro $pattern] getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
lassign [macro_box [lindex $west_macros 0]] - fwd0_bottom west_right -
lassign [macro_box [lindex $west_macros 2]] - - - fwd1_top
lassign [macro_box [lindex $west_macros 6]] - - - obs0_top
lassign [macro_box [lindex $east_macros 0]] east_left rot0_bottom - -
lassign [macro_box [lindex $east_macros 2]] rot1_left - - rot1_top
set forward_channel [format {%.2f-%.2f} [expr {$fwd1_top + $macro_halo}] [expr {$fwd0_bottom - $macro_halo}]]
set north_channel [format {%.2f-%.2f} [expr {$west_right + $macro_halo}] [expr {$east_left - $macro_halo}]]
set east_channel [format {%.2f-%.2f} [expr {$rot1_top + $macro_halo}] [expr {$rot0_bottom - $macro_halo}]]
set south_channel [format {%.2f-%.2f} [expr {$west_right + $macro_halo}] [expr {$rot1_left - $macro_halo}]]
puts "floorplan: pins west $forward_channel, north $north_channel, east $east_channel, south $south_channel"

# Place the pins on their edges
set_io_pin_constraint -pin_names [get_ports $pins_west] -region left:$forward_channel
set_io_pin_constraint -pin_names [get_ports $pins_north] -region top:$north_channel
set_io_pin_constraint -pin_names [get_ports $pins_east] -region right:$east_channel
set_io_pin_constraint -pin_names [get_ports $pins_south] -region bottom:$south_channel
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

write_db $out_dir/floorplan.odb
puts "floorplan: wrote $out_dir/floorplan.odb"
