source flow/prescot_dsf/setup.tcl
foreach library [lsort [glob flow/lib/*.tcl]] {
  source $library
}
set final_dir [flow_env FINAL_DIR]
set views_dir [flow_env VIEWS_DIR]
set step [flow_env VIEW_STEP]
set ::clock_tree_built 1
flow_start

# TYPICAL CORNER
# The flow times slow and fast only, and the typical libraries serve the views.
set cell_corner(typ) typ_1p20V_25C
set macro_corner(typ) typ_1p20V_25C
set corner_libs(typ) [list $platform_dir/lib/sg13g2_stdcell_$cell_corner(typ).lib]
foreach cell $macro_cells {
  lappend corner_libs(typ) $sram_dir/lib/${cell}_$macro_corner(typ).lib
}
set view_corners {slow typ fast}

# ABSTRACT LEF
# Every occupied layer is blocked whole, so the top routes no signal over the
# block on Metal1 to Metal5 and joins the supply pins on TopMetal1 from above.
if {$step eq "abstract"} {
  read_db $final_dir/$design.odb
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  exit
}

# TIMING MODEL CHECK
# The model of each corner is read back under one instance of the abstract.
# One input and one output of every interface must have their arcs from
# clk_core in every model, ordered by corner as below, and the top must time
# them over their own clock's period.
if {$step eq "check"} {
  read_lef $tech_lef
  read_lef $views_dir/$design.lef
  define_corners {*}$view_corners
  foreach corner $view_corners {
    read_liberty -corner $corner $views_dir/${design}_$corner.lib
  }

  # TOP FROM THE ABSTRACT
  set db [ord::get_db]
  set master [$db findMaster $design]
  set block [odb::dbBlock_create [odb::dbChip_create $db [$db getTech]] view_top]
  set view [odb::dbInst_create $block $master u_view]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [odb::dbNet_create $block [$mterm getName]]
    set bterm [odb::dbBTerm_create $net [$mterm getName]]
    $bterm setIoType [$mterm getIoType]
    [$view findITerm [$mterm getName]] connect $net
  }
  sta::db_network_defined

  # TOP CONSTRAINTS
  # The top's divided clocks rise on the same clk_core edge as the block's, the
  # first one after rst_n release, so both have their first rising edge at 0.
  # The arcs of a divided domain are related to clk_core, so its ports take a
  # multicycle path of the divide ratio, with hold on the launching edge.
  create_clock -name clk_core -period 8.138 [get_ports clk_core]
  create_clock -name clk_half -period 16.276
  create_clock -name clk_quarter -period 32.552
  set port_ratio [dict create]
  foreach {clock ratio patterns} {
    clk_core 1 {fwd_* timestamp* rst_n rst_core_n scan_in* scan_out*}
    clk_half 2 {axil_* map_* rst_half_n}
    clk_quarter 4 {ts0_* ts1_* rst_quarter_n}
  } {
    set inputs [get_ports $patterns -filter "direction == input"]
    set outputs [get_ports $patterns -filter "direction == output"]
    set_input_delay 0.0 -clock $clock $inputs
    set_output_delay 0.0 -clock $clock $outputs
    foreach port [concat $inputs $outputs] {
      dict set port_ratio [get_name $port] $ratio
    }
    if {$ratio > 1} {
      set_multicycle_path -setup $ratio -end -from $inputs
      set_multicycle_path -hold [expr {$ratio - 1}] -end -from $inputs
      set_multicycle_path -setup $ratio -start -to $outputs
      set_multicycle_path -hold [expr {$ratio - 1}] -start -to $outputs
    }
  }
  set_load 0.010 [all_outputs]

  # ARCS IN EVERY MODEL
  set model_arcs [dict create]
  set model_ports [dict create]
  foreach corner $view_corners {
    dict set model_arcs $corner {}
    dict set model_ports $corner {}
    foreach set [[get_lib_cells ${design}_$corner/$design] timing_arc_sets] {
      set from [expr {[$set from] eq "NULL" ? "" : [[$set from] name]}]
      set to [[$set to] name]
      dict lappend model_ports $corner $from $to
      if {"rise" in [lmap arc [$set timing_arcs] { $arc from_edge_name }]} {
        dict lappend model_arcs $corner [list $from $to [$set role]]
      }
    }
  }

  # CLOCK INSERTION
  # The clock tree paths of clk_core give the top its insertion delay for
  # clock tree balancing.
  set failed 0
  foreach corner $view_corners {
    foreach role {"min clock tree path" "max clock tree path"} {
      if {[list "" clk_core $role] ni [dict get $model_arcs $corner]} {
        puts "views: FAIL no $role on clk_core in the $corner model"
        incr failed
      }
    }
  }

  # ARCS BY CORNER
  # Arc delays come in pairs (min, max) for each corner in the order defined.
  set samples {
    fwd_valid input fwd_ready output
    axil_wvalid input axil_rdata[0] output
    map_valid input map_ready output
    timestamp[0] input
    ts0_credit[0] input ts0_valid output
    ts1_credit[0] input ts1_data[0] output
    scan_in[0] input scan_out[0] output
  }
  foreach {port direction} $samples {
    set labels [expr {$direction eq "input" ? {setup hold} : {clock-to-output}}]
    foreach label $labels {
      set role [dict get {setup setup hold hold clock-to-output "Reg Clk to Q"} $label]
      set missing {}
      foreach corner $view_corners {
        if {[list clk_core $port $role] ni [dict get $model_arcs $corner]} {
          lappend missing $corner
        }
      }
      if {[llength $missing]} {
        puts "views: FAIL no rising $label arc from clk_core to $port in the [join $missing { and }] model"
        incr failed
        continue
      }
      set delays {}
      foreach edge [get_timing_edges -from u_view/clk_core -to u_view/$port] {
        foreach arc [$edge timing_arcs] {
          if {[$arc role] eq $role && [$arc to_edge_name] eq "rise"} {
            set delays [lmap {min max} [$edge arc_delays $arc] { expr {$max * 1e9} }]
          }
        }
      }
      if {[llength $delays] != [llength $view_corners]} {
        puts "views: FAIL no $label delay from clk_core to $port in every corner"
        incr failed
        continue
      }
      foreach corner $view_corners delay $delays {
        puts [format "views: %-4s %-15s clk_core -> %-14s %7.3f ns" $corner $label $port $delay]
        set arc_value($label,$corner) $delay
      }
      # A clock-to-output arc is a sum of delays, clock tree, register and
      # output path, so it grows from fast to typ to slow. A setup or hold arc
      # is a difference, data path against the clock tree to the capturing
      # register, and the views take the same nominal parasitics at every
      # corner while only the cells' delays scale, so its sign may change
      # between corners: it must run one way from fast over typ to slow,
      # with typ between the two.
      set fast $arc_value($label,fast)
      set typ $arc_value($label,typ)
      set slow $arc_value($label,slow)
      if {$label eq "clock-to-output"} {
        if {!(0 < $fast && $fast < $typ && $typ < $slow)} {
          puts "views: FAIL $label arc of $port is not ordered fast < typ < slow"
          incr failed
        }
      } elseif {!(($fast < $typ && $typ < $slow) || ($fast > $typ && $typ > $slow))} {
        puts "views: FAIL $label arc of $port does not run one way from fast over typ to slow"
        incr failed
      }
    }
    # The window in which an input must be held, setup plus hold, is a sum:
    # the register's setup and hold times and the spread of the data and
    # clock paths. It grows from fast to typ to slow.
    if {$direction eq "input" && [info exists arc_value(setup,slow)] && [info exists arc_value(hold,slow)]} {
      foreach corner $view_corners {
        set window($corner) [expr {$arc_value(setup,$corner) + $arc_value(hold,$corner)}]
        puts [format "views: %-4s %-15s clk_core -> %-14s %7.3f ns" $corner window $port $window($corner)]
      }
      if {!(0 < $window(fast) && $window(fast) < $window(typ) && $window(typ) < $window(slow))} {
        puts "views: FAIL setup and hold window of $port is not ordered fast < typ < slow"
        incr failed
      }
    }
    array unset arc_value
  }

  # TIMING AT THE TOP
  # Setup must be checked over exactly the port's own clock period and hold on
  # the launching edge, at the slow corner.
  foreach {port direction} $samples {
    set endpoint [expr {$direction eq "input" ? [get_pins u_view/$port] : [get_ports $port]}]
    set period [expr {8.138 * [dict get $port_ratio $port]}]
    foreach {side expected} [list max $period min 0.0] {
      utl::teeStringBegin
      report_checks -to $endpoint -path_delay $side -corner slow -format full
      set log [utl::teeStringEnd]
      set edges [regexp -all -inline -line {^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock \S+ \(rise edge\)} $log]
      if {[llength $edges] != 4} {
        puts "views: FAIL no $side path to $port at the top"
        incr failed
        continue
      }
      set spacing [expr {[lindex $edges 3] - [lindex $edges 1]}]
      puts [format "views: top %-3s %-14s launch %7.3f capture %7.3f ns" $side $port [lindex $edges 1] [lindex $edges 3]]
      if {abs($spacing - $expected) > 0.01} {
        puts [format "views: FAIL %s check of %s spans %.3f ns, not %.3f ns" $side $port $spacing $expected]
        incr failed
      }
    }
  }

  # PORTS WITHOUT ARCS
  # The scan controls and scan_clk are constant in the functional mode, the two
  # low address bits of each AXI4-Lite channel are unused and the responses are
  # tied to OKAY, so these ports alone carry no arc.
  set static {
    scan_clk scan_en scan_mode axil_araddr[0] axil_araddr[1] axil_awaddr[0] axil_awaddr[1]
    axil_bresp[0] axil_bresp[1] axil_rresp[0] axil_rresp[1]
  }
  foreach corner $view_corners {
    set untimed {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      if {[$mterm getSigType] ni {POWER GROUND} && $name ne "clk_core" && $name ni [dict get $model_ports $corner]} {
        lappend untimed $name
      }
    }
    set unexpected {}
    foreach name $untimed {
      if {$name ni $static} {
        lappend unexpected $name
      }
    }
    puts "views: $corner [llength $untimed] ports carry no arc: [join [lsort -dictionary $untimed] { }]"
    if {[llength $unexpected]} {
      puts "views: FAIL [llength $unexpected] signal ports lost their arcs in the $corner model: [join [lsort -dictionary $unexpected] { }]"
      incr failed
    }
  }
  if {!$failed} {
    puts "views: PASS"
  }
  exit $failed
}

# CORNER VIEWS
if {$step ni $view_corners} {
  flow_fail "unknown view step $step"
}
set corner $step
set corner_names [list $corner]
read_db $final_dir/$design.odb
flow_read_libraries

# write_timing_model counts the input driving cell into every arc, and the
# top adds its own driver again, so the model is written from a copy of the
# mode's SDC without set_driving_cell.
set sdc [flow_env SDC_FILE]
set stream [open $sdc]
set constraints [read $stream]
close $stream
regsub -all -line {^\s*set_driving_cell\M.*$} $constraints {} constraints
if {[string match *set_driving_cell* $constraints]} {
  flow_fail "$sdc: a set_driving_cell is left in the copy for the model"
}
set model_sdc $::flow_dir/7_views_$corner.sdc
set stream [open $model_sdc w]
puts -nonewline $stream $constraints
close $stream
flow_read_sdc $model_sdc

# PARASITICS
# The extraction rules hold a single nominal model, so the three corners get
# the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/${design}_$corner.spef
read_spef $views_dir/${design}_$corner.spef
flow_report_timing 7_views_$corner

# CLOCK PORT MODEL
# write_timing_model writes the clock tree paths of a clock port only while the
# port carries a single clock, so the clk_core pin is taken from a model of
# the mode's own clocks.
set core_model $::flow_dir/7_views_${corner}_core.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $core_model

# DIVIDED CLOCKS AT THE CLOCK PORT
# write_timing_model relates an arc only to a clock pin that is a port, and the
# divided clocks start at the scan mux outputs. Each divided clock is defined
# again with the clk_core port added to its sources, so the ports of its domain
# get arcs related to clk_core. Their values run from the clk_core edge on which
# the divided clock rises, through the divider and the divided tree.
set core_period [get_property [get_clocks clk_core] period]
foreach clock {clk_half clk_quarter} {
  set sources [get_property [get_clocks $clock] sources]
  if {![llength $sources]} {
    flow_fail "$clock has no source pin in $sdc"
  }
  set divisor [expr {round([get_property [get_clocks $clock] period] / $core_period)}]
  create_generated_clock -name $clock -source [get_ports clk_core] -divide_by $divisor \
    -add -master_clock clk_core [concat [get_ports clk_core] $sources]
}
set_propagated_clock [all_clocks]

# TIMING MODEL
set model $views_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model

# CLOCK PIN AND REPEATED ARCS
# A clk_core register now holds the tags of all three clocks, so its arcs are
# written up to three times over. Repeated timing groups of a pin are dropped.
set clock_pin {\n    pin\("clk_core"\) \{\n.*?\n    \}\n}
set texts {}
foreach file [list $core_model $model] {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp -indices $clock_pin $text span]} {
    flow_fail "$file has no clk_core pin"
  }
  lappend texts $text $span
}
lassign $texts core_text core_span text span
set text [string replace $text {*}$span [string range $core_text {*}$core_span]]
set kept {}
set group {}
set closing ""
foreach line [split $text "\n"] {
  if {$closing ne ""} {
    lappend group $line
    if {$line eq $closing} {
      if {[join $group "\n"] ni $pin_groups} {
        lappend pin_groups [join $group "\n"]
        lappend kept {*}$group
      }
      set group {}
      set closing ""
    }
  } elseif {[regexp {^(\s*)timing\(\) \{$} $line -> indent]} {
    set group [list $line]
    set closing "$indent\}"
  } else {
    if {[regexp {^\s*pin\(} $line]} {
      set pin_groups {}
    }
    lappend kept $line
  }
}
set stream [open $model w]
puts -nonewline $stream [join $kept "\n"]
close $stream
