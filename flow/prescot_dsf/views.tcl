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
# The model of each corner is read back under one instance of the abstract,
# and a clock-to-output and a setup arc must grow from fast to typ to slow.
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
  create_clock -name clk_core -period 8.138 [get_ports clk_core]
  set_load 0.010 [get_ports fwd_ready]

  # ARCS BY CORNER
  # Arc delays come in pairs (min, max) for each corner in the order defined.
  set failed 0
  foreach {label to role} {clock-to-output fwd_ready "Reg Clk to Q" setup fwd_valid setup} {
    set delays {}
    foreach edge [get_timing_edges -from u_view/clk_core -to u_view/$to] {
      foreach arc [$edge timing_arcs] {
        if {[$arc role] eq $role && [$arc to_edge_name] eq "rise"} {
          set delays [lmap {min max} [$edge arc_delays $arc] { expr {$max * 1e9} }]
        }
      }
    }
    if {[llength $delays] != [llength $view_corners]} {
      flow_fail "no rising $label arc from clk_core to $to in every corner"
    }
    foreach corner $view_corners delay $delays {
      puts [format "views: %-4s %-15s clk_core -> %-9s %6.3f ns" $corner $label $to $delay]
      set corner_delay($corner) $delay
    }
    if {!($corner_delay(fast) < $corner_delay(typ) && $corner_delay(typ) < $corner_delay(slow))} {
      puts "views: FAIL $label delays are not ordered fast < typ < slow"
      incr failed
    }
  }

  # Ports on the divided clocks get no arc, because write_timing_model ties
  # arcs only to clocks defined on a port.
  set timed {}
  foreach edge [concat {*}[get_timing_edges -of_objects [get_cells u_view]]] {
    lappend timed [get_full_name [get_property $edge from_pin]] [get_full_name [get_property $edge to_pin]]
  }
  set untimed {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] ni {POWER GROUND} && "u_view/$name" ni $timed} {
      lappend untimed [regsub {\[\d+\]$} $name {}]
    }
  }
  set untimed [lsort -unique $untimed]
  puts "views: note: [llength $untimed] ports or buses carry no arc: [join $untimed { }]"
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

# TIMING MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
