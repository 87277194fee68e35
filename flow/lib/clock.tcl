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
# wire (226 ps at the typical corner against 150 allowed). Each such group gets
# a leaf buffer of its own beside it. Dividers stay on the root net, and clock
# gates and macros are left where the tree builder balanced them.
proc flow_buffer_branch_sinks {buffer_cell} {
  set dividers [lmap cell [flow_divider_registers] { get_full_name $cell }]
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
    if {![llength $sinks] || [llength $sinks] > $buffers} {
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
