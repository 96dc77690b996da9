# Wire parasitics before extraction
#
# The values are fitted to the extraction of run 7's routed database (OpenRCX with the
# kit's rules, nominal), against the same nets' routed length per layer and their
# Steiner length at placement. The fit and its figures are in the record of run 9
# (runs/r09_wire_estimate.rst). The technology LEF's values, used before, have no coupling
# term and read about a quarter of the extracted capacitance on long nets.
#
# Placement estimates use one value per unit of Steiner length. Routed nets came out 1.2
# times their Steiner length overall and 1.33 times on nets over 300 um, so the value is
# the extracted capacitance per Steiner um of those long nets (0.259 fF/um). The summed
# resistance per Steiner um falls from 1.75 ohm/um (nets over 100 um) to 1.17 (over
# 1000 um), as vias weigh less on long nets; 1.2 ohm/um is taken.
#
# Global-route estimates use the per-layer fit (capacitance and resistance per routed um,
# and resistance per via). Global routing reads wires about 18% longer than they are
# routed (7.63 m against 6.44 m in run 7), which stands for the pin vias' capacitance
# that it does not count.
#
# The slow and fast corners scale capacitance by 1.12 and 0.88, as the views and the
# repair stage scale the extracted parasitics (flow/layout_config.tcl, rc_scale).

set wire_fit {
  Metal2 0.442 0.165
  Metal3 0.441 0.196
  Metal4 0.438 0.197
  Metal5 0.441 0.178
}
set via_resistance_ohm 20.0
set steiner_signal {1.2 0.259}
set steiner_clock {1.5 0.217}

foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach {layer ohm_per_um ff_per_um} $wire_fit {
    set_layer_rc -corner $corner -layer $layer \
      -resistance [expr {$ohm_per_um * 1e-3}] -capacitance [expr {$ff_per_um * 1e-3 * $scale}]
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance [expr {$via_resistance_ohm * 1e-3}]
  }
  lassign $steiner_signal ohm_per_um ff_per_um
  set_wire_rc -corner $corner -signal -resistance [expr {$ohm_per_um * 1e-3}] -capacitance [expr {$ff_per_um * 1e-3 * $scale}]
  lassign $steiner_clock ohm_per_um ff_per_um
  set_wire_rc -corner $corner -clock -resistance [expr {$ohm_per_um * 1e-3}] -capacitance [expr {$ff_per_um * 1e-3 * $scale}]
}
