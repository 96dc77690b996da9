# Feedback-path estimator sign-off configuration
include = "signoff/fpe.limits.toml"
design = "design.json"

# Modes, first the main one
[[mode]]
name = "func"
sdc = ["constraints/fpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fpe_shift.sdc"]

# Kit SRAMs, simulated from the kit's behavioural models
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are inserted by the flow after synthesis; the RTL ties scan_out low and leaves scan_in unread"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/views/fpe.gds"

# Scan ports in the functional mode: held still by the tester, timed loosely
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]
load_ff = 20

# Clock and reset pins are driven like the data ports
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_4"

# Functional ports keep their budgets in the shift mode
[[timing.port]]
name = "cap_*"
modes = ["shift"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "coef_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 8.5]
output_ns = [0.0, 8.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 8.5]
load_ff = 20
