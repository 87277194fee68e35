# Cells from a net through buffers and inverters to the first other cell
proc flow_through_buffers {net} {
  set passed {}
  while {1} {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1} {
      return [list $passed $loads]
    }
    set cell [get_cells -of_objects $loads]
    if {![regexp {^sg13g2_(buf|inv)_} [get_property [get_property $cell liberty_cell] name]]} {
      return [list $passed $loads]
    }
    lappend passed $cell
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  }
}

# The clock muxes are the cells that drive the generated clocks and the cell
# that the root port reaches through its port buffer.
proc flow_clock_muxes {root_port} {
  set port_net [[[ord::get_db_block] findBTerm $root_port] getNet]
  lassign [flow_through_buffers [get_nets [$port_net getName]]] port_buffers loads
  if {[llength $loads] != 1} {
    flow_fail "$root_port reaches [llength $loads] pins, expected its clock mux"
  }
  set muxes [list [get_cells -of_objects $loads]]
  foreach clock [get_clocks -quiet *] {
    if {[get_property $clock is_generated]} {
      foreach source [get_property $clock sources] {
        lappend muxes [get_cells -of_objects $source]
      }
    }
  }
  return [list $port_buffers $muxes]
}

# The divider registers drive the functional inputs of the divided-clock
# muxes, directly or through another divider register.
proc flow_divider_registers {} {
  set dividers {}
  foreach clock [get_clocks -quiet *] {
    if {![get_property $clock is_generated]} {
      continue
    }
    foreach source [get_property $clock sources] {
      set mux [get_cells -of_objects $source]
      foreach input [get_pins -of_objects $mux -filter "direction == input"] {
        foreach register [flow_register_instances [get_fanin -to $input -flat -only_cells -startpoints_only]] {
          lappend dividers $register
          set data [get_pins -of_objects $register -filter "direction == input"]
          lappend dividers {*}[flow_register_instances [get_fanin -to $data -flat -only_cells -startpoints_only]]
        }
      }
    }
  }
  set names [lsort -unique [lmap cell $dividers { get_full_name $cell }]]
  return [get_cells $names]
}

# Gathers the port buffer, the clock muxes and the dividers in a cluster
# under the clock pin, so that the divided trees start beside the root. They
# are fixed once legal, since the tree builder would otherwise move the muxes
# toward the middle of their sinks.
proc flow_place_clock_root {root_port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $root_port]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set core [$block getCoreArea]
  lassign [flow_clock_muxes $root_port] port_buffers muxes
  set cells [concat $port_buffers $muxes [flow_divider_registers]]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set y [expr {[$core yMax] - 2 * $row_height}]
  set x [expr {$pin_x - 20 * [ord::microns_to_dbu 1.0]}]
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth] + [ord::microns_to_dbu 2.0]}]
    lappend ::flow_clock_root_cells $inst
  }
  detailed_placement
  foreach inst $::flow_clock_root_cells {
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    puts [format "clock root: %s at %.1f %.1f" [$inst getName] [flow_um $x] [flow_um $y]]
  }
}

# The dividers are clocked straight from the root mux, ahead of the balanced
# clk_core tree, so that the divided trees start early enough to land with
# clk_core at the crossing registers. The leaf buffers that only served them
# are removed.
proc flow_clock_dividers_from_root {root_port} {
  set block [ord::get_db_block]
  lassign [flow_clock_muxes $root_port] port_buffers muxes
  set root_mux [sta::sta_to_db_inst [lindex $muxes 0]]
  set root_net ""
  foreach iterm [$root_mux getITerms] {
    if {[$iterm isOutputSignal]} {
      set root_net [$iterm getNet]
    }
  }
  if {$root_net eq "" || $root_net eq "NULL"} {
    flow_fail "the root clock mux drives no net"
  }
  foreach cell [flow_divider_registers] {
    set inst [sta::sta_to_db_inst $cell]
    set clock_pin [$inst findITerm CLK]
    set leaf_net [$clock_pin getNet]
    if {$leaf_net eq $root_net} {
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $root_net
    puts "clock root: [$inst getName] clocked from [$root_net getName]"
    flow_remove_idle_clock_buffers $leaf_net
  }
}

# A strong buffer right at each clock mux output drives the wire to the tree's
# first branch point, which the mux alone drives with a slow edge.
proc flow_buffer_clock_muxes {root_port buffer_cell} {
  lassign [flow_clock_muxes $root_port] port_buffers muxes
  set index 0
  foreach mux $muxes {
    set inst [sta::sta_to_db_inst $mux]
    set net [get_nets -of_objects [get_pins -of_objects $mux -filter "direction == output"]]
    lassign [$inst getLocation] x y
    set location [list [flow_um $x] [expr {[flow_um $y] - 2 * $::row_height}]]
    set buffer [insert_buffer -buffer_cell $buffer_cell -net $net -location $location \
      -buffer_name clock_root_$index -net_name clock_root_net_$index]
    lappend ::flow_clock_root_cells [sta::sta_to_db_inst $buffer]
    incr index
  }
  detailed_placement
  foreach inst $::flow_clock_root_cells {
    $inst setPlacementStatus FIRM
  }
}

# In shift mode the divided-clock muxes took scan_clk straight from its port
# buffer, while the clk_core tree starts behind the root mux and its buffer,
# and in functional mode the divided trees start a divider's clock-to-output
# later still. At the slow corner the divided trees then led clk_core's by
# 1 ns in shift, so crossing paths took hold padding that functional setup
# paid for. Their scan inputs are taken from the dividers' clock net instead,
# which carries scan_clk in shift, through a delay cell of the dividers'
# drive in place of their clock-to-output. In functional mode those inputs
# are not selected.
proc flow_align_scan_clocks {root_port delay_cell} {
  set block [ord::get_db_block]
  lassign [flow_clock_muxes $root_port] port_buffers muxes
  set root_mux [sta::sta_to_db_inst [lindex $muxes 0]]
  set select_net [[$root_mux findITerm S] getNet]
  set divider [sta::sta_to_db_inst [lindex [flow_divider_registers] 0]]
  set divider_net [[$divider findITerm CLK] getNet]
  set root_inputs [lmap iterm [$root_mux getITerms] { if {[$iterm isInputSignal]} { $iterm getNet } else continue }]
  set delay [odb::dbInst_create $block [odb::dbDatabase_findMaster [ord::get_db] $delay_cell] scan_clock_delay]
  $delay setLocation {*}[$divider getLocation]
  $delay setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block scan_clock_delayed]
  $delayed setSigType CLOCK
  [$delay findITerm A] connect $divider_net
  [$delay findITerm X] connect $delayed
  foreach mux [lrange $muxes 1 end] {
    foreach iterm [[sta::sta_to_db_inst $mux] getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne $select_net && $net in $root_inputs} {
        $iterm disconnect
        $iterm connect $delayed
        puts "scan clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] now from [$divider_net getName] through [$delay getName]"
      }
    }
  }
  global_connect
}

# The tree builder leaves a few registers on a branch net, beside more of the
# next level's buffers, where they see the slew at the end of a long branch
# wire (226 ps at the typical corner against 150 allowed) and arrive a level
# early. Each such group gets a leaf buffer of its own beside it. Dividers
# stay on the root net, and clock gates and macros are left where the tree
# builder balanced them.
proc flow_buffer_branch_sinks {buffer_cell} {
  set dividers [lmap cell [flow_divider_registers] { [sta::sta_to_db_inst $cell] getName }]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set buffers 0
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
        incr buffers
      } elseif {[$master isSequential] && ![$master isBlock] && [$master findMTerm GCLK] eq "NULL" \
          && [$inst getName] ni $dividers} {
        lappend sinks [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {![llength $sinks] || !$buffers} {
      continue
    }
    set buffer [insert_buffer -buffer_cell $buffer_cell -net [sta::find_net [$net getName]] -load_pins $sinks \
      -location [flow_pins_center $sinks] -buffer_name clock_leaf -net_name clock_leaf_net]
    foreach iterm [[sta::sta_to_db_inst $buffer] getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getNet] setSigType CLOCK
      }
    }
    puts "clock leaf: [llength $sinks] registers on [$net getName], beside $buffers buffers, moved behind [get_full_name $buffer]"
  }
}

# The tree builder groups sinks by distance alone, so a leaf can hold
# registers on both sides of an SRAM. The SRAMs block Metal1 to Metal4 and
# Metal5 runs east-west, so the router takes such a leaf around the macro (a
# MAP buffer leaf: 934 um of wire for 256 um of sink spread, 154 ps of clock
# slew at the typical corner). The registers north or south of a macro from
# their leaf buffer move to another leaf of the same branch on their side,
# or else to a copy of their buffer placed beside them, and a buffer whose
# registers all lie across is moved to them. The long wire then feeds a
# buffer input, and the registers keep about the same arrival.
proc flow_macro_walls {} {
  set walls {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend walls [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $walls
}

# Macro and side of a point when a macro lies between it and the driver and
# spans both in x, so that no north-south wire joins them
proc flow_wall_side {from_x from_y to_x to_y walls} {
  foreach wall $walls {
    lassign $wall name x_min y_min x_max y_max
    if {$x_min <= min($from_x, $to_x) && $x_max >= max($from_x, $to_x)
        && $y_min > min($from_y, $to_y) && $y_max < max($from_y, $to_y)} {
      return [list $name [expr {$to_y > $from_y ? "north" : "south"}]]
    }
  }
  return {}
}

proc flow_iterm_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A leaf buffer on the same branch net and the same side as a group of
# registers, with room for them under the fanout limit of 8, nearest first
proc flow_sibling_leaf {driver x y count walls} {
  set best ""
  set best_distance ""
  foreach iterm [[[flow_inst_input $driver] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || $inst eq $driver || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst getFirstOutput] getNet]
    set loads [llength [lsearch -all [lmap load [$output getITerms] { $load isInputSignal }] 1]]
    lassign [$inst getLocation] sibling_x sibling_y
    if {$loads + $count > 8 || [llength [flow_wall_side $sibling_x $sibling_y $x $y $walls]]} {
      continue
    }
    set distance [expr {abs($sibling_x - $x) + abs($sibling_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Buffers whose registers all lie across go first, so that the registers
# split from a leaf find them on their side.
proc flow_buffer_sinks_across_macros {} {
  set block [ord::get_db_block]
  set walls [flow_macro_walls]
  set dividers [lmap cell [flow_divider_registers] { [sta::sta_to_db_inst $cell] getName }]
  set splits {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [flow_net_driver $net]
    if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
      continue
    }
    lassign [flow_iterm_center [$driver getFirstOutput]] driver_x driver_y
    set loads 0
    set groups {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$master isSequential] || [$master isBlock] || [$master findMTerm GCLK] ne "NULL" || [$inst getName] in $dividers} {
        continue
      }
      set side [flow_wall_side $driver_x $driver_y {*}[flow_iterm_center $iterm] $walls]
      if {[llength $side]} {
        dict lappend groups $side $iterm
      }
    }
    dict for {side iterms} $groups {
      set x 0
      set y 0
      foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
      }
      set x [expr {$x / [llength $iterms]}]
      set y [expr {$y / [llength $iterms]}]
      if {[llength $iterms] == $loads && [$driver getPlacementStatus] eq "PLACED"} {
        $driver setLocation $x $y
        puts "clock across macro: [$driver getName] moved to its [llength $iterms] registers [lindex $side 1] of [lindex $side 0]"
      } else {
        lappend splits [list $net $driver $loads $side $iterms $x $y]
      }
    }
  }

  set index 0
  foreach split $splits {
    lassign $split net driver loads side iterms x y
    set sibling [flow_sibling_leaf $driver $x $y [llength $iterms] $walls]
    if {$sibling ne ""} {
      set target_net [[$sibling getFirstOutput] getNet]
      set target [$sibling getName]
    } else {
      set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_across_$index]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      set target_net [odb::dbNet_create $block [$net getName]_across_$index]
      $target_net setSigType CLOCK
      [$copy findITerm A] connect [[flow_inst_input $driver] getNet]
      [$copy findITerm X] connect $target_net
      set target [$copy getName]
      incr index
    }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $target_net
    }
    puts "clock across macro: [llength $iterms] of $loads registers on [$net getName] [lindex $side 1] of [lindex $side 0] moved to $target"
  }
  global_connect
}

proc flow_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc flow_inst_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# Late arrival of the rising clock edge at a pin at one corner, by clock
proc flow_pin_arrivals {pin corner} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner clock] && $path_corner eq $corner} {
      dict set found $clock [$path arrival]
    }
  }
  $paths finish
  return $found
}

# Clock pins of the flip-flops and macros that launch or capture data, by
# database name, with their late arrival at one corner, by clock:
# {clock {pin seconds ...}}. Dividers and clock gates are left out, as in the
# project's clock check. Offsets in the same form are added where given.
proc flow_data_sinks {corner {offsets {}}} {
  sta::worst_slack_cmd max
  set dividers [lmap cell [flow_divider_registers] { get_full_name $cell }]
  set pins [all_registers -edge_triggered -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        set port [$pin liberty_port]
        if {$port ne "NULL" && $port ne "" && [get_property $port is_clock]} {
          lappend pins $pin
        }
      }
    }
  }
  set found {}
  foreach pin $pins {
    if {[get_full_name [$pin instance]] in $dividers} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    dict for {clock arrival} [flow_pin_arrivals $pin $corner] {
      if {[dict exists $offsets $clock $name]} {
        set arrival [expr {$arrival + [dict get $offsets $clock $name]}]
      }
      dict lappend found $clock $name $arrival
    }
  }
  return $found
}

# Difference between two sets of data sink arrivals, by clock and pin
proc flow_arrival_offsets {estimated routed} {
  set offsets {}
  dict for {clock sinks} $routed {
    dict for {pin arrival} $sinks {
      if {[dict exists $estimated $clock $pin]} {
        dict set offsets $clock $pin [expr {$arrival - [dict get $estimated $clock $pin]}]
      }
    }
    set values [dict values [dict get $offsets $clock]]
    puts [format "clock arrival offsets: %s, %d sinks, %.3f to %.3f ns" $clock [llength $values] \
      [expr {[tcl::mathfunc::min {*}$values] * 1e9}] [expr {[tcl::mathfunc::max {*}$values] * 1e9}]]
  }
  return $offsets
}

# Names of the sink pins below a clock net, through buffers and gates
proc flow_tree_sinks {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst getFirstOutput]
      if {[regexp {^sg13g2_(buf|inv|slgcp|dlygate)} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      } else {
        dict set found "[$inst getName]/[[$iterm getMTerm] getName]" 1
      }
    }
  }
  return $found
}

# Spread of a clock's sink arrivals when those below a branch move by shift
proc flow_shifted_spread {sinks branch shift} {
  set low 1e9
  set high -1e9
  foreach {pin arrival} $sinks {
    if {[dict exists $branch $pin]} {
      set arrival [expr {$arrival + $shift}]
    }
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [expr {$high - $low}]
}

# Widest arrival difference that a crossing between a divided clock and its
# root clock can see, when the divided sinks below a branch move by shift
proc flow_crossing_bound {root_sinks sinks branch shift} {
  set low 1e9
  set high -1e9
  foreach {pin arrival} $sinks {
    if {[dict exists $branch $pin]} {
      set arrival [expr {$arrival + $shift}]
    }
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  set root_times [dict values $root_sinks]
  set root_low [tcl::mathfunc::min {*}$root_times]
  set root_high [tcl::mathfunc::max {*}$root_times]
  return [expr {max($high - $root_low, $root_high - $low)}]
}

# The newer of the two nets goes, so that the tree keeps its own net names.
proc flow_bypass_buffer {inst} {
  set input [[flow_inst_input $inst] getNet]
  set output [[$inst getFirstOutput] getNet]
  odb::dbInst_destroy $inst
  if {[$input getId] > [$output getId]} {
    set kept $output
    set dropped $input
  } else {
    set kept $input
    set dropped $output
  }
  foreach iterm [$dropped getITerms] {
    $iterm disconnect
    $iterm connect $kept
  }
  odb::dbNet_destroy $dropped
}

# The tree builder pads each register tree with a chain of delay buffers up
# to the mean arrival of the gated subtrees beside it, so the ungated
# registers can land after the latest gated ones (four buffers on clk_core,
# 0.13 ns late, on one placement). Each chain is cut back to the length that
# gives its clock's data sinks the least spread. The tree builder's
# -delay_buffer_derate is accepted but not used by this OpenROAD.
#
# A divided clock's chain is judged by the widest arrival difference between
# its data sinks and the root clock's, because they exchange data. Judged by
# its own spread, the clk_half chain kept two buffers and put the whole
# clk_half tree in the late half of clk_core (crossing 0.516 ns at global
# route, slow corner). The root clock's chain goes first, so the divided ones
# see its final arrivals.
proc flow_trim_delay_chains {root_clock corner {offsets {}}} {
  set tops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_regs_*_$root_clock [$inst getName]]} {
      set tops [linsert $tops 0 $inst]
    } elseif {[string match clkbuf_regs_* [$inst getName]]} {
      lappend tops $inst
    }
  }
  foreach top $tops {
    estimate_parasitics -placement
    set sinks [flow_data_sinks $corner $offsets]
    set chain {}
    set net [[flow_inst_input $top] getNet]
    while {1} {
      set driver [flow_net_driver $net]
      set loads [lsearch -all [lmap iterm [$net getITerms] { $iterm isInputSignal }] 1]
      if {$driver eq "" || ![string match delaybuf_* [$driver getName]] || [llength $loads] != 1} {
        break
      }
      set chain [linsert $chain 0 $driver]
      set net [[flow_inst_input $driver] getNet]
    }
    if {![llength $chain]} {
      continue
    }
    set source [flow_pin_arrivals [sta::find_pin "[[lindex $chain 0] getName]/A"] $corner]
    if {[dict size $source] != 1} {
      flow_fail "delay chain ahead of [$top getName] carries [dict size $source] clocks at $corner"
    }
    lassign $source clock start
    set branch [flow_tree_sinks [[$top getFirstOutput] getNet]]
    if {$clock eq $root_clock} {
      set measure [list flow_shifted_spread [dict get $sinks $clock] $branch]
    } else {
      set measure [list flow_crossing_bound [dict get $sinks $root_clock] [dict get $sinks $clock] $branch]
    }
    set best 0
    set best_spread [{*}$measure 0.0]
    set first_spread $best_spread
    for {set count 1} {$count <= [llength $chain]} {incr count} {
      set pin [sta::find_pin "[[lindex $chain [expr {$count - 1}]] getName]/X"]
      set shift [expr {$start - [dict get [flow_pin_arrivals $pin $corner] $clock]}]
      set spread [{*}$measure $shift]
      if {$spread <= $best_spread} {
        set best $count
        set best_spread $spread
      }
    }
    foreach inst [lrange $chain 0 [expr {$best - 1}]] {
      flow_bypass_buffer $inst
    }
    puts [format "clock delay chain: %s, %d of %d delay buffers removed, %s spread %.3f ns, estimated %.3f ns" \
      [$top getName] $best [llength $chain] $clock [expr {$first_spread * 1e9}] [expr {$best_spread * 1e9}]]
  }
  estimate_parasitics -placement
}

# The divided trees are shallower than the clk_core tree, so their registers
# land early against the clk_core registers that they exchange data with and
# that share scan_clk with them in shift. Each divided tree gets delay
# buffers at its root for as long as that narrows the widest arrival
# difference between its data sinks and the root clock's.
proc flow_balance_divided_clocks {root_clock buffer_cell corner {offsets {}}} {
  foreach clock [get_clocks *] {
    if {![get_property $clock is_generated]} {
      continue
    }
    set name [get_name $clock]
    set mux_net [[sta::sta_to_db_pin [lindex [get_property $clock sources] 0]] getNet]
    set root_buffer ""
    foreach iterm [$mux_net getITerms] {
      if {[$iterm isInputSignal]} {
        set root_buffer [$iterm getInst]
      }
    }
    set tree_net [[$root_buffer getFirstOutput] getNet]
    lassign [$root_buffer getLocation] x y
    estimate_parasitics -placement
    set sinks [flow_data_sinks $corner $offsets]
    set first [flow_crossing_bound [dict get $sinks $root_clock] [dict get $sinks $name] {} 0.0]
    set best $first
    set count 0
    while {1} {
      set buffer [insert_buffer -buffer_cell $buffer_cell -net [sta::find_net [$tree_net getName]] \
        -location [list [flow_um $x] [flow_um $y]] -buffer_name clock_delay -net_name clock_delay_net]
      [[[sta::sta_to_db_inst $buffer] getFirstOutput] getNet] setSigType CLOCK
      estimate_parasitics -placement
      set sinks [flow_data_sinks $corner $offsets]
      set spread [flow_crossing_bound [dict get $sinks $root_clock] [dict get $sinks $name] {} 0.0]
      if {$spread >= $best} {
        flow_bypass_buffer [sta::sta_to_db_inst $buffer]
        break
      }
      set best $spread
      incr count
    }
    estimate_parasitics -placement
    puts [format "clock delay: %d buffers at the root of %s, crossing bound with %s %.3f ns, was %.3f ns" \
      $count $name $root_clock [expr {$best * 1e9}] [expr {$first * 1e9}]]
  }
}

# Clock buffers left without a load are removed, back up their chain.
proc flow_remove_idle_clock_buffers {net} {
  while {$net ne "NULL"} {
    set loads [lsearch -all [lmap iterm [$net getITerms] { $iterm isInputSignal }] 1]
    if {[llength $loads] || [llength [$net getBTerms]]} {
      return
    }
    set input_net "NULL"
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
        return
      }
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal]} {
          set input_net [$pin getNet]
        }
      }
      puts "clock root: [$driver getName] has no load left and is removed"
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# Late clock arrival of every register clock pin, split by clock, at one corner
proc flow_clock_arrivals {corner} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner clock]} {
        continue
      }
      if {$path_corner ne $corner} {
        continue
      }
      dict lappend found $clock [$path arrival]
    }
    $paths finish
  }
  return $found
}

proc flow_report_clocks {stage} {
  set report $::flow_dir/$stage.clocks.rpt
  set channel [open $report w]
  foreach corner $::corner_names {
    dict for {clock times} [flow_clock_arrivals $corner] {
      set line [format "%-5s %-12s registers %5d  latency %6.3f to %6.3f ns  spread %6.3f ns" $corner $clock \
        [llength $times] [expr {[tcl::mathfunc::min {*}$times] * 1e9}] [expr {[tcl::mathfunc::max {*}$times] * 1e9}] \
        [expr {([tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]) * 1e9}]]
      puts $channel $line
      puts "clocks $stage: $line"
    }
  }
  close $channel
}

# The tree builder can leave a branch buffer with more loads than the kit's
# fanout limit. Each such buffer gets a twin on the same input, which takes
# the loads of the eastern half, so both halves keep the same latency.
proc flow_split_clock_buffers {limit} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] <= $limit || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
      continue
    }
    set input_net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    set twin [odb::dbInst_create $block [$driver getMaster] [$driver getName]_twin]
    $twin setLocation {*}[$driver getLocation]
    $twin setPlacementStatus PLACED
    set twin_net [odb::dbNet_create $block [$net getName]_twin]
    $twin_net setSigType CLOCK
    foreach iterm [$twin getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $input_net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $twin_net
      }
    }
    set ordered [lsort -command {apply {{a b} {expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}}}} $loads]
    foreach iterm [lrange $ordered [expr {[llength $ordered] / 2}] end] {
      $iterm disconnect
      $iterm connect $twin_net
    }
    puts "clock split: [$driver getName] drove [llength $loads] loads, [$twin getName] takes [expr {[llength $loads] - [llength $ordered] / 2}]"
  }
  global_connect
}

# The pins of a net with their cells' masters and places, to find what an
# ECO changed
proc flow_net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    set inst [$iterm getInst]
    list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]
  }]]
}

# Delay buffers on the clock path of a sink pin, nearest the sink first
proc flow_sink_delay_buffers {pin_name} {
  set found {}
  set net [[sta::sta_to_db_pin [sta::find_pin $pin_name]] getNet]
  while {$net ne "NULL"} {
    set driver [flow_net_driver $net]
    if {$driver eq ""} {
      break
    }
    if {[string match delaybuf_* [$driver getName]]} {
      lappend found $driver
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
          && [sta::is_clock [sta::find_pin "[$driver getName]/[[$iterm getMTerm] getName]"]]} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return $found
}

# Distance in microns from a cell's output to a pin
proc flow_pin_distance {driver iterm} {
  lassign [flow_iterm_center [$driver getFirstOutput]] driver_x driver_y
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [flow_um [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]]
}

# The tree builder pads whole branches with delay buffers, and on the routed
# banks 2 and 3 that put their macros and capture registers 0.5 ns behind the
# median sink. The delay buffers ahead of the latest data sink are bypassed,
# nearest the sink first, as long as none of the sinks below the buffer is
# expected to land before the earliest data sink. The latest arrival then
# only falls and the earliest stays, so the spread narrows until the latest
# sink has no such buffer left.
proc flow_trim_late_delays {clock corner} {
  set removed {}
  set first_spread ""
  while {1} {
    set sinks [dict get [flow_data_sinks $corner] $clock]
    set earliest 1e9
    set latest -1e9
    foreach {pin arrival} $sinks {
      set earliest [expr {min($earliest, $arrival)}]
      if {$arrival > $latest} {
        set latest $arrival
        set latest_pin $pin
      }
    }
    if {$first_spread eq ""} {
      set first_spread [expr {$latest - $earliest}]
    }
    set chosen ""
    foreach inst [flow_sink_delay_buffers $latest_pin] {
      set name [$inst getName]
      set input [dict get [flow_pin_arrivals [sta::find_pin $name/A] $corner] $clock]
      set output [dict get [flow_pin_arrivals [sta::find_pin $name/X] $corner] $clock]
      set branch [flow_tree_sinks [[$inst getFirstOutput] getNet]]
      set low 1e9
      foreach {pin arrival} $sinks {
        if {[dict exists $branch $pin]} {
          set low [expr {min($low, $arrival)}]
        }
      }
      if {$low - ($output - $input) > $earliest} {
        set chosen $inst
        break
      }
    }
    if {$chosen eq ""} {
      break
    }
    puts [format "clock trim: %s bypassed, %d sinks below, latest %s at %.3f ns, earliest %.3f ns" \
      [$chosen getName] [dict size $branch] $latest_pin [expr {$latest * 1e9}] [expr {$earliest * 1e9}]]
    lappend removed [$chosen getName]
    set nets [list [[[flow_inst_input $chosen] getNet] getName] [[[$chosen getFirstOutput] getNet] getName]]
    flow_bypass_buffer $chosen
    foreach name $nets {
      if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        est::estimate_parasitic_net [sta::find_net $name]
      }
    }
  }
  puts [format "clock trim: %s, %d delay buffers removed, spread %.3f ns, was %.3f ns" \
    $clock [llength $removed] [expr {($latest - $earliest) * 1e9}] [expr {$first_spread * 1e9}]]
  return $removed
}

# The tree builder can hang an SRAM clock pin on a delay buffer beside
# another bank, across the channel between the bank rows (bank 6: 435 um from
# its buffer, 280 ps of slew at the slow corner), and the delay trim leaves
# bank 2 so when it bypasses the buffer beside its pin (323 ps). The SRAM
# input hold is budgeted at 0.2 ns of clock slew or less. Such a pin gets a
# copy of its buffer beside it, on the buffer's input net, so the long wire
# ends at a buffer input and the pin keeps about the same arrival. A buffer
# with no load but antenna diodes left is moved instead, and a pin behind any
# other driver gets a buffer of its own.
proc flow_buffer_macro_clock_pins {reach buffer_cell} {
  set block [ord::get_db_block]
  set gap [ord::microns_to_dbu 2.0]
  set height [ord::microns_to_dbu $::row_height]
  set index 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver [flow_net_driver $net]
      if {$driver eq ""} {
        continue
      }
      set distance [flow_pin_distance $driver $iterm]
      if {$distance <= $reach} {
        continue
      }

      # Beside the pin, outside the macro's nearest edge
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set macro [$inst getBBox]
      set edges [list \
        [list [expr {$y - [$macro yMin]}] $x [expr {[$macro yMin] - $gap - $height}]] \
        [list [expr {[$macro yMax] - $y}] $x [expr {[$macro yMax] + $gap}]] \
        [list [expr {$x - [$macro xMin]}] [expr {[$macro xMin] - $gap - $height}] $y] \
        [list [expr {[$macro xMax] - $x}] [expr {[$macro xMax] + $gap}] $y]]
      lassign [lindex [lsort -integer -index 0 $edges] 0] -> x y

      set others 0
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && $load ne $iterm && [[[$load getInst] getMaster] getName] ne "sg13g2_antennanp"} {
          incr others
        }
      }
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
        set buffer [insert_buffer -buffer_cell $buffer_cell -net [sta::find_net [$net getName]] \
          -load_pins [list [sta::find_pin $pin_name]] -location [list [flow_um $x] [flow_um $y]] \
          -buffer_name clock_macro_$index -net_name clock_macro_net_$index]
        [[[sta::sta_to_db_inst $buffer] getFirstOutput] getNet] setSigType CLOCK
        set action "behind clock_macro_$index"
        incr index
      } elseif {!$others && [$driver getPlacementStatus] eq "PLACED"} {
        $driver setLocation $x $y
        set action "[$driver getName] moved beside it"
      } else {
        set copy [odb::dbInst_create $block [$driver getMaster] clock_macro_$index]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        set copy_net [odb::dbNet_create $block clock_macro_net_$index]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect [[flow_inst_input $driver] getNet]
        [$copy findITerm X] connect $copy_net
        $iterm disconnect
        $iterm connect $copy_net
        set action "behind clock_macro_$index"
        incr index
      }
      puts [format "clock macro pin: %s %.0f um from %s, %s" $pin_name $distance [$driver getName] $action]
    }
  }
  global_connect
}

# In shift mode the divided trees start at scan_clock_delay, which stands in
# for the dividers' clock-to-output. After the routed rounds it fell short on
# the slow corner (clk_core sinks 0.127 ns later in shift than in function,
# clk_half sinks 0.041 ns), and the earliest clk_half register came 0.602 ns
# before the latest clk_core one. Buffers are added behind the delay cell,
# one at a time and of the kind that narrows the shift-mode spread most,
# until none narrows it. Only the divided muxes' scan inputs see that net,
# and they are selected with scan_mode high, so functional timing stays.
proc flow_delay_scan_clocks {corner buffer_cells} {
  set block [ord::get_db_block]
  set delay [$block findInst scan_clock_delay]
  if {$delay eq "NULL"} {
    flow_fail "no scan_clock_delay cell in the tree"
  }
  set delayed_name [[[$delay getFirstOutput] getNet] getName]
  lassign [$delay getLocation] x y
  set location [list [flow_um $x] [expr {[flow_um $y] - $::row_height}]]
  set divided_pins {}
  foreach iterm [[$block findNet $delayed_name] getITerms] {
    if {[$iterm isInputSignal]} {
      set divided_pins [dict merge $divided_pins [flow_tree_sinks [[[$iterm getInst] getFirstOutput] getNet]]]
    }
  }

  # Without generated clocks the dividers count as data sinks, so the pins
  # beside the delay cell's input are left out by name, as the clock check
  # does. The delay cell's output net is estimated from the start, since each
  # try below estimates it again in place of its extracted wire.
  set divider_pins {}
  foreach iterm [[[flow_inst_input $delay] getNet] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $delay} {
      dict set divider_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
    }
  }
  set ::flow_scan_divider_pins $divider_pins
  est::estimate_parasitic_net [sta::find_net $delayed_name]

  set first [flow_scan_spread $corner $divided_pins]
  set best [lindex $first 0]
  set added {}
  while {[llength $added] < 4} {
    set choice ""
    foreach cell $buffer_cells {
      set inst [flow_insert_scan_clock_buffer $cell $delayed_name $location [llength $added]]
      set spread [lindex [flow_scan_spread $corner $divided_pins] 0]
      puts [format "scan clock delay: %s behind %s gives shift spread %.3f ns" $cell $delayed_name [expr {$spread * 1e9}]]
      flow_bypass_buffer $inst
      est::estimate_parasitic_net [sta::find_net $delayed_name]
      if {$spread < $best - 1e-12} {
        set best $spread
        set choice $cell
      }
    }
    if {$choice eq ""} {
      break
    }
    flow_insert_scan_clock_buffer $choice $delayed_name $location [llength $added]
    lappend added $choice
  }

  set last [flow_scan_spread $corner $divided_pins]
  puts [format "scan clock delay: %s added, shift spread %.3f ns, was %.3f ns" \
    [expr {[llength $added] ? [join $added {, }] : "nothing"}] [expr {[lindex $last 0] * 1e9}] [expr {[lindex $first 0] * 1e9}]]
  foreach {label values} [list before [lrange $first 1 end] after [lrange $last 1 end]] {
    puts [format "scan clock delay %s: root tree %.3f to %.3f ns, divided trees %.3f to %.3f ns" $label \
      {*}[lmap value $values { expr {$value * 1e9} }]]
  }
  return $added
}

proc flow_insert_scan_clock_buffer {cell net_name location index} {
  set name scan_clock_buffer_$index
  set buffer [insert_buffer -buffer_cell $cell -net [sta::find_net $net_name] -location $location \
    -buffer_name $name -net_name ${name}_net]
  set inst [sta::sta_to_db_inst $buffer]
  set output [[$inst getFirstOutput] getNet]
  $output setSigType CLOCK
  foreach net [list $net_name [$output getName]] {
    est::estimate_parasitic_net [sta::find_net $net]
  }
  return $inst
}

# Shift-mode spread of the scan_clk data sinks, then the earliest and latest
# arrival of the root tree and of the divided trees
proc flow_scan_spread {corner divided_pins} {
  set bounds {1e9 -1e9 1e9 -1e9}
  foreach {pin arrival} [dict get [flow_data_sinks $corner] scan_clk] {
    if {[dict exists $::flow_scan_divider_pins $pin]} {
      continue
    }
    set index [expr {[dict exists $divided_pins $pin] ? 2 : 0}]
    lset bounds $index [expr {min([lindex $bounds $index], $arrival)}]
    lset bounds [expr {$index + 1}] [expr {max([lindex $bounds [expr {$index + 1}]], $arrival)}]
  }
  lassign $bounds root_low root_high divided_low divided_high
  set spread [expr {max($root_high, $divided_high) - min($root_low, $divided_low)}]
  return [list $spread {*}$bounds]
}
