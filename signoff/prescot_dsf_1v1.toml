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
          # the release cells that the patch sweeps, written from the ECO's 8_5_cells.tsv by scripts/write_frozen_except.py
          "_52815_", "_52851_", "_52852_", "_52853_", "_52854_", "_52856_", "_52857_", "_52858_",
          "_52860_", "_52862_", "_52863_", "_52864_", "_52865_", "_52866_", "_52867_", "_52869_",
          "_52871_", "_52872_", "_52876_", "_52877_", "_52878_", "_52879_", "_52880_", "_52882_",
          "_52883_", "_52891_", "_52893_", "_52894_", "_52895_", "_52896_", "_52899_", "_52900_",
          "_52901_", "_52902_", "_52904_", "_52905_", "_52907_", "_52911_", "_52916_", "_52917_",
          "_52919_", "_52920_", "_52923_", "_52924_", "_52925_", "_52926_", "_52928_", "_52931_",
          "_52932_", "_52933_", "_52934_", "_52936_", "_52938_", "_52939_", "_52940_", "_52941_",
          "_52942_", "_52943_", "_52944_", "_52946_", "_52948_", "_52950_", "_52954_", "_52956_",
          "_52957_", "_52959_", "_52960_", "_52965_", "_52966_", "_52970_", "_52971_", "_52972_",
          "_52973_", "_52974_", "_52975_", "_52976_", "_52978_", "_52979_", "_52980_", "_52981_",
          "_52983_", "_52984_", "_52986_", "_52988_", "_52989_", "_52990_", "_52991_", "_52993_",
          "_52994_", "_52995_", "_52996_", "_52997_", "_52998_", "_52999_", "_53001_", "_53003_",
          "_53004_", "_53005_", "_53006_", "_53007_", "_53008_", "_53009_", "_53011_", "_53012_",
          "_53013_", "_53015_", "_53016_", "_53017_", "_53018_", "_53020_", "_53022_", "_53025_",
          "_53026_", "_53027_", "_53028_", "_53030_", "_53031_", "_53032_", "_53033_", "_53034_",
          "_53035_", "_53036_", "_53037_", "_53038_", "_53040_", "_53041_", "_55516_", "_55517_",
          "_55519_", "_55520_", "_55526_", "_55527_", "_57397_", "_57398_", "_57414_", "_57440_",
          "_57441_", "_57456_", "_57472_", "_57488_", "_57504_", "_57505_", "_57506_", "_57619_",
          "_57621_", "_57626_", "_57628_", "_57629_", "_57633_", "_57634_", "_57635_", "_57638_",
          "_57639_", "_57640_", "_57641_", "_57643_", "_57645_", "_57646_", "_57656_", "_57662_",
          "_57664_", "_57667_", "_57672_", "_57678_", "_57680_", "_57682_", "_57683_", "_57684_",
          "_57685_", "_57687_", "_57688_", "_57689_", "_57690_", "_57691_", "_57698_", "_57700_",
          "_57702_", "_57703_", "_57705_", "_57706_", "_57708_", "_57710_", "_57712_", "_57713_",
          "_57714_", "_57716_", "_57717_", "_57721_", "_57723_", "_57724_", "_57725_", "_57727_",
          "_57729_", "_57730_", "_57731_", "_57732_", "_57733_", "_57735_", "_57737_", "_57739_",
          "_57740_", "_57741_", "_57742_", "_57744_", "_57746_", "_57747_", "_57748_", "_57749_",
          "_57751_", "_57753_", "_57755_", "_57756_", "_57757_", "_57759_", "_57762_", "_57763_",
          "_57764_", "_57765_", "_57766_", "_57767_", "_57768_", "_57769_", "_57770_", "_57771_",
          "_57772_", "_57773_", "_57774_", "_57779_", "_57780_", "_59735_", "_59736_", "_59737_",
          "_59738_", "_66351_", "_66352_", "_66353_", "_66354_", "_66364_", "_66365_", "_66506_",
          "_66507_", "_66508_", "_66512_", "_66809_", "_66810_", "_66811_", "_66812_", "_66813_",
          "_66814_", "_66815_", "_66816_", "_66817_", "_66818_", "_66819_", "_66820_", "_66821_",
          "_66822_", "_66823_", "_66824_", "_66844_", "_66845_", "_66846_", "_66847_", "_66848_",
          "_66849_", "_67200_", "_67201_", "_67202_", "_67203_", "_67214_", "_67215_", "_67291_",
          "_67292_", "_67297_", "_67598_", "_67599_", "_67600_", "_67601_", "_67602_", "_67603_",
          "_67604_", "_67605_", "_67606_", "_67607_", "_67608_", "_67609_", "_67610_", "_67611_",
          "_67625_", "_67626_", "_67627_", "_67628_", "place17429", "place17829", "place18253", "place20026"]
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

# Faults of the wait bound: each takes the overdue class away, which the
# bench's wait monitor and its directed case must catch.
[[fault]]
patch = "tests/faults/wait_count_stuck.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/overdue_compare.patch"
fails = "bench"

# The overdue turn order, which the bench's overdue_order test checks at the
# pins (the rotation mutant that survived the wait monitor)
[[fault]]
patch = "tests/faults/overdue_rotation.patch"
fails = "bench"

# A channel inside a MAP that the token keeps out must age and go overdue,
# which the bench's token_wait test checks at the pins
[[fault]]
patch = "tests/faults/token_wait_revert.patch"
fails = "bench"

# A channel with a frame open must leave the SYNC class until the frame ends,
# which the bench's sync_long run checks at the pins
[[fault]]
patch = "tests/faults/sync_class_revert.patch"
fails = "bench"
