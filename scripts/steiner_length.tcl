# Write each net's Steiner length at placement as a SPEF, for scripts/fit_wire_rc.py
#
# Wires are estimated at 1 fF/um, so that each net's total capacitance in the SPEF reads
# its Steiner length in um. Inputs: RC_DB (a routed database), RC_STEINER (the SPEF to write).

source flow/config.tcl
set_thread_count $threads
source flow/libraries.tcl
read_db $::env(RC_DB)
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_wire_rc -signal -resistance 1e-3 -capacitance 1e-3
set_wire_rc -clock -resistance 1e-3 -capacitance 1e-3
estimate_parasitics -placement -spef_file $::env(RC_STEINER)
puts "steiner_length: wrote $::env(RC_STEINER)"
