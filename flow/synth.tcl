# Synthesis

source flow/config.tcl
file mkdir $out_dir
set ::env(TMPDIR) /tmp

# List the RTL in design.json order
set handle [open $design_json]
set design [read $handle]
close $handle
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> file_field]} {
  error "synth: no file list in $design_json"
}
set rtl_files [regexp -all -inline {[^"\s,]+\.s?v} $file_field]
puts "synth: [llength $rtl_files] RTL files from $design_json"

# Read the kit cells and memories as black boxes
yosys read_liberty -lib $cell_lib(slow)
foreach lib $sram_lib(slow) {
  yosys read_liberty -lib $lib
}

# Elaborate
yosys read_slang --keep-hierarchy --top $top {*}$rtl_files
yosys hierarchy -check -top $top

# Keep each unit as one module, so that cells can be counted by unit. Wrappers,
# synchronizers and arithmetic submodules are flattened into their unit.
yosys setattr -mod -unset keep_hierarchy
foreach unit $unit_modules {
  yosys setattr -mod -set keep_hierarchy 1 $unit
}
yosys flatten

# Generic synthesis. The default adders come out of ABC as ripple chains, so map them
# to parallel prefix adders. Assertions are for simulation only.
yosys synth -top $top -booth -noabc -extra-map +/choices/kogge-stone.v
yosys chformal -remove
yosys opt -purge

# Map register enables to clock gates. The gates' test enable is joined to test_mode
# once the design is flat, because not every unit has that port.
yosys tee -q -o $out_dir/rtl_gates.txt select -list t:$clock_gate_cell
yosys clockgate -pos $clock_gate_cell GATE:CLK:GCLK -min_net_size $clock_gate_min_flops

# Name flops after the registers they drive
yosys splitnets
yosys rename -wire t:*DFF*

# Map flops and logic on the slow corner
set lib_dont_use {}
foreach cell $dont_use_cells {
  lappend lib_dont_use -dont_use $cell
}
yosys dfflibmap -liberty $cell_lib(slow) {*}$lib_dont_use
yosys opt
yosys setundef -zero
set script $out_dir/abc.script
set handle [open $script w]
puts $handle "strash\ndch -f\nmap -D $abc_delay_ps\ntopo\nstime -p"
close $handle
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell [lindex $abc_driver 0]\nset_load $abc_load"
close $handle
yosys abc -liberty $cell_lib(slow) {*}$lib_dont_use -D $abc_delay_ps -constr $constraints -script $script
yosys opt_clean -purge
yosys hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Count cells by unit
set stat_libs [list -liberty $cell_lib(slow)]
foreach lib $sram_lib(slow) {
  lappend stat_libs -liberty $lib
}
yosys tee -q -o $out_dir/synth_cells.txt stat {*}$stat_libs

# Flatten for the flow
yosys setattr -mod -unset keep_hierarchy
yosys flatten
yosys splitnets
yosys opt_clean -purge

# Tie inserted clock gates' test enable to test_mode
yosys tee -q -o $out_dir/gates.txt select -list t:$clock_gate_cell
set handle [open $out_dir/gates.txt]
set gates [split [string trim [read $handle]] "\n"]
close $handle
yosys cd $top
set joined 0
foreach gate $gates {
  set name [string range $gate [string length $top/] end]
  yosys tee -q -o $out_dir/sce.txt select -list $name %x:+\[SCE\] $name %d
  set handle [open $out_dir/sce.txt]
  set driven [string trim [read $handle]]
  close $handle
  if {$driven eq ""} {
    yosys connect -port $name SCE test_mode
    incr joined
  }
}
yosys cd ..
puts "synth: [llength $gates] clock gates, $joined inserted by synthesis and joined to test_mode"

# Write
yosys check -assert
yosys tee -q -o $out_dir/synth_flat.txt stat {*}$stat_libs
yosys write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
puts "synth: wrote $out_dir/synth.v"
