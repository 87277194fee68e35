source flow/prescot_dsf/setup.tcl
foreach library [lsort [glob flow/lib/*.tcl]] {
  source $library
}
set sdc [flow_env SDC_FILE]
set step [flow_env CLOCK_STEP]

# REPAIR SESSIONS
# With both corners loaded, a divided clock takes the slow corner's latency up
# to its divider at the fast corner too, which shows hold misses of over 1 ns
# on the crossings that do not exist. Hold is therefore repaired with one
# corner loaded at a time: the fast corner first, then setup and hold at the
# slow corner, where the SRAM inputs need 1.0 to 1.4 ns of hold. A margin of
# a few tens of picoseconds does not survive extraction.
set hold_margin 0.1
set hold_buffer_percent 20

if {$step eq "fast"} {
  set corner_names fast
  set ::clock_tree_built 1
  flow_load 4_1_tree $sdc
  set_dont_use $dont_use_cells
  flow_set_rc
  estimate_parasitics -placement
  flow_read_sdc $sdc
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  detailed_placement
  check_placement
  estimate_parasitics -placement
  flow_report_timing 4_2_hold
  flow_save 4_2_hold
  exit
}

# Shift mode gets a hold pass of its own: the functional constraints hold
# scan_en low, so the paths from each flop to the next one's scan input are
# timed only here. scan_clk is the only clock in shift, so both corners can
# share the session: the last flop of a chain misses hold into scan_out at the
# slow corner, where the clock's mean arrival is latest.
if {$step eq "shift"} {
  set corner_names {slow fast}
  set ::clock_tree_built 1
  flow_load 4_2_hold constraints/shift.sdc
  set_dont_use $dont_use_cells
  flow_set_rc
  estimate_parasitics -placement
  flow_read_sdc constraints/shift.sdc
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  detailed_placement
  check_placement
  estimate_parasitics -placement
  flow_report_timing 4_3_shift
  flow_save 4_3_shift
  exit
}

if {$step eq "slow"} {
  set corner_names slow
  set ::clock_tree_built 1
  flow_load 4_3_shift $sdc
  set_dont_use $dont_use_cells
  flow_set_rc
  estimate_parasitics -placement
  flow_read_sdc $sdc
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  global_connect
  detailed_placement
  check_placement
  estimate_parasitics -placement
  flow_check_supplies
  flow_report_clocks 4_cts
  flow_report_timing 4_cts
  flow_save 4_cts
  exit
}

flow_load 3_place $sdc
set_dont_use $dont_use_cells
flow_set_rc

# CLOCK ROOT
# clk_core enters at the middle of the north edge. The root mux, the dividers
# and the divided-clock muxes stand beside the pin.
flow_place_clock_root clk_core
check_placement

# CLOCK TREES
# The kit's fanout limit of 8 binds clock nets too, so leaf clusters hold at
# most 8 sinks. Branches are buffered every 200 um: the wire delay over that
# span is small against a buffer's, so fewer levels mean less insertion delay.
# Non-default rules are left off the tree, because timing repair on a tree
# that carries them stops the flow.
set root_buffer sg13g2_buf_16
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cluster_size 8
set cluster_diameter 60
set buffer_distance 200
clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers \
  -sink_clustering_enable -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter \
  -distance_between_buffers $buffer_distance \
  -balance_levels -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# FANOUT
# The gated trees' first buffers drive 16 loads. They are split here rather
# than after routing, so that the balance below sees the final tree.
flow_split_clock_buffers $cluster_size

# DIVIDERS AND ROOT BUFFERS
# The tree builder stops at a buffer on a clock root, so the mux buffers go in
# once the trees are built.
flow_clock_dividers_from_root clk_core
flow_buffer_clock_muxes clk_core $root_buffer
# The divided trees start a divider's clock-to-output after the root in
# functional mode. With sg13g2_dlygate4sd1_1 in its place they started
# 0.16 ns early in shift at the slow corner.
flow_align_scan_clocks clk_core sg13g2_dlygate4sd2_1
flow_buffer_branch_sinks sg13g2_buf_8

# BALANCE
# The trees are balanced on placement estimates corrected by global routes.
# On global routes the clk_half sinks land 0.04 to 0.38 ns later than the
# placement estimate says and the clk_core sinks -0.13 to +0.22 ns, so trees
# balanced on the estimate alone left clk_half late against clk_core. These
# routes are only a measure, and the route stage routes again from scratch.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -placement
set estimated [flow_data_sinks slow]
global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing
set offsets [flow_arrival_offsets $estimated [flow_data_sinks slow]]

flow_trim_delay_chains clk_core slow $offsets
flow_balance_divided_clocks clk_core $root_buffer slow $offsets
detailed_placement
check_placement

# PROPAGATED CLOCKS
# The port budgets count from the clocks' mean arrival, which the SDC reads
# from the tree once it is built.
set ::clock_tree_built 1
flow_read_sdc $sdc
estimate_parasitics -placement
flow_report_clocks 4_1_tree
flow_report_timing 4_1_tree
flow_save 4_1_tree
