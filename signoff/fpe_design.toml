# Feedback-path estimator sign-off settings shared by the frozen design and its ECO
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

# Netlist structure by design
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register block answers only OKAY or SLVERR, so the low bit of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "the register block grants every access whatever its protection type, so the AXI protection bits are not read"

# Capture handshakes between clk_core and clk_cap
[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.capture_request", "u_capture.capture_done"]
reason = "arm request and capture done form a four-phase handshake, and each level is held until the answer from the other clock has passed its two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.capture_abort", "u_capture.abort_ack"]
reason = "the abort level is held until its acknowledge returns through two flops, and the acknowledge is the synchronized copy of the abort in the capture domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.core_in_reset", "u_capture.cap_in_reset"]
reason = "the in-reset level of each domain changes only when that domain enters or leaves reset, and the other domain reads it only through two flops"

# Reset pins
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_reset_core.g_sync.stage"]
reason = "rst_core_n is sampled by three plain flops on clk_core, so the core reset is asserted and released on a clock edge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_axi_n"]
to = ["u_reset_axi.g_sync.stage"]
reason = "rst_axi_n is sampled by three plain flops on clk_axi, so the register block reset is asserted and released on a clock edge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_cap_n"]
to = ["u_reset_cap.g_async.stage", "u_reset_cap.released"]
reason = "rst_cap_n clears its two synchronizer flops at once, because clk_cap may be stopped, and is released after two clk_cap edges"
