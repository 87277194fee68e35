source flow/prescot_dsf/setup.tcl
foreach library [lsort [glob flow/lib/*.tcl]] {
  source $library
}
set step [flow_env PLACE_STEP]
set sdc [flow_env SDC_FILE]

if {$step eq "global"} {
  flow_load 2_floorplan $sdc
  flow_check_setup
  flow_check_macros
  flow_check_supplies 0
  set_dont_use $dont_use_cells
  flow_set_rc

  # PORT BUFFERS
  buffer_ports
  global_connect

  # GLOBAL PLACEMENT
  # A first pass without the pins lets the pins follow the cells along their
  # edge regions; the second pass then places the cells against the pins,
  # with only the bank registers left in the pin channels.
  global_placement -skip_io -density $place_density

  # RESET TREES
  # Built on the first placement and kept from the timing-driven pass, whose
  # repair_design would otherwise chain the reset nets again.
  lassign [flow_buffer_reset_nets sg13g2_buf_4 sg13g2_buf_8 8 64] reset_nets reset_buffers
  set_dont_touch $reset_nets
  set_dont_touch $reset_buffers
  source flow/prescot_dsf/pins.tcl
  place_pins -hor_layers $pin_layer_ew -ver_layers $pin_layer_ns -min_distance 2
  flow_fix_channel_cells
  global_placement -timing_driven -density $place_density
  unset_dont_touch $reset_nets
  unset_dont_touch $reset_buffers
  flow_release_channel_cells
  global_connect
  estimate_parasitics -placement
  flow_report_timing 3_1_global
  flow_save 3_1_global
  exit
}

flow_load 3_1_global $sdc
set_dont_use $dont_use_cells
flow_set_rc

# SCAN CHAINS
stitch_scan_chains $::flow_dir/3_1_scan.rpt
flow_check_setup
estimate_parasitics -placement

# PORT BUFFERS AFTER STITCHING
# The chains reach scan_in and scan_out straight from their flops, and
# buffer_ports passed the clock and mode ports by, so every signal port that
# still meets logic without a buffer gets one beside its pin. Unread inputs
# and tied outputs stay as they are, and so does clk_core: a buffer ahead of
# the root mux put 0.5 ns onto the clk_core tree at the slow corner.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in {scan_en clk_core}} {
    continue
  }
  set cells [lmap iterm [$net getITerms] {
    if {[regexp {antenna} [[[$iterm getInst] getMaster] getName]]} continue
    [[$iterm getInst] getMaster] getName
  }]
  if {![llength $cells] || [lsearch -regexp $cells {^sg13g2_tie}] >= 0} {
    continue
  }
  if {[llength $cells] == 1 && [regexp {^sg13g2_buf_} [lindex $cells 0]]} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([flow_um [$pin_box xMin]], [flow_um [[[ord::get_db_block] getCoreArea] xMin]] + 5.0), [flow_um [[[ord::get_db_block] getCoreArea] xMax]] - 5.0)}]
  set y [expr {min(max([flow_um [$pin_box yMin]], [flow_um [[[ord::get_db_block] getCoreArea] yMin]] + 5.0), [flow_um [[[ord::get_db_block] getCoreArea] yMax]] - 5.0)}]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -location [list $x $y] \
    -buffer_name port_buffer -net_name port_net
  puts "port buffer: [$bterm getName]"
}

# ELECTRICAL REPAIR
# Both modes hold scan_en by case analysis, so buffer_ports passed it by and
# its 7,400 scan and clock-gate pins would stay on the port's net, far past
# the kit's fanout limit (the antenna checker stalls on it too). It gets a
# port buffer, and the case is lifted while repair builds the fanout tree.
set scan_enable_pin [[lindex [[[ord::get_db_block] findBTerm scan_en] getBPins] 0] getBBox]
insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets scan_en] \
  -location [list [flow_um [$scan_enable_pin xMin]] [expr {[flow_um [$scan_enable_pin yMin]] + 10.0}]] \
  -buffer_name scan_enable_buffer -net_name scan_enable
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect
flow_save 3_2_resized

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement
flow_save 3_3_detail

# TIMING REPAIR
# Setup is repaired against both corners here. Hold waits for the clock tree.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
global_connect
detailed_placement
check_placement
estimate_parasitics -placement
flow_check_macros
flow_check_supplies
flow_report_timing 3_place
flow_save 3_place
