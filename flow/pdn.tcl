# Power grid

source flow/config.tcl
set_thread_count $threads
source flow/libraries.tcl
read_db $out_dir/scan.odb
read_sdc $sdc_func

# Connect cell and memory supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Rails and straps across the block, with the supply pins on the straps
define_pdn_grid -name core -voltage_domains Core -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# Straps over the memories that cross their upright supply pins
define_pdn_grid -name memory -macro -cells $sram_masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] \
  -voltage_domains Core
add_pdn_stripe -grid memory -layer $macro_strap_layer -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid memory -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid memory -layers [list $macro_strap_layer $strap_layer]

pdngen

# Check every supply pin and both nets
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr open
    }
  }
}
if {$open > 0} {
  error "pdn: $open supply pins are not connected"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/pdn.odb
puts "pdn: wrote $out_dir/pdn.odb"
