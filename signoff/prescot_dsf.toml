include = "signoff/prescot_dsf.limits.toml"
design = "design.json"

# A build outside the checkout is named with -D build=PATH.
[vars]
build = "build"

[files]
synth = "$build/prescot_dsf/synth/prescot_dsf.v"
odb = "$build/prescot_dsf/final/prescot_dsf.odb"
gds = "$build/prescot_dsf/final/prescot_dsf.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL keeps the ports with outputs tied low"

# Budgets of ports that the specification's table leaves to the block: rst_n is a
# clk_core input released by the chip's reset controller, the scan ports are timed
# against clk_core in func and everything against scan_clk in shift.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[allow]]
what = "constant_output"
names = ["axil_bresp", "axil_rresp"]
reason = "every AXI4-Lite response is OKAY, unmapped addresses included"

[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "registers are 32-bit words, so the byte address bits [1:0] are ignored"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next; they hold data for half a cycle of the launching clock in shift"

# Clock dividers
[[timing.offset]]
name = ["u_clock_reset.half_state*", "u_clock_reset.johnson*", "u_clock_reset.u_quarter_mux.clk_func*"]
reason = "clock dividers clocked ahead of the clk_core tree so that the divided clocks reach their port registers with the insertion delay of clk_core; rst_n, their only port path, is timed on their real clock arrival"

# Domain resets. Each pin is asynchronous and enters a two-flop synchronizer
# in its own clock, cleared by the registered rst_n; in shift mode scan_mode
# forces every domain reset inactive behind the synchronizers.
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_half_n", "rst_quarter_n"]
modes = ["func"]
gated_by = ["u_clock_reset.rst_glob_q_n", "u_clock_reset.rst_glob_late_q_n"]
reason = "domain resets from the chip's reset controller, synchronized in their own clock domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_half_n", "rst_quarter_n"]
modes = ["shift"]
reason = "scan_mode bypasses every domain reset in shift, so the synchronizer outputs never reach a register"

# Coverage
[[coverage.exclude]]
module = "dsf_frame_thread"
text = ["default: begin : unassigned_"]
reason = "the thread state (5 of 8 codes) and the next-frame state (7 of 8 codes) are only ever assigned defined codes, so no input reaches the default items of their two case statements, the only blocks named unassigned_*"

[[coverage.exclude]]
module = "dsf_frame_thread"
text = ["if (desc_valid) begin"]
reason = "a pop is accepted only in a cycle without a commit, so the descriptor macro reads it at once and desc_valid arrives two cycles after the accept, in the thread's next step. The thread never waits in NEXT_DESC"

[[coverage.exclude]]
module = "dsf_frame_thread"
text = ["if (open_issue) begin"]
reason = "a MAP is chosen only when the thread has no MAP read outstanding (a packet that continues a MAP opens none, and a cut clears the read), and no abort is raised for a channel before its open is accepted, so the open always issues in the step after the choice"

[[coverage.exclude]]
module = "dsf_mgmt_splice"
text = ["end else if (!channel_open[channel]) begin"]
reason = "a thread reads MAP words only between the acceptance of its open and its map_done, and a read still pending at a cut is dropped while the abort is raised, so no word read arrives for a closed channel (the first design rule of the module asserts this)"

[[coverage.exclude]]
module = "dsf_mgmt_splice"
text = ["end else if (!coming && other_owns) begin"]
reason = "the two threads never have MAP word reads outstanding together, because a thread reads words only while it holds the MAP read token and gives the token back only once every read has landed, or after a cut whose pending read the abort drops"

# Scan-mode clocking
[[extra_bench]]
top = "scan_mode_tb"
files = ["tests/scan_mode_tb.sv"]
plusargs = ["+test=scan_mode", "+test=scan_shift"]
