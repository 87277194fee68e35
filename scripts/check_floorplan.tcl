source flow/prescot_dsf/setup.tcl

set placed_db $::env(CHECK_DB)
set start_db $::env(START_DB)
set failures 0

proc verdict {ok name detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc macros {} {
  return [lsearch -all -inline -exact -not [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
  }] ""]
}

# TARGETS
set target_utilization 0.53
set utilization_tolerance 0.015
set aspect_range {1.8 2.3}
set target_halo 10.0
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set pin_layer(north) Metal2
set pin_layer(south) Metal2
set pin_layer(west) Metal3
set pin_layer(east) Metal3
set port_sides {
  fwd_* west
  ts0_* east
  ts1_* east
  axil_* north
  map_* north
  timestamp* north
  clk_core north
  scan_clk north
  rst_n north
  scan_mode north
  scan_en south
  scan_in* south
  scan_out* south
  rst_core_n south
  rst_half_n south
  rst_quarter_n south
}
# Groups along each edge from its south or west end, each bus from bit 0
set pin_order {
  west fwd {fwd_desc fwd_data fwd_keep fwd_last fwd_valid fwd_ready}
  east ts {ts1_data ts1_valid ts1_sop ts1_channel ts1_credit ts1_credit_ready
           ts0_data ts0_valid ts0_sop ts0_channel ts0_credit ts0_credit_ready}
  north axil {axil_awvalid axil_awready axil_awaddr axil_wvalid axil_wready axil_wdata axil_wstrb
              axil_bvalid axil_bready axil_bresp axil_arvalid axil_arready axil_araddr
              axil_rvalid axil_rready axil_rdata axil_rresp}
  north clocks {scan_mode scan_clk clk_core rst_n}
  north map {map_valid map_ready map_data map_keep map_last}
  north timestamp {timestamp}
  south test {rst_core_n rst_half_n rst_quarter_n scan_en scan_in scan_out}
}

# FLOW SETTINGS
verdict [expr {abs($start_utilization - $target_utilization) < 1e-6}] settings.utilization "start_utilization $start_utilization"
set aspect_ratio [expr {$core_width / $core_height}]
verdict [expr {$aspect_ratio >= [lindex $aspect_range 0] && $aspect_ratio <= [lindex $aspect_range 1]}] settings.aspect [format "frozen core %.2f x %.2f um, aspect %.2f" $core_width $core_height $aspect_ratio]
verdict [expr {$macro_halo >= $target_halo}] settings.halo "macro_halo $macro_halo um"
verdict [expr {$max_route_layer eq "Metal5" && $min_route_layer in $signal_layers}] settings.layers \
  "signals on $min_route_layer to $max_route_layer"
verdict [expr {$pin_layer_ns eq $pin_layer(north) && $pin_layer_ew eq $pin_layer(west)}] settings.pin_layers \
  "north and south on $pin_layer_ns, west and east on $pin_layer_ew"
verdict [expr {$supply_layer eq "TopMetal1"}] settings.supply "supply pins on $supply_layer"

# STARTING UTILIZATION
set start [odb::dbDatabase_create]
odb::read_db $start $start_db
set start_block [[$start getChip] getBlock]
set dbu [$start_block getDbUnitsPerMicron]
set core [$start_block getCoreArea]
set area 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$area / (double([$core dx]) * [$core dy])}]
verdict [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] utilization.start \
  [format "%.1f%% of the core at the floorplan" [expr {100 * $utilization}]]

# PLACED DESIGN
read_db $placed_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set halo [expr {round($target_halo * [$block getDbUnitsPerMicron])}]

# OUTLINE
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] outline \
  [format "core %.1f x %.1f um, %.2f:1, long edges north and south" [um [$core dx]] [um [$core dy]] $aspect]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "INFO utilization now %.1f%%" [expr {100 * $area / ([um [$core dx]] * [um [$core dy]])}]]

# MACROS
set banks [dict create]
set spine {}
foreach inst [macros] {
  set name [$inst getName]
  set orient [$inst getOrient]
  verdict [expr {$orient in {R0 MX}}] macro.orientation "$name $orient"
  if {[[$inst getMaster] getName] eq $bank_cell} {
    regexp {bank[^0-9]*([0-9]+)} $name -> index
    dict set banks $index $inst
  } else {
    lappend spine $inst
  }
}
verdict [expr {[dict size $banks] == 8 && [llength $spine] == 2}] macro.count \
  "[dict size $banks] banks and [llength $spine] spine macros"

# Each column stands flush with its edge and the south edge. From the south
# the banks alternate mirrored and upright, so that each pair turns its pins
# into the channel between them.
foreach column {0 1} {
  set members {}
  foreach index [lsort -integer [dict keys $banks]] {
    if {$index / 4 == $column} {
      lappend members [dict get $banks $index]
    }
  }
  set members [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $members]
  set edge_ok 1
  foreach inst $members {
    set box [$inst getBBox]
    if {($column == 0 && [$box xMin] != $core_x0) || ($column == 1 && [$box xMax] != $core_x1)} {
      set edge_ok 0
    }
  }
  verdict $edge_ok column$column.edge "banks flush with the [expr {$column ? {east} : {west}}] edge"
  if {[llength $members] != 4} {
    verdict 0 column$column.stack "[llength $members] banks"
    continue
  }
  verdict [expr {[[lindex $members 0] getBBox] ne "" && [[[lindex $members 0] getBBox] yMin] == $core_y0}] \
    column$column.south "lowest bank flush with the south edge"
  set faces {}
  for {set level 0} {$level < 4} {incr level} {
    lappend faces [expr {[[lindex $members $level] getOrient] in {MX R180} ? "up" : "down"}]
  }
  verdict [expr {$faces eq {up down up down}}] column$column.pins "pins face $faces from the south"
  for {set level 0} {$level < 3} {incr level} {
    set space [um [expr {[[[lindex $members [expr {$level + 1}]] getBBox] yMin] - [[[lindex $members $level] getBBox] yMax]}]]
    set need [expr {$level == 1 ? 2 * $target_halo : 80.0}]
    verdict [expr {$space >= $need - 0.01}] column$column.space$level [format "%.1f um between levels %d and %d" $space $level [expr {$level + 1}]]
  }
}
foreach inst $spine {
  set box [$inst getBBox]
  set below_top [expr {[$box yMax] < $core_y1}]
  verdict [expr {[$inst getOrient] eq "R0" && $below_top}] spine.pins "[$inst getName] upright, pins facing south to the spine"
}

# KEEP-OUTS
# Rows are cut and placement is blocked under every macro and its halo. Once
# the cells are legalized, none may lie there.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macro_boxes [lmap inst [macros] { $inst getBBox }]
proc inside_halo {box} {
  foreach macro $::macro_boxes {
    if {[$box xMax] > [$macro xMin] - $::halo && [$box xMin] < [$macro xMax] + $::halo &&
        [$box yMax] > [$macro yMin] - $::halo && [$box yMin] < [$macro yMax] + $::halo} {
      return 1
    }
  }
  return 0
}
set rows_inside 0
foreach row [$block getRows] {
  if {[inside_halo [$row getBBox]]} {
    incr rows_inside
  }
}
verdict [expr {$rows_inside == 0}] keepouts.rows "$rows_inside rows reach into a macro or its halo"
set blocked 0
foreach macro $macro_boxes {
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= max([$macro xMin] - $halo, $core_x0) && [$box yMin] <= max([$macro yMin] - $halo, $core_y0) &&
        [$box xMax] >= min([$macro xMax] + $halo, $core_x1) && [$box yMax] >= min([$macro yMax] + $halo, $core_y1)} {
      incr blocked
      break
    }
  }
}
verdict [expr {$blocked == [llength $macro_boxes]}] keepouts.blockages "$blocked of [llength $macro_boxes] macros carry a placement blockage over their halo"
set legal 1
set intruders 0
set example ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [$inst getOrigin] x y
  if {($y - $core_y0) % $row_height || ($x - $core_x0) % $site_width} {
    set legal 0
  }
  if {[inside_halo [$inst getBBox]]} {
    incr intruders
    set example [$inst getName]
  }
}
if {$legal} {
  verdict [expr {$intruders == 0}] keepouts.cells "$intruders cells inside a macro or its [format %.0f $target_halo] um halo $example"
} else {
  puts "INFO keepouts.cells: cells not legalized yet, $intruders over a halo before detailed placement"
}

# PINS
set misplaced {}
set wrong_layer {}
set unassigned {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side ""
  foreach {pattern expected} $port_sides {
    if {[string match $pattern $name]} {
      set side $expected
      break
    }
  }
  if {$side eq ""} {
    lappend unassigned $name
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set at ""
      if {[$box yMax] == [$die yMax]} { set at north }
      if {[$box yMin] == [$die yMin]} { set at south }
      if {[$box xMin] == [$die xMin]} { set at west }
      if {[$box xMax] == [$die xMax]} { set at east }
      if {$at ne $side} {
        lappend misplaced "$name at $at"
      }
      if {[[$box getTechLayer] getName] ne $pin_layer($side)} {
        lappend wrong_layer "$name on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict [expr {![llength $unassigned]}] pins.groups "ports without a side: [lrange $unassigned 0 4]"
verdict [expr {![llength $misplaced]}] pins.sides "[llength $misplaced] ports off their side [lrange $misplaced 0 4]"
verdict [expr {![llength $wrong_layer]}] pins.layers "[llength $wrong_layer] ports on a wrong layer [lrange $wrong_layer 0 4]"

# PIN ORDER
# Every signal pin is ranked along its edge by its center. A group must hold
# consecutive ranks in its listed order, and the groups of an edge must follow
# each other as listed.
set edge_pins [dict create north {} south {} west {} east {}]
set pin_edge [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    verdict 0 pins.order.shapes "[$bterm getName] has [llength $bpins] pins, not one shape"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set at ""
  if {[$box yMax] == [$die yMax]} { set at north }
  if {[$box yMin] == [$die yMin]} { set at south }
  if {[$box xMin] == [$die xMin]} { set at west }
  if {[$box xMax] == [$die xMax]} { set at east }
  if {$at eq ""} {
    verdict 0 pins.order.edge "[$bterm getName] is not on the die edge"
    continue
  }
  set along [expr {$at in {north south} ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}]
  dict lappend edge_pins $at [list $along [$bterm getName]]
  dict set pin_edge [$bterm getName] $at
}
dict for {edge pins} $edge_pins {
  set ranked [lmap pin [lsort -integer -index 0 $pins] { lindex $pin 1 }]
  dict set edge_pins $edge $ranked
}

set listed {}
set group_start [dict create]
set expected_sequence [dict create north {} south {} west {} east {}]
foreach {edge group signals} $pin_order {
  set names {}
  foreach signal $signals {
    if {[$block findBTerm $signal] ne "NULL"} {
      lappend names $signal
      continue
    }
    set bit 0
    while {[$block findBTerm "$signal\[$bit\]"] ne "NULL"} {
      lappend names "$signal\[$bit\]"
      incr bit
    }
    if {$bit == 0} {
      verdict 0 pins.order.$group "no port $signal"
    }
  }
  lappend listed {*}$names
  dict lappend expected_sequence $edge $group
  set ranked [dict get $edge_pins $edge]
  set ranks [lmap name $names { lsearch -exact $ranked $name }]
  set strays [lmap name $names { if {$name in $ranked} continue; set name }]
  if {[llength $strays]} {
    verdict 0 pins.order.$group "[llength $strays] pins off the $edge edge [lrange $strays 0 4]"
    continue
  }
  set swapped {}
  for {set i 1} {$i < [llength $ranks]} {incr i} {
    if {[lindex $ranks $i] < [lindex $ranks [expr {$i - 1}]]} {
      lappend swapped "[lindex $names $i] before [lindex $names [expr {$i - 1}]]"
    }
  }
  verdict [expr {![llength $swapped]}] pins.order.$group \
    "[llength $names] pins on the $edge edge, [llength $swapped] out of order [lrange $swapped 0 2]"
  set first [tcl::mathfunc::min {*}$ranks]
  set last [tcl::mathfunc::max {*}$ranks]
  set intruders [lmap name [lrange $ranked $first $last] { if {$name in $names} continue; set name }]
  verdict [expr {$last - $first + 1 == [llength $names]}] pins.together.$group \
    "[expr {$last - $first + 1 - [llength $names]}] other pins inside the group [lrange $intruders 0 4]"
  dict set group_start $group $first
}
set unlisted [lmap name [dict keys $pin_edge] { if {$name in $listed} continue; set name }]
verdict [expr {![llength $unlisted]}] pins.order.coverage "[llength $unlisted] pins in no ordered group [lrange $unlisted 0 4]"
dict for {edge groups} $expected_sequence {
  set present [lmap group $groups { if {![dict exists $group_start $group]} continue; set group }]
  set found [lsort -command {apply {{a b} {expr {[dict get $::group_start $a] - [dict get $::group_start $b]}}}} $present]
  verdict [expr {$found eq $groups}] pins.sequence.$edge "groups from the [expr {$edge in {north south} ? {west} : {south}}] end: $found"
}

# LAYERS
# Signals stay on Metal1 to Metal5, supply straps reach TopMetal1, and nothing
# of ours lies on TopMetal2.
set top_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_shapes
      }
    }
  }
}
foreach blockage [$block getObstructions] {
  if {[[[$blockage getBBox] getTechLayer] getName] eq "TopMetal2"} {
    incr top_shapes
  }
}
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
verdict [expr {$top_shapes == 0}] layers.topmetal2 "$top_shapes shapes on TopMetal2"
verdict [expr {$highest eq "Metal5" && $lowest in $signal_layers}] layers.routing "routing layers $lowest to $highest"
set supply_pins 0
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} {
          incr supply_pins
        }
      }
    }
  }
}
verdict [expr {$supply_pins > 0}] layers.supply "$supply_pins TopMetal1 supply pin shapes"

# SCAN
set flops 0
set scan_flops 0
set stitched 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} {
    continue
  }
  incr flops
  if {[$master findMTerm SCD] ne "NULL"} {
    incr scan_flops
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
      incr stitched
    }
  }
}
# The dividers and reset synchronizers, at most a dozen flops, stay plain.
verdict [expr {$scan_flops > 0 && $flops - $scan_flops <= 12}] scan.flops "$scan_flops of $flops flops are scan flops"
verdict [expr {$stitched == $scan_flops}] scan.stitched "$stitched of $scan_flops scan flops have their SCD pin connected"

# A chain runs from scan_in[i] to scan_out[i] through SCD pins, and may pass
# buffers, delay cells and lockup latches on the way. Hold repair puts its
# buffers on the flop's own output net, beside the functional loads, so every
# branch through such cells is followed until an SCD pin or the chain's port
# is reached. Each step returns the lockup latches that it passed.
proc next_in_chain {net port} {
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net latches
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {$port in [lmap bterm [$net getBTerms] { $bterm getName }]} {
      return [list end "" $latches]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        return [list scan $inst $latches]
      }
      set latch [expr {[$master isSequential] && [$master findMTerm CLK] eq "NULL" && $pin eq "D"}]
      if {$latch || [regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$latches + $latch}]]
        }
      }
    }
  }
  return {}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The clock tree of a flop is named by the first cell of more than one input
# behind its clock pin (a clock mux of the clock and reset block), found back
# through buffers, inverters and the clock pins of clock gates.
proc clock_tree {net} {
  set seen {}
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[dict exists $::tree_of $name]} {
      set tree [dict get $::tree_of $name]
      break
    }
    if {$name in $seen} {
      set tree ""
      break
    }
    lappend seen $name
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set tree "port [join [lmap bterm [$net getBTerms] { $bterm getName }]]"
      break
    }
    set inst [$driver getInst]
    set inputs [lsearch -all -inline -not -exact [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : ""}
    }] ""]
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      set tree [$inst getName]
      break
    }
  }
  if {![info exists tree]} {
    set tree ""
  }
  foreach name $seen {
    dict set ::tree_of $name $tree
  }
  return $tree
}

# Every chain must end at its own scan_out, and a lockup latch must stand
# exactly where the chain passes from one clock tree to another. The chains
# are cut by location, so their lengths must lie within 10% of the mean.
set tree_of [dict create]
set lengths {}
set covered 0
set chain_count 8
set lockups_total 0
set lockup_misses 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set steps 0
  set ended 0
  set lockups 0
  set changes 0
  set misplaced 0
  set previous_tree ""
  set trees {}
  while {$net ne "NULL" && $steps <= 2 * $flops} {
    incr steps
    set step [next_in_chain $net "scan_out\[$chain\]"]
    if {![llength $step]} {
      break
    }
    lassign $step kind inst latches
    incr lockups $latches
    if {$kind eq "end"} {
      set ended 1
      incr misplaced [expr {$latches != 0}]
      break
    }
    set tree [clock_tree [[$inst findITerm CLK] getNet]]
    if {$tree ni $trees} {
      lappend trees $tree
    }
    set change [expr {$length > 0 && $tree ne $previous_tree}]
    incr changes $change
    incr misplaced [expr {$latches != $change}]
    set previous_tree $tree
    incr length
    set net [output_net $inst]
  }
  lappend lengths $length
  incr covered $length
  incr lockups_total $lockups
  incr lockup_misses $misplaced
  verdict [expr {$ended && $length > 0}] scan.chain$chain \
    "$length flops from scan_in\[$chain\] to scan_out\[$chain\], [llength $trees] clock trees, $lockups lockup latches"
  verdict [expr {$ended && $misplaced == 0}] scan.lockup$chain \
    "$changes changes of clock tree, $lockups lockup latches, $misplaced latches missing or out of place"
}
set mean [expr {double($scan_flops) / $chain_count}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict [expr {$shortest >= 0.9 * $mean && $longest <= 1.1 * $mean}] scan.lengths \
  [format "chains of %d to %d flops, mean %.1f" $shortest $longest $mean]
verdict [expr {$covered == $scan_flops}] scan.coverage "chains hold $covered of $scan_flops scan flops, lengths $lengths"

if {$failures} {
  puts "check_floorplan FAIL: $failures checks failed"
  exit 1
}
puts "check_floorplan PASS"
