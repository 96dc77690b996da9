# Hand-off views

source flow/config.tcl
source flow/layout_config.tcl
set_thread_count $threads
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "netlist"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
file mkdir $views_dir

# Netlists without fill, with and without supply pins
if {$view eq "netlist"} {
  read_db $out_dir/final.odb
  write_verilog -remove_cells $fill_cells $views_dir/$top.v
  write_verilog -include_pwr_gnd -remove_cells $fill_cells $views_dir/${top}_power.v
  puts "views: wrote $top.v and ${top}_power.v"
  exit
}

# Abstract
if {$view eq "lef"} {
  read_db $out_dir/final.odb
  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
  puts "views: wrote $top.lef"
  exit
}

# Parasitics
# Extract with the kit's nominal rules, and scale the capacitance for the slow and fast
# corners by the spread of the kit's other rule sets.
if {$view eq "spef"} {
  read_db $out_dir/final.odb
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $rcx_rules
  file delete $views_dir/${top}_typ.spef
  write_spef $views_dir/${top}_typ.spef
  if {![file exists $views_dir/${top}_typ.spef]} {
    error "views: the extraction wrote no parasitics, so the database has no routing"
  }
  set handle [open $views_dir/${top}_typ.spef]
  set text [read $handle]
  close $handle
  if {![regexp {\*D_NET } $text]} {
    error "views: the extraction wrote no net, so the database has no routing"
  }
  if {![regexp {\*C_UNIT\s+([0-9.]+)\s+(\S+)} $text -> number unit]} {
    error "views: the parasitics have no capacitance unit to scale"
  }
  foreach {corner scale} $rc_scale {
    set handle [open $views_dir/${top}_$corner.spef w]
    puts -nonewline $handle [regsub {\*C_UNIT[^\n]*} $text "*C_UNIT [expr {$number * $scale}] $unit"]
    close $handle
  }
  puts "views: wrote the parasitics of typ and [dict keys $rc_scale]"
  exit
}

# Constraints of one mode, with the reference pins of this layout written out
if {$view eq "sdc"} {
  set mode $::env(MODE)
  source flow/libraries.tcl
  read_db $out_dir/final.odb
  foreach corner {slow fast} {
    read_spef -corner $corner $views_dir/${top}_$corner.spef
  }
  set ::clock_tree_built 1
  read_sdc [set sdc_$mode]
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views_dir/${top}_$mode.sdc
  puts "views: wrote ${top}_$mode.sdc"
  exit
}

# Timing model of one corner, in a session with only that corner loaded, so that the fast
# model keeps its own clock-to-output times
if {$view eq "liberty"} {
  set corner $::env(CORNER)
  read_liberty $cell_lib($corner)
  foreach lib $sram_lib($corner) {
    read_liberty $lib
  }
  read_db $out_dir/final.odb
  read_spef $views_dir/${top}_$corner.spef

  # Leave the clock ports without a driving cell while the constraints are read. The model
  # would otherwise count the driver into every arc.
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {
    set kept [list]
    foreach port [lindex $args end] {
      if {[get_full_name $port] ni {clk_core clk_axi clk_cap}} {
        lappend kept $port
      }
    }
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
  }
  set ::clock_tree_built 1
  read_sdc $sdc_func
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]

  # Check the constraints as read for a driving cell on a clock port
  set read_back [file tempfile read_back_path .sdc]
  close $read_back
  write_sdc -no_timestamp $read_back_path
  set handle [open $read_back_path]
  set text [read $handle]
  close $handle
  file delete $read_back_path
  if {[regexp -line {^set_driving_cell .*\m(clk_core|clk_axi|clk_cap)\M} $text -> clock_port]} {
    error "views: $clock_port still has a driving cell"
  }
  if {![regexp -line {^set_driving_cell } $text]} {
    error "views: no input kept its driving cell"
  }
  write_timing_model -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.lib
  puts "views: wrote ${top}_$corner.lib"
  exit
}

error "views: unknown view $view"
