source flow/prescot_dsf/setup.tcl
foreach library [lsort [glob flow/lib/*.tcl]] {
  source $library
}
set sdc [flow_env SDC_FILE]
set step [flow_env ECO_STEP]
set ::clock_tree_built 1

# The release's ECO script runs its steps when sourced, so only its
# procedures are taken from it: flow_eco_start and flow_eco_unroute_violations.
set stream [open flow/prescot_dsf/eco.tcl]
set command ""
foreach line [split [read $stream] "\n"] {
  append command $line "\n"
  if {[info complete $command]} {
    if {[regexp {^proc flow_eco_} $command]} {
      eval $command
    }
    set command ""
  }
}
close $stream

set fanout_limit 8
set leaf_reach 60.0     ;# um, the tree's sink cluster diameter
set spread_bin 20.0     ;# um
set spread_density 0.7
set cut_reach 25.0      ;# um, new loads further from a release driver go behind a buffer
set diode_cell sg13g2_antennanp

# REROUTE
# The release's reroute, but for the antenna rounds. A diode's net is routed
# again by the global router, which marked the guides congested where the
# incremental route had been allowed its congestion, and the detailed router
# then refused them all (DRT-0352). The rounds allow the same congestion.
proc eco_reroute {pins_before stage} {
  set block [ord::get_db_block]
  set rerouted 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [flow_net_pins $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  puts "eco: $rerouted nets rerouted"
  global_route -end_incremental -allow_congestion -congestion_report_file $::flow_dir/$stage.congestion.rpt
  detailed_route -output_drc $::flow_dir/$stage.drc.rpt -verbose 1
  for {set round 0} {$round < 2 && [drt::detailed_route_num_drvs] > 0} {incr round} {
    flow_eco_unroute_violations $::flow_dir/$stage.drc.rpt
    detailed_route -output_drc $::flow_dir/$stage.drc.rpt -verbose 1
  }
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 -diode_only -allow_congestion
    detailed_route -output_drc $::flow_dir/$stage.drc.rpt -verbose 1
  }
  set violations [drt::detailed_route_num_drvs]
  if {$violations > 0} {
    flow_fail "$stage: detailed route ends with $violations violations, see $::flow_dir/$stage.drc.rpt"
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
}

# Loads of a net, antenna diodes left out as sign-off counts fanout
proc eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::diode_cell} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc eco_distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

# The net at the top of a buffer tree
proc eco_tree_root {net} {
  while {1} {
    set driver [flow_net_driver $net]
    if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[flow_inst_input $driver] getNet]
  }
}

# A net of a buffer tree with room for one more load. A full net gets a twin
# of its driver on the parent net, which is made room on in turn, so the
# twin keeps the level and the latency of the net that it copies.
proc eco_room {net x y kind} {
  if {[llength [eco_loads $net]] < $::fanout_limit} {
    return $net
  }
  set driver [flow_net_driver $net]
  if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
    return ""
  }
  set parent [eco_room [[flow_inst_input $driver] getNet] $x $y $kind]
  if {$parent eq ""} {
    return ""
  }
  set block [ord::get_db_block]
  set index [llength $::eco_twins]
  set twin [odb::dbInst_create $block [$driver getMaster] eco_${kind}_buffer_$index]
  set twin_net [odb::dbNet_create $block eco_${kind}_net_$index]
  $twin_net setSigType [$net getSigType]
  foreach iterm [$twin getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $parent
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $twin_net
    }
  }
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  lappend ::eco_twins [$twin getName]
  puts "eco: [$twin getName], a twin of [$driver getName], on [$parent getName]"
  return $twin_net
}

# A new register joins the nearest leaf of the buffer tree that serves its
# neighbours on the same pin, within the tree's cluster diameter and under the
# fanout limit. Where no leaf qualifies, a twin of the nearest leaf buffer
# whose branch has room is put beside the register, as the tree stage split
# its leaves.
proc eco_leaf {kind pin neighbours root x y} {
  set key "$pin [$root getName]"
  if {![dict exists $::eco_leaves $key]} {
    set found {}
    foreach neighbour $neighbours {
      set leaf [[$neighbour findITerm $pin] getNet]
      if {$leaf ne "NULL" && [eco_tree_root $leaf] eq $root && $leaf ni $found} {
        lappend found $leaf
      }
    }
    dict set ::eco_leaves $key $found
  }
  set ranked [lsort -real -index 1 [lmap leaf [dict get $::eco_leaves $key] {
    set driver [flow_net_driver $leaf]
    list $leaf [expr {$driver eq "" ? 1e12 : [eco_distance $driver $x $y]}]
  }]]
  foreach entry $ranked {
    lassign $entry leaf distance
    if {$distance <= [ord::microns_to_dbu $::leaf_reach] && [llength [eco_loads $leaf]] < $::fanout_limit} {
      return $leaf
    }
  }
  foreach entry $ranked {
    set leaf [eco_room [lindex $entry 0] $x $y $kind]
    if {$leaf ne ""} {
      dict lappend ::eco_leaves $key $leaf
      return $leaf
    }
  }
  return ""
}

proc eco_cell_record {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Cells added, removed, resized and moved against a record, fill cells aside
proc eco_compare_cells {start} {
  set now [eco_cell_record]
  set result [dict create added {} removed {} resized {} moved {}]
  dict for {name entry} $now {
    if {[regexp {^sg13g2_fill_} [lindex $entry 0]]} {
      continue
    }
    if {![dict exists $start $name]} {
      dict lappend result added $name
      continue
    }
    set before [dict get $start $name]
    if {[lindex $before 0] ne [lindex $entry 0]} {
      dict lappend result resized $name
    }
    if {[lrange $before 1 3] ne [lrange $entry 1 3]} {
      dict lappend result moved $name
    }
  }
  dict for {name entry} $start {
    if {![regexp {^sg13g2_fill_} [lindex $entry 0]] && ![dict exists $now $name]} {
      dict lappend result removed $name
    }
  }
  return $result
}

# Existing cells are locked while the new ones are legalized, and none may
# move. An existing cell that repair resized gets its own master back first,
# since a larger one would overlap its neighbours where it is locked.
proc eco_place {start} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name]} {
      set master [lindex [dict get $start $name] 0]
      if {[[$inst getMaster] getName] ne $master} {
        puts "eco: $name back from [[$inst getMaster] getName] to $master"
        $inst swapMaster [$db findMaster $master]
      }
      lappend held $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }
  check_placement
  set moved [dict get [eco_compare_cells $start] moved]
  if {[llength $moved]} {
    flow_fail "[llength $moved] existing cells moved, such as [lrange $moved 0 4]"
  }
}

# Repairs may only size and buffer new cells and the nets that new cells
# drive. Nets driven by existing cells or ports are held, and so are the
# existing cells, but for the registers that a new net reaches (changed
# registers and scan neighbours), which the larger scan flops being barred
# keeps at their size.
proc eco_protect {start} {
  set block [ord::get_db_block]
  set ::eco_protected {}
  set reached [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} {
      continue
    }
    set driver [flow_net_driver $net]
    if {$driver ne "" && ![dict exists $start [$driver getName]] && ![llength [$net getBTerms]]} {
      foreach iterm [$net getITerms] {
        dict set reached [[$iterm getInst] getName] 1
      }
      continue
    }
    $net setDoNotTouch 1
    lappend ::eco_protected $net
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && ![dict exists $reached $name] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend ::eco_protected $inst
    }
  }
  set_dont_use {sg13g2_sdfrbpq_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_2}
}

proc eco_release {} {
  foreach object $::eco_protected {
    $object setDoNotTouch 0
  }
  set ::eco_protected {}
}

# SLOW RELEASE NETS
# The release sized its gates for its own paths. A patch path can now run
# through a locked release gate that also drives a distant load, such as an
# X1 gate feeding a context clock gate's enable 400 um away at 1.3 to 1.5 ns,
# or a flop whose scan output runs 1 mm to the next flop of its chain. Such a
# net is split where every load on a failing path lies within the split
# reach: the other loads beyond it go behind a buffer beside the driver,
# which keeps its master and place. A split can bring the next such net to
# the top, so the search is repeated, up to four passes.
set split_reach 100.0   ;# um
set split_slew 0.5      ;# ns at the driver
proc eco_split_release_nets {release margin} {
  set reach [ord::microns_to_dbu $::split_reach]
  set index 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set path_loads [dict create]
    foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 10] {
      set pins [[$path_end path] pins]
      for {set position 0} {$position < [llength $pins] - 1} {incr position} {
        set pin [lindex $pins $position]
        set inst [$pin instance]
        if {[get_property $pin direction] ne "output" || $inst eq "NULL" || $inst eq [sta::top_instance]
            || ![dict exists $release [[sta::sta_to_db_inst $inst] getName]]} {
          continue
        }
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $::split_slew} {
          dict lappend path_loads [get_full_name $pin] [get_full_name [lindex $pins [expr {$position + 1}]]]
        }
      }
    }
    set found 0
    dict for {driver_pin loads} $path_loads {
      set driver [sta::sta_to_db_inst [[sta::find_pin $driver_pin] instance]]
      set net [[sta::sta_to_db_pin [sta::find_pin $driver_pin]] getNet]
      set on_path 1
      set far {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set distance [eco_distance $driver {*}[[$iterm getInst] getLocation]]
        if {$name in $loads} {
          set on_path [expr {$on_path && $distance <= $reach}]
        } elseif {$distance > $reach} {
          lappend far [sta::find_pin $name]
        }
      }
      if {!$on_path || ![llength $far]} {
        continue
      }
      lassign [$driver getLocation] x y
      insert_buffer -buffer_cell sg13g2_buf_4 -net [sta::find_net [$net getName]] -load_pins $far \
        -location [list [flow_um $x] [flow_um $y]] -buffer_name eco_split_buffer_$index -net_name eco_split_net_$index
      puts "eco: [$net getName] of [$driver getName] split, [llength $far] far loads behind eco_split_buffer_$index"
      incr index
      incr found
    }
    if {!$found} {
      break
    }
  }
  return $index
}

# NEW SCAN LINKS
# A new register's scan input hangs on the release net of its neighbour's
# output, which the rounds may not buffer, and the two can sit on leaves of
# the tree 0.2 ns apart (0.006 ns of hold at fast on the fourth rule). A link
# under the margin gets a delay cell of its own at the scan pin.
proc eco_scan_links {release margin} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    set iterm [sta::sta_to_db_pin [$path_end pin]]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getName] ne "SCD" || [dict exists $release [[$iterm getInst] getName]]} {
      continue
    }
    lappend pins [$path_end pin]
  }
  return [lsort -unique $pins]
}

proc eco_delay_scan_links {pins prefix} {
  set index 0
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [sta::find_net [[$iterm getNet] getName]] -load_pins [list $pin] \
      -location [list [flow_um $x] [flow_um $y]] -buffer_name eco_${prefix}_delay_$index -net_name eco_${prefix}_delay_net_$index
    puts "eco: [get_full_name $pin] behind eco_${prefix}_delay_$index"
    incr index
  }
  return $index
}

# REBUFFER CHAINS
# The patch's repair strings rebuffer cells one after another, as the release
# flow's repairs do (12 on a pick path, 1.6 ns). Each cell of a chain of more
# than three of the patch's own is bypassed, its loads joining its input net,
# and goes with its net and antenna diodes. remove_buffers stopped at GRT-0703
# on the routed database.
proc eco_unchain {start} {
  set block [ord::get_db_block]
  set names [lmap cell [flow_rebuffer_chains 3] {
    if {[dict exists $start $cell]} continue
    set cell
  }]
  foreach name $names {
    set inst [$block findInst $name]
    set input [[flow_inst_input $inst] getNet]
    set output [[$inst getFirstOutput] getNet]
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[[$iterm getInst] getMaster] getName] eq $::diode_cell} {
        odb::dbInst_destroy [$iterm getInst]
      } else {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  puts "eco: [llength $names] rebuffer cells of chains bypassed"
  return [llength $names]
}

# SCAN CHAINS
# The next scan flop of a chain, reached from a net through the shift path's
# buffers, delay cells and lockup latches
proc eco_scan_next {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set found {}
    set next {}
    foreach hop $frontier {
      foreach iterm [$hop getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SCD"} {
          lappend found $inst
        } elseif {[regexp {^sg13g2_(buf_|dlygate)} $master] || ($master eq "sg13g2_dllrq_1" && $pin eq "D")} {
          lappend next [[$inst getFirstOutput] getNet]
        }
      }
    }
    if {[llength $found] > 1} {
      flow_fail "[$net getName] reaches the scan inputs of [llength $found] flops"
    }
    if {[llength $found]} {
      return [lindex $found 0]
    }
    set frontier $next
  }
  return ""
}

proc eco_scan_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set flops {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {[set flop [eco_scan_next $net]] ne ""} {
      lappend flops $flop
      set net [[$flop findITerm Q] getNet]
    }
    lappend chains $flops
  }
  return $chains
}

proc eco_chain_lengths {chains} {
  return [lmap flops $chains { llength $flops }]
}

# EXTRACTION
# As in the release's rounds: a session of its own, the kit's nominal rules
# scaled as sign-off scales them.
set extraction {extract_start {8_0_start slow 1.12} extract_patch {8_1_patch slow 1.12} \
  extract_setup {8_2_setup fast 0.88} extract_hold {8_3_hold fast 0.88} \
  extract_shift {8_4_shift slow 1.12} extract_shift_fast {8_4_shift fast 0.88}}
if {[dict exists $extraction $step]} {
  lassign [dict get $extraction $step] stage corner factor
  set corner_names $corner
  flow_start
  read_db [expr {$stage eq "8_0_start" ? [flow_env ECO_START] : "$::flow_dir/$stage.odb"}]
  flow_read_libraries
  flow_read_sdc $sdc
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $::flow_dir/$stage.$corner.spef
  exit
}

# Timing figures of a session, in ns: worst setup and hold slack per corner
# and the electrical violations. Fanout is counted without antenna diodes, as
# sign-off counts it; OpenSTA's count takes them in, and crashed here once.
proc eco_figures {} {
  set figures [dict create]
  foreach corner $::corner_names {
    dict set figures setup_$corner [format %.3f [worst_slack -max -corner $corner]]
    dict set figures hold_$corner [format %.3f [worst_slack -min -corner $corner]]
  }
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  set fanout 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [eco_loads $net]] > $::fanout_limit} {
      incr fanout
    }
  }
  dict set figures fanout $fanout
  return $figures
}

# Worst slew at an SRAM data, address or control pin at a corner
proc eco_sram_slew {} {
  set worst 0.0
  set worst_pin ""
  foreach inst [flow_macros] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  return [list [format %.3f $worst] $worst_pin]
}

# The cells of the release database, as the patch recorded them
proc eco_release_cells {} {
  set cells [dict create]
  set stream [open $::flow_dir/8_0_start.cells.tsv]
  foreach line [split [string trim [read $stream]] "\n"] {
    set fields [split $line "\t"]
    dict set cells [lindex $fields 0] [lrange $fields 1 end]
  }
  close $stream
  return $cells
}

proc eco_write_rows {stage rows} {
  set stream [open $::flow_dir/$stage.eco.tsv w]
  foreach row $rows {
    puts $stream [join [list $stage {*}$row] "\t"]
    puts "eco $stage: [join $row { }]"
  }
  close $stream
}

# PATCH
# The changed registers' fan-in cones from the 1.1 netlist go into the routed
# release database. Nets at the cut are found by what drives them: a
# register, a macro or a port.
if {$step eq "patch"} {
  set corner_names slow
  flow_start
  read_db [flow_env ECO_START]
  flow_read_libraries
  flow_read_sdc $sdc
  flow_set_rc
  set block [ord::get_db_block]
  set db [ord::get_db]
  set start [eco_cell_record]
  set chains_before [eco_scan_chains]
  puts "eco: chain lengths before [eco_chain_lengths $chains_before]"
  estimate_parasitics -placement
  read_spef $::flow_dir/8_0_start.slow.spef
  flow_read_sdc $sdc
  flow_report_timing 8_1_patch_before
  set before [eco_figures]

  set rows {}
  set stream [open [flow_env ECO_CONES]]
  foreach line [split [string trim [read $stream]] "\n"] {
    set fields [split $line "\t"]
    dict lappend rows [lindex $fields 0] [lrange $fields 1 end]
  }
  close $stream
  set pins_before [flow_eco_start]

  # NEW REGISTERS
  # A new register is the scan twin of its neighbours, the registers of its
  # own block in the release database.
  set new_registers {}
  set register_nets [dict create]
  foreach row [dict get $rows register] {
    lassign $row name cell outputs
    set block_name [regsub {\.[^.]*$} $name ""]
    set neighbours {}
    foreach inst [$block getInsts] {
      if {[string first "$block_name." [$inst getName]] == 0 && [[$inst getMaster] isSequential]
          && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
        lappend neighbours $inst
      }
    }
    if {![llength $neighbours]} {
      flow_fail "$name has no scan flop of its block in the database"
    }
    if {[$block findInst $name] ne "NULL"} {
      flow_fail "$name is already in the database"
    }
    # The output names keep the release's escaped brackets, which a Tcl list
    # would strip, so that netlist and SPEF name each output as a scalar.
    set inst [odb::dbInst_create $block [[lindex $neighbours 0] getMaster] $name]
    foreach output [split $outputs " "] {
      lassign [split $output =] pin net_name
      if {$net_name eq "-"} {
        set net_name "[regsub {\$_[A-Z0-9_]+_$} $name ""]_[string tolower $pin]"
      }
      set net [odb::dbNet_create $block $net_name]
      [$inst findITerm $pin] connect $net
      dict set register_nets $name/$pin $net
    }
    dict set new_registers $name $neighbours
  }

  # CUT NETS
  set nets [dict create]
  set cut_nets [dict create]
  foreach row [dict get $rows cut] {
    lassign $row id kind owner pin
    if {$kind eq "port"} {
      set bterm [$block findBTerm $owner]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    } elseif {[dict exists $register_nets $owner/$pin]} {
      set net [dict get $register_nets $owner/$pin]
    } else {
      set inst [$block findInst $owner]
      set net [expr {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" ? "NULL" : [[$inst findITerm $pin] getNet]}]
    }
    if {$net eq "NULL"} {
      flow_fail "no net at $kind $owner $pin for $id"
    }
    dict set nets $id $net
    dict set cut_nets [$net getName] $net
  }

  # CONE CELLS
  foreach row [dict get $rows net] {
    set id [lindex $row 0]
    if {[$block findNet $id] ne "NULL"} {
      flow_fail "net $id is already in the database"
    }
    dict set nets $id [odb::dbNet_create $block $id]
  }
  set new_loads [dict create]
  foreach row [dict get $rows cell] {
    lassign $row name cell connections
    if {[$block findInst $name] ne "NULL"} {
      flow_fail "$name is already in the database"
    }
    set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
    foreach {pin id} $connections {
      set iterm [$inst findITerm $pin]
      $iterm connect [dict get $nets $id]
      if {[$iterm isInputSignal] && [dict exists $cut_nets [[dict get $nets $id] getName]]} {
        dict lappend new_loads [[dict get $nets $id] getName] $iterm
      }
    }
  }

  # REGISTER INPUTS
  # A changed register keeps its clock, reset and scan connection, and only
  # its data input moves to the new cone.
  set old_nets {}
  set changed_registers {}
  foreach row [dict get $rows sink] {
    lassign $row name pin id kind
    set iterm [[$block findInst $name] findITerm $pin]
    set net [dict get $nets $id]
    if {[$iterm getNet] ne "NULL"} {
      lappend old_nets [[$iterm getNet] getName]
      $iterm disconnect
    }
    $iterm connect $net
    if {[dict exists $cut_nets [$net getName]]} {
      dict lappend new_loads [$net getName] $iterm
    }
    if {$kind eq "changed"} {
      lappend changed_registers $name
    }
  }
  set changed_registers [lsort -unique $changed_registers]

  # DEAD CELLS
  # Cells that drive nothing any more go, back up their cones, with the
  # antenna diodes on their nets.
  set removed {}
  while {[llength $old_nets]} {
    set old_nets [lassign $old_nets name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [eco_loads $net]] || [llength [$net getBTerms]]
        || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set driver [flow_net_driver $net]
    if {$driver ne ""} {
      set master [$driver getMaster]
      if {[$master isSequential] || [$master isBlock] || [$driver isDoNotTouch]} {
        continue
      }
      set busy 0
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net
            && [llength [eco_loads [$iterm getNet]]]} {
          set busy 1
        }
      }
      if {$busy} {
        continue
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend old_nets [[$iterm getNet] getName]
        }
      }
      lappend removed [$driver getName]
      odb::dbInst_destroy $driver
    }
    foreach iterm [$net getITerms] {
      lappend removed [[$iterm getInst] getName]
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
  puts "eco: [llength $removed] cells removed: [lsort $removed]"

  # SEED PLACES
  # Each new cell goes to the mean place of what it connects to, repeated
  # until the cones settle. An existing net counts by its driver alone, and
  # the cones lie among the registers that they read and feed.
  set movable [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} {
      dict set movable [$inst getName] $inst
    }
  }
  set anchors [dict create]
  set links [dict create]
  dict for {name inst} $movable {
    set points {}
    set partners {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        if {$other_name eq $name} {
          continue
        }
        if {[dict exists $movable $other_name]} {
          lappend partners $other_name
        } elseif {![dict exists $cut_nets [$net getName]] || [$other isOutputSignal]} {
          lappend points [$other_inst getLocation]
        }
      }
    }
    dict set anchors $name $points
    dict set links $name $partners
  }
  set xs {}
  set ys {}
  dict for {name points} $anchors {
    foreach point $points {
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
  }
  set center [list [expr {round([::tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([::tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]

  # A cell starts at the mean of its fixed neighbours, or of the cells placed
  # before it, outwards from the fixed ones. Started all at the common
  # centre, the middle of a 20-gate chain had not left it after 40 rounds,
  # and one path ran 500 um out and back.
  set pending [lsort [dict keys $movable]]
  while {[llength $pending]} {
    set waiting {}
    foreach name $pending {
      set points [dict get $anchors $name]
      foreach partner [dict get $links $name] {
        if {[info exists place($partner)]} {
          lappend points $place($partner)
        }
      }
      if {[llength $points]} {
        set x [expr {[::tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])}]
        set y [expr {[::tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]
        set seed($name) [list [expr {round($x)}] [expr {round($y)}]]
      } else {
        lappend waiting $name
      }
    }
    foreach name [array names seed] {
      set place($name) $seed($name)
    }
    array unset seed
    if {[llength $waiting] == [llength $pending]} {
      foreach name $waiting {
        set place($name) $center
      }
      break
    }
    set pending $waiting
  }
  for {set round 0} {$round < 200} {incr round} {
    dict for {name inst} $movable {
      set points [dict get $anchors $name]
      foreach partner [dict get $links $name] {
        lappend points $place($partner)
      }
      if {[llength $points]} {
        set x [expr {[::tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])}]
        set y [expr {[::tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]
        set place($name) [list [expr {round($x)}] [expr {round($y)}]]
      }
    }
  }

  # SPREAD
  # The seeds crowd where the cones meet. Legalized there, the new cells took
  # every free site of the area, and the router still had 1,056 violations
  # after its fifth pass. Each new cell goes to the nearest bin whose cells
  # keep under the spread density, counted with the existing cells and
  # macros.
  set bin [ord::microns_to_dbu $spread_bin]
  set capacity [expr {$spread_density * $bin * $bin}]
  set core [$block getCoreArea]
  array set used {}
  foreach inst [$block getInsts] {
    if {[dict exists $movable [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    for {set column [expr {[$box xMin] / $bin}]} {$column <= ([$box xMax] - 1) / $bin} {incr column} {
      for {set row [expr {[$box yMin] / $bin}]} {$row <= ([$box yMax] - 1) / $bin} {incr row} {
        set overlap [expr {double(min([$box xMax], ($column + 1) * $bin) - max([$box xMin], $column * $bin))
          * (min([$box yMax], ($row + 1) * $bin) - max([$box yMin], $row * $bin))}]
        set used($column,$row) [expr {[info exists used($column,$row)] ? $used($column,$row) + $overlap : $overlap}]
      }
    }
  }
  set bin_columns [list [expr {[$core xMin] / $bin + 1}] [expr {[$core xMax] / $bin - 1}]]
  set bin_rows [list [expr {[$core yMin] / $bin + 1}] [expr {[$core yMax] / $bin - 1}]]
  foreach name [lsort [dict keys $movable]] {
    set master [[dict get $movable $name] getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    lassign $place($name) x y
    set best ""
    for {set ring 0} {$ring < 40 && $best eq ""} {incr ring} {
      set best_distance ""
      for {set column [expr {$x / $bin - $ring}]} {$column <= $x / $bin + $ring} {incr column} {
        for {set row [expr {$y / $bin - $ring}]} {$row <= $y / $bin + $ring} {incr row} {
          if {max(abs($column - $x / $bin), abs($row - $y / $bin)) != $ring
              || $column < [lindex $bin_columns 0] || $column > [lindex $bin_columns 1]
              || $row < [lindex $bin_rows 0] || $row > [lindex $bin_rows 1]} {
            continue
          }
          set load [expr {[info exists used($column,$row)] ? $used($column,$row) : 0.0}]
          if {$load + $area > $capacity} {
            continue
          }
          set distance [expr {abs(($column + 0.5) * $bin - $x) + abs(($row + 0.5) * $bin - $y)}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best [list $column $row]
            set best_distance $distance
          }
        }
      }
    }
    if {$best eq ""} {
      flow_fail "no room for $name within 40 bins of its seed"
    }
    lassign $best column row
    set used($column,$row) [expr {[info exists used($column,$row)] ? $used($column,$row) + $area : $area}]
    set x [expr {min(max($x, $column * $bin), ($column + 1) * $bin - [$master getWidth])}]
    set y [expr {min(max($y, $row * $bin), ($row + 1) * $bin - [$master getHeight])}]
    [dict get $movable $name] setLocation [expr {round($x)}] [expr {round($y)}]
    [dict get $movable $name] setPlacementStatus PLACED
  }

  # PLACEMENT
  # The global placer spreads the new cells from their seeds, with every
  # existing cell locked. Spread over free bins alone, the cells of one chain
  # landed up to 180 um apart and the worst pick path missed by 0.64 ns on
  # estimated wires, against +0.21 ns here. Started from no seeds, the placer
  # gave -1.63 ns after repair.
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} {
      lappend held $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  global_placement -density $spread_density -pad_left 0 -pad_right 0 -skip_io
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }

  # CLOCK AND RESET
  set ::eco_leaves [dict create]
  set ::eco_twins {}
  foreach kind {clock reset} {
    foreach row [dict get $rows $kind] {
      lassign $row name pin partner
      set inst [$block findInst $name]
      set root [eco_tree_root [[[$block findInst $partner] findITerm $pin] getNet]]
      set leaf [eco_leaf $kind $pin [dict get $new_registers $name] $root {*}[$inst getLocation]]
      if {$leaf eq ""} {
        flow_fail "no leaf of [$root getName] can take $name/$pin"
      }
      [$inst findITerm $pin] connect $leaf
    }
  }

  # SCAN
  # A new register enters the chain just ahead of its nearest neighbour on
  # the same clock tree, so no chain changes its clock domain or its end, and
  # takes the scan enable from that neighbour's branch.
  set chain_of [dict create]
  set index 0
  foreach flops $chains_before {
    foreach flop $flops {
      dict set chain_of [$flop getName] $index
    }
    incr index
  }
  set scan_rows {}
  dict for {name neighbours} $new_registers {
    set inst [$block findInst $name]
    set root [eco_tree_root [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    set best ""
    foreach neighbour $neighbours {
      if {![dict exists $chain_of [$neighbour getName]] || [eco_tree_root [[$neighbour findITerm CLK] getNet]] ne $root} {
        continue
      }
      set distance [eco_distance $neighbour $x $y]
      if {$best eq "" || $distance < $best_distance} {
        set best $neighbour
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      flow_fail "$name has no chained neighbour on its clock tree"
    }
    set scan_input [$best findITerm SCD]
    [$inst findITerm SCD] connect [$scan_input getNet]
    set enable [eco_leaf scan_enable SCE $neighbours [eco_tree_root [[$best findITerm SCE] getNet]] $x $y]
    if {$enable eq ""} {
      flow_fail "no room for $name on the scan enable net of [$best getName]"
    }
    [$inst findITerm SCE] connect $enable
    $scan_input disconnect
    $scan_input connect [[$inst findITerm Q] getNet]
    dict set chain_of $name [dict get $chain_of [$best getName]]
    lappend scan_rows [list new_register $name chain [dict get $chain_of $name] ahead_of [$best getName]]
  }
  global_connect

  # CUT POINTS
  # A net at the cut may have copies behind existing buffers, which carry the
  # same function. The new loads of a net take the copy nearest to them, so
  # that the cones do not reach back to a distant register on their own wire.
  # Where the new loads are several or the net would pass the fanout limit,
  # they go behind a buffer beside the copy's driver, and existing loads join
  # them as far as the limit needs. The estimate must follow the edits first
  # (else EST-0104).
  set index 0
  set copies 0
  set chosen [dict create]
  dict for {net_name loads} $new_loads {
    set x 0
    set y 0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] load_x load_y
      set x [expr {$x + $load_x / double([llength $loads])}]
      set y [expr {$y + $load_y / double([llength $loads])}]
    }
    set net [$block findNet $net_name]
    set best $net
    set best_distance ""
    set frontier [list $net]
    while {[llength $frontier]} {
      set frontier [lassign $frontier copy]
      set driver [flow_net_driver $copy]
      if {$driver ne ""} {
        set distance [eco_distance $driver $x $y]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $copy
          set best_distance $distance
        }
      }
      foreach iterm [eco_loads $copy] {
        set inst [$iterm getInst]
        if {[dict exists $start [$inst getName]] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
          lappend frontier [[$inst getFirstOutput] getNet]
        }
      }
    }
    if {$best ne $net} {
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $best
      }
      incr copies
    }
    dict lappend chosen [$best getName] {*}$loads
  }
  estimate_parasitics -placement
  dict for {net_name loads} $chosen {
    set net [$block findNet $net_name]
    set existing [lmap iterm [eco_loads $net] { if {$iterm in $loads} continue; set iterm }]
    set driver [flow_net_driver $net]
    set far 0
    foreach iterm $loads {
      if {$driver ne "" && [eco_distance $driver {*}[[$iterm getInst] getLocation]] > [ord::microns_to_dbu $cut_reach]} {
        set far 1
      }
    }
    if {!$far && [llength $loads] < 3 && [llength $existing] + [llength $loads] <= $fanout_limit} {
      continue
    }
    set moved [lrange $existing 0 [expr {[llength $existing] - $fanout_limit}]]
    set pins [lmap iterm [concat $loads $moved] {
      sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }]
    if {$driver ne ""} {
      lassign [$driver getLocation] driver_x driver_y
      set location [list [flow_um $driver_x] [flow_um $driver_y]]
    } else {
      set location [flow_pins_center $pins]
    }
    insert_buffer -buffer_cell sg13g2_buf_2 -net [sta::find_net [$net getName]] -load_pins $pins \
      -location $location -buffer_name eco_cut_buffer_$index -net_name eco_cut_net_$index
    if {[llength $moved]} {
      puts "eco: [$net getName] had [expr {[llength $existing] + [llength $loads]}] loads,\
        [llength $moved] existing ones joined eco_cut_buffer_$index"
    }
    incr index
  }
  puts "eco: [dict size $new_loads] nets at the cut, $copies of them taken from a nearer copy, $index cut buffers"

  # LEGAL PLACES
  eco_place $start

  # REPAIR
  # Every net is estimated from its placement here, because the release's
  # extraction would stand for the nets at the cut without their new
  # branches. The next round repairs on extracted wires.
  estimate_parasitics -placement
  flow_read_sdc $sdc
  flow_report_timing 8_1_patch_placed
  set placed [eco_figures]
  eco_protect $start
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 0.15 -repair_tns 100 -skip_buffer_removal -skip_pin_swap
  set unchained [eco_unchain $start]
  estimate_parasitics -placement
  repair_timing -hold -hold_margin 0.1
  eco_release
  eco_place $start
  flow_report_timing 8_1_patch_repaired
  set repaired [eco_figures]

  # ROUTE
  set rerouted 0
  foreach net [$block getNets] {
    if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [flow_net_pins $net]} {
      incr rerouted
    }
  }
  eco_reroute $pins_before 8_1_patch
  set antennas [check_antennas]
  if {$antennas} {
    flow_fail "8_1_patch: $antennas antenna violations after the repair rounds"
  }
  set cells [eco_compare_cells $start]
  set chains [eco_scan_chains]
  set chain_of [dict create]
  set index 0
  foreach flops $chains {
    foreach flop $flops {
      dict set chain_of [$flop getName] $index
    }
    incr index
  }
  dict for {name neighbours} $new_registers {
    if {![dict exists $chain_of $name]} {
      flow_fail "$name is in no scan chain after stitching"
    }
  }

  # REPORT
  set report [list \
    [list changed_registers [llength $changed_registers]] \
    [list new_registers [dict size $new_registers]] \
    [list cone_cells [llength [dict get $rows cell]]] \
    [list tree_twins [llength $::eco_twins]] \
    [list swept_cells [llength $removed]] \
    [list cells_added [llength [dict get $cells added]]] \
    [list cells_removed [llength [dict get $cells removed]]] \
    [list cells_resized [llength [dict get $cells resized]]] \
    [list cells_moved [llength [dict get $cells moved]]] \
    [list rebuffers_bypassed $unchained] \
    [list nets_rerouted $rerouted] \
    [list chain_lengths_before [eco_chain_lengths $chains_before]] \
    [list chain_lengths_after [eco_chain_lengths $chains]]]
  foreach {label figures} [list before $before placed $placed repaired $repaired] {
    dict for {key value} $figures {
      lappend report [list ${key}_$label $value]
    }
  }
  foreach name $changed_registers {
    lappend report [list changed_register $name]
  }
  lappend report {*}$scan_rows
  flow_save 8_1_patch
  set stream [open $::flow_dir/8_0_start.cells.tsv w]
  dict for {name entry} $start {
    puts $stream [join [list $name {*}$entry] "\t"]
  }
  close $stream
  eco_write_rows 8_1_patch $report
  exit
}

# REPAIR ROUNDS
# Each round times the previous database on its extracted wires, one corner
# and mode as in the release's rounds, and repairs only where a figure
# misses, on the new cells and nets. A round with nothing to repair saves the
# database as it is.
set rounds {setup {8_1_patch slow func} hold {8_2_setup fast func} shift {8_3_hold fast shift}}
dict set rounds check_slow {8_4_shift slow func}
dict set rounds check_fast {8_4_shift fast func}
dict set rounds check_shift {8_4_shift {slow fast} shift}
set round_names {setup 8_2_setup hold 8_3_hold shift 8_4_shift}
if {[dict exists $rounds $step]} {
  lassign [dict get $rounds $step] stage corner_names mode
  set round_sdc [expr {$mode eq "shift" ? "constraints/shift.sdc" : $sdc}]
  flow_load $stage $round_sdc
  flow_set_rc
  estimate_parasitics -placement
  foreach corner $corner_names {
    read_spef -corner $corner $::flow_dir/$stage.$corner.spef
  }
  flow_read_sdc $round_sdc
  set name [expr {[dict exists $round_names $step] ? [dict get $round_names $step] : "8_5_$step"}]
  flow_report_timing ${name}_before
  set before [eco_figures]
  lassign [eco_sram_slew] sram_slew sram_pin
  dict set before sram_slew $sram_slew
  set sram_limit [expr {0.5952 * 0.8}]   ;# 80% of the macros' max_transition at slow

  set misses {}
  set links {}
  if {$step ne "setup"} {
    set links [eco_scan_links [eco_release_cells] 0.03]
  }
  if {[llength $links]} {
    lappend misses "[llength $links] new scan links under 0.03 ns of hold"
  }
  foreach corner $corner_names {
    if {$mode eq "func" && $corner eq "slow" && [dict get $before setup_slow] < 0} {
      lappend misses "setup at slow [dict get $before setup_slow] ns"
    }
    if {[dict get $before hold_$corner] < 0} {
      lappend misses "hold at $corner [dict get $before hold_$corner] ns"
    }
  }
  foreach key {slew capacitance fanout} {
    if {[dict get $before $key]} {
      lappend misses "[dict get $before $key] $key violations"
    }
  }
  if {"slow" in $corner_names && $sram_slew > $sram_limit} {
    lappend misses "SRAM input slew $sram_slew ns at $sram_pin"
  }
  set rows [lmap {key value} $before { list ${key}_before $value }]
  lappend rows [list misses [llength $misses]]

  # CHECKS
  # The slow check also lists every cell that the ECO added, removed or
  # resized against the release database, fill cells aside.
  if {[string match check_* $step]} {
    if {$step eq "check_slow"} {
      set cells [eco_compare_cells [eco_release_cells]]
      set stream [open $::flow_dir/8_5_cells.tsv w]
      foreach kind {added removed resized moved} {
        lappend rows [list cells_$kind [llength [dict get $cells $kind]]]
        foreach cell [lsort [dict get $cells $kind]] {
          puts $stream "$kind\t$cell"
        }
      }
      close $stream
    }
    eco_write_rows $name $rows
    if {[llength $misses]} {
      flow_fail "$name ($mode): [join $misses {, }]"
    }
    exit
  }

  if {![llength $misses]} {
    flow_save $name
    eco_write_rows $name $rows
    exit
  }
  # The fill cells go first, and the estimate follows that edit (else
  # EST-0104) before the extraction goes over it again.
  puts "eco $name: repairing [join $misses {, }]"
  # The release's cells stay locked and unsized, while the patch's cells may
  # be repaired like the round's own.
  set start [eco_cell_record]
  set release [eco_release_cells]
  set pins_before [flow_eco_start]
  estimate_parasitics -placement
  foreach corner $corner_names {
    read_spef -corner $corner $::flow_dir/$stage.$corner.spef
  }
  flow_read_sdc $round_sdc
  # The changed nets are timed on estimates, which read 0.06 ns better than
  # their extraction after the reroute on the third rule (record 29), so setup
  # keeps 0.1 ns of margin, as the release's repair at global route does.
  set split 0
  set delayed 0
  if {$step eq "setup"} {
    set split [eco_split_release_nets $release 0.1]
  } else {
    set delayed [eco_delay_scan_links $links $step]
  }
  eco_protect $release
  if {$step eq "setup"} {
    # Buffering on the extracted wires fails for every driver (RSZ-0075) and
    # then stops the round (RSZ-0074), so setup is repaired by sizing alone.
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_pin_swap
    repair_timing -hold -hold_margin 0.05
  } else {
    repair_timing -hold -hold_margin 0.05
  }
  eco_release
  eco_place $release
  flow_report_timing ${name}_repaired
  foreach {key value} [eco_figures] {
    lappend rows [list ${key}_repaired $value]
  }
  set rerouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [flow_net_pins $net]} {
      incr rerouted
    }
  }
  eco_reroute $pins_before $name
  set antennas [check_antennas]
  if {$antennas} {
    flow_fail "$name: $antennas antenna violations after the repair rounds"
  }
  set cells [eco_compare_cells $start]
  foreach kind {added removed resized moved} {
    lappend rows [list cells_$kind [llength [dict get $cells $kind]]]
  }
  lappend rows [list nets_rerouted $rerouted] [list nets_split $split] [list scan_links_delayed $delayed]
  flow_save $name
  eco_write_rows $name $rows
  exit
}

flow_fail "unknown ECO_STEP $step"
