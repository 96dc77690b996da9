# Back-substitution unit synthesis

set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/BACKSUB/synth"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set dont_use {-dont_use sg13g2_lgcp_1 -dont_use sg13g2_slgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_dlygate4sd1_1}
file mkdir $out_dir
set ::env(TMPDIR) /tmp

# Elaborate with the kit cells as black boxes
puts "synth: reading the unit"
yosys read_liberty -lib $cell_lib
yosys read_slang --top fpe_backsub rtl/fpe_backsub.sv rtl/fpe_float_convert.sv rtl/fpe_float_multiply.sv \
  rtl/fpe_float_subtract.sv rtl/fpe_float_reciprocal.sv rtl/fpe_clock_gate.sv
yosys hierarchy -check -top fpe_backsub
yosys chformal -remove

# Generic synthesis, then register enables to clock gates as the block flow does
puts "synth: generic synthesis"
yosys synth -top fpe_backsub -flatten -noabc
yosys opt -purge
yosys clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -min_net_size 4
yosys splitnets
yosys rename -wire t:*DFF*

# Map on the slow corner
puts "synth: mapping on the slow corner"
yosys dfflibmap -liberty $cell_lib {*}$dont_use
yosys opt
yosys setundef -zero
yosys abc -liberty $cell_lib {*}$dont_use -D 6000
yosys opt_clean -purge
yosys hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

yosys tee -q -o $out_dir/cells.txt stat -liberty $cell_lib
yosys write_verilog -noattr $out_dir/fpe_backsub.v
puts "synth: netlist and cell count in $out_dir"
