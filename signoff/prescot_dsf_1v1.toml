include = "signoff/prescot_dsf.limits.toml"
name = "prescot_dsf-1v1"
design = "eco/design.json"

# A build outside the checkout is named with -D build=PATH.
[vars]
build = "build"

# Release 1.1 is release 1.0's routed database with the port scheduler's
# functional ECO. files.synth is the 1.1 RTL through the release's synthesis.
[files]
synth = "$build/prescot_dsf_1v1/synth/prescot_dsf.v"
odb = "$build/prescot_dsf_1v1/final/prescot_dsf.odb"
gds = "$build/prescot_dsf_1v1/final/prescot_dsf.gds"

# The ECO adds the scheduler's new registers (wait counts, the overdue pointer
# and the two pick flags) as clock-tree sinks, the cells of the changed
# registers' cones (eco_*), and removes the old cones' cells that drive
# nothing after the patch.
[frozen]
start = "$build/prescot_dsf/final/prescot_dsf.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["eco_*", "u_frame_engine.g_thread*.u_sched.wait_count*", "u_frame_engine.g_thread*.u_sched.last_overdue*",
          "u_frame_engine.g_thread*.u_sched.pick_overdue*", "u_frame_engine.g_thread*.u_sched.pick_sync*",
          # the release cells that the patch sweeps (8_1_patch, record 28)
          "_53022_", "_53025_", "_53027_", "_53028_", "_53036_", "_53037_", "_53038_", "_53040_",
          "_53041_", "_57687_", "_57753_", "_57755_", "_57756_", "_57757_", "_57759_", "_57762_",
          "_57763_", "_57764_", "_57772_", "_57773_", "_57774_", "_57779_", "_57780_", "_66818_",
          "_66819_", "_66820_", "_66821_", "_66822_", "_66823_", "_66824_", "_66844_", "_66845_",
          "_66846_", "_66847_", "_66848_", "_66849_", "_67610_", "_67611_", "_67625_", "_67626_",
          "_67627_", "_67628_", "place17829"]
reason = "the functional ECO of release 1.1 adds the port scheduler's new registers and the cones of its changed registers, and removes the old cones' cells that no longer drive anything"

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
text = ["default: begin"]
reason = "the thread state (5 of 8 codes), next-frame state and payload segment (7 of 8 codes each) are only ever assigned defined codes, so no input reaches their default items"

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
plusargs = ["+test=scan_mode"]

# Faults of the wait bound: each takes the overdue class away, which the
# bench's wait monitor and its directed case must catch.
[[fault]]
patch = "tests/faults/wait_count_stuck.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/overdue_compare.patch"
fails = "bench"

# The overdue turn order, which the bench's overdue_order run checks at the
# pins (the rotation mutant that survived the wait monitor)
[[fault]]
patch = "tests/faults/overdue_rotation.patch"
fails = "bench"

# A channel inside a MAP that the token keeps out must age and go overdue,
# which the bench's token_wait run checks at the pins
[[fault]]
patch = "tests/faults/token_wait_revert.patch"
fails = "bench"

# A channel with a frame open must leave the SYNC class until the frame ends,
# which the bench's sync_long run checks at the pins
[[fault]]
patch = "tests/faults/sync_class_revert.patch"
fails = "bench"
