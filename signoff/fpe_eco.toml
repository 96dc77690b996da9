# Feedback-path estimator sign-off configuration, kit update ECO
include = ["signoff/fpe.limits.toml", "signoff/fpe_design.toml"]

[files]
# The frozen synthesized netlist with the kit update's replacements (eco/map_netlist.py)
synth = "build/eco/synth.v"
odb = "build/eco/final.odb"
gds = "build/eco/views/fpe.gds"

# The frozen routed design is the start
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the update replaces about 14,000 instances of banned cells by other cells and repairs timing at the new capacitance, so cells, wires and clock buffers may change, while the block's ports, pin shapes and outline stay as integrated"

# Corners of the updated kit: Liberty without the banned cells, extraction with 10% more
# capacitance on Metal2 to Metal5
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
lib = "build/kit_update/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
rcx = "build/kit_update/openrcx/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
lib = "build/kit_update/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
rcx = "build/kit_update/openrcx/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
lib = "build/kit_update/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
rcx = "build/kit_update/openrcx/IHP_rcx_patterns.rules"
