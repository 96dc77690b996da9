# Hand-off views

source flow/config.tcl
source flow/layout_config.tcl
set_thread_count $threads
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "netlist"}]
set views_dir build/views
file mkdir $views_dir

# Netlists, abstract and parasitics
if {$view eq "netlist"} {
  read_db $out_dir/final.odb
  write_verilog -remove_cells $fill_cells $views_dir/$top.v
  write_verilog -include_pwr_gnd -remove_cells $fill_cells $views_dir/${top}_power.v
  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef

  # Extract with the kit's nominal rules, and scale the capacitance for the slow and fast
  # corners by the spread of the kit's other rule sets
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $views_dir/${top}_typ.spef
  set handle [open $views_dir/${top}_typ.spef]
  set text [read $handle]
  close $handle
  foreach {corner scale} $rc_scale {
    set handle [open $views_dir/${top}_$corner.spef w]
    puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $handle
  }
  puts "views: wrote netlists, [file tail $views_dir/$top.lef] and parasitics"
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
    set ports [lindex $args end]
    set kept [lmap port $ports {expr {[get_full_name $port] in {clk_core clk_axi clk_cap} ? [continue] : $port}}]
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
  }
  set ::clock_tree_built 1
  read_sdc $sdc_func
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.lib
  puts "views: wrote ${top}_$corner.lib"
  exit
}

error "views: unknown view $view"
