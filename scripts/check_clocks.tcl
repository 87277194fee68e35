set passed 0
set failed 0

proc judge {ok} {
  if {$ok} {
    incr ::passed
    return pass
  }
  incr ::failed
  return FAIL
}

proc give_up {message} {
  puts "FAIL: $message"
  incr ::failed
  puts "$::passed passed, $::failed failed"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    give_up "environment variable $name is not set"
  }
  return $default
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

set corners [setting CORNER slow]
set mode [setting MODE func]
set insertion_limit [setting INSERTION_LIMIT 3.0]
set skew_limit [setting SKEW_LIMIT 0.6]
set crossing_limit [setting CROSSING_SKEW_LIMIT 0.5]
# The SRAM input hold is budgeted at this A_CLK slew (design review, R7).
set macro_slew_limit [setting MACRO_CLOCK_SLEW_LIMIT 0.2]

# CORNERS ONE SESSION EACH
# A generated clock's source latency mixes corners when several are loaded, so
# every corner gets an OpenROAD session of its own.
if {[llength $corners] > 1} {
  set passed 0
  set failed 0
  foreach corner $corners {
    set ::env(CORNER) $corner
    set status [catch {exec [auto_execok openroad] -exit -no_init -no_splash -threads 4 [info script] 2>@1} log]
    puts $log
    if {[regexp -line {^(\d+) passed, (\d+) failed$} $log -> corner_passed corner_failed]} {
      incr passed $corner_passed
      incr failed $corner_failed
    } else {
      puts "FAIL: corner $corner ended without a result"
      incr failed
    }
    if {$status && [regexp -line {^(\d+) passed, 0 failed$} $log]} {
      puts "FAIL: corner $corner exited with an error"
      incr failed
    }
  }
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}
set corner $corners

# LIBRARIES
set kit [setting PDK_ROOT]/ihp-sg13g2/libs.ref
switch -- $corner {
  slow { set cell_suffix slow_1p08V_125C; set macro_suffix slow_1p08V_125C }
  fast { set cell_suffix fast_1p32V_m40C; set macro_suffix fast_1p32V_m55C }
  typ  { set cell_suffix typ_1p20V_25C;   set macro_suffix typ_1p20V_25C }
  default { give_up "unknown corner $corner" }
}
switch -- $mode {
  func { set root_port clk_core }
  shift { set root_port scan_clk }
  default { give_up "unknown mode $mode" }
}

set odb_file [setting ODB]
set sdc_file [setting SDC]
foreach file [list $odb_file $sdc_file] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}
read_db $odb_file
set block [ord::get_db_block]

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[lsearch $macro_masters [$master getName]] < 0} {
      lappend macro_masters [$master getName]
    }
  }
}
foreach name {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  if {[lsearch $macro_masters $name] < 0} {
    lappend macro_masters $name
  }
}
foreach name $macro_masters {
  set lib $kit/sg13g2_sram/lib/${name}_$macro_suffix.lib
  if {![file readable $lib]} {
    give_up "no Liberty for macro $name at corner $corner"
  }
  read_liberty $lib
}

# PARASITICS
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file readable $::env(SPEF)]} {
    give_up "cannot read $::env(SPEF)"
  }
  read_spef $::env(SPEF)
  set parasitics $::env(SPEF)
} else {
  set wired 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set wired 1
      break
    }
  }
  if {!$wired} {
    give_up "$odb_file is not routed and no SPEF was given"
  }
  set spef_copy [file tempfile spef_name [setting TMPDIR /tmp]/check_clocks.spef]
  close $spef_copy
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [setting FLOW_HOME]/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $spef_name
  read_spef $spef_name
  file delete $spef_name
  set parasitics "extracted from the routed database"
}

# CONSTRAINTS
# The SDC's clock-path slew limits are recorded as it is read, with the
# clocks they name, because OpenSTA keeps no query for them.
set clock_slew_limits {}
proc record_slew_limit {command operation} {
  set args [lrange $command 1 end]
  set flags {}
  set values {}
  foreach word $args {
    if {[string match -* $word]} {
      lappend flags $word
    } else {
      lappend values $word
    }
  }
  if {"-data_path" in $flags && "-clock_path" ni $flags} {
    return
  }
  lassign $values limit objects
  sta::parse_clk_cell_port_args $objects clocks cells ports
  foreach clock $clocks {
    set name [get_name $clock]
    if {[dict exists $::clock_slew_limits $name]} {
      set limit [expr {min($limit, [dict get $::clock_slew_limits $name])}]
    }
    dict set ::clock_slew_limits $name $limit
  }
}
trace add execution set_max_transition enter record_slew_limit

set ::clock_tree_built 1
read_sdc $sdc_file
trace remove execution set_max_transition enter record_slew_limit
set_propagated_clock [all_clocks]

sta::find_timing_cmd 1

# CLOCKS
set clocks [lmap clock [all_clocks] { get_name $clock }]
if {![llength $clocks]} {
  give_up "$sdc_file defines no clock"
}
set root_found 0
foreach name $clocks {
  foreach source [get_property [sta::find_clock $name] sources] {
    if {[get_full_name $source] eq $root_port} {
      set root_found 1
    }
  }
}
if {!$root_found} {
  give_up "no clock enters at port $root_port in mode $mode"
}

# Clock arrival at a pin, split by clock: {clock {min seconds max seconds}}
# relative to the clock edge that starts the path.
proc arrivals {pin transition} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} {
        continue
      }
      if {$kind eq "ideal"} {
        give_up "clock $clock is ideal at [get_full_name $pin]"
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set latency [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
      if {[dict exists $found $clock $side]} {
        set latency [expr {$side eq "max" ? max($latency, [dict get $found $clock $side]) : min($latency, [dict get $found $clock $side])}]
      }
      dict set found $clock $side $latency
    }
    $paths finish
  }
  return $found
}

# The edge that clocks a register or a latch is read from its clock-to-output
# arc; a clock gate and anything else is clocked on the rising edge.
proc active_transition {pin} {
  set transition rise
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set transition [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $transition
}

# DIVIDERS
# The divider registers drive the functional inputs of the clock muxes (mux
# cells whose output carries a clock), directly or through another register
# of the same counter (the second flop of the Johnson counter). They are found
# by structure, so that shift mode, which has no generated clock, finds them
# too.
set register_cells [dict create]
foreach cell [all_registers -cells] {
  dict set register_cells [get_full_name $cell] 1
}
proc fanin_registers {pins} {
  set names {}
  foreach cell [get_fanin -to $pins -flat -only_cells -startpoints_only] {
    set name [get_full_name $cell]
    if {[dict exists $::register_cells $name]} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}
set first {}
foreach cell [get_cells -hierarchical *] {
  if {![string match -nocase *mux* [get_property [get_property $cell liberty_cell] name]]} {
    continue
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {![llength [lsearch -all [lmap pin $outputs { sta::is_clock $pin }] 1]]} {
    continue
  }
  lappend first {*}[fanin_registers [get_pins -of_objects $cell -filter "direction == input"]]
}
set first [lsort -unique $first]
set dividers [dict create]
foreach name $first {
  dict set dividers $name 1
}
foreach name $first {
  foreach candidate [fanin_registers [get_pins -of_objects [get_cells $name] -filter "direction == input"]] {
    set inside 1
    set outputs [get_pins -of_objects [get_cells $candidate] -filter "direction == output"]
    foreach endpoint [get_fanout -from $outputs -endpoints_only -flat] {
      set load [$endpoint instance]
      if {$load eq "NULL" || $load eq "" || [get_full_name $load] ni $first} {
        set inside 0
      }
    }
    if {$inside} {
      dict set dividers $candidate 1
    }
  }
}

# SINKS
# A sink is every input that the Liberty marks as a clock (register and latch
# clocks, SRAM A_CLK, clock-gate CLK) and that a clock reaches. Data sinks are
# the registers, latches and macros that launch or capture data: the divider
# registers and the clock gates' own CLK pins are shown apart and not judged
# for skew, since no data path starts or ends at them.
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}
set all_pins [get_pins -hierarchical *]
set clock_port_flags {}
set sinks {}
set domain_sinks {}
set inst_sinks {}
foreach pin $all_pins {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set port [$pin liberty_port]
  if {$port eq "NULL" || $port eq ""} {
    continue
  }
  if {![dict exists $clock_port_flags $port]} {
    dict set clock_port_flags $port [get_property $port is_clock]
  }
  set name [get_full_name $pin]
  if {![dict get $clock_port_flags $port] && ![dict exists $register_clock_pins $name]} {
    continue
  }
  set found [arrivals $pin [active_transition $pin]]
  if {![dict size $found]} {
    continue
  }
  set instance [$pin instance]
  set inst_name [get_full_name $instance]
  if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
    set kind macro
  } elseif {[dict exists $dividers $inst_name]} {
    set kind divider
  } elseif {[dict exists $register_clock_pins $name]} {
    set kind register
  } else {
    set kind gate
  }
  dict set sinks $name [dict create inst $inst_name kind $kind clocks $found]
  dict for {clock times} $found {
    dict lappend domain_sinks $clock $name
    dict lappend inst_sinks $inst_name $clock $name
  }
}

proc data_sink {name} {
  return [expr {[dict get $::sinks $name kind] in {register macro}}]
}

# Late latency of an instance's data clock pins on one clock
proc inst_latencies {inst clock} {
  set latencies {}
  foreach {sink_clock pin} [dict get $::inst_sinks $inst] {
    if {$sink_clock eq $clock && [data_sink $pin]} {
      lappend latencies [list [dict get $::sinks $pin clocks $clock max] $pin]
    }
  }
  return $latencies
}

# CROSSINGS
# Every register, latch or SRAM of one domain that a data path from another
# domain reaches is paired with each launching register of that other domain,
# and the two late clock arrivals are compared. Clock gates and dividers take
# no part, as above.
set crossings {}
foreach launch_clock $clocks {
  set outputs [all_registers -clock $launch_clock -output_pins]
  if {![llength $outputs]} {
    continue
  }
  set captured {}
  foreach endpoint [get_fanout -from $outputs -endpoints_only -flat -trace_arcs enabled] {
    set instance [$endpoint instance]
    if {$instance eq "NULL" || $instance eq ""} {
      continue
    }
    set capture_inst [get_full_name $instance]
    if {![dict exists $inst_sinks $capture_inst]} {
      continue
    }
    foreach {capture_clock pin} [dict get $inst_sinks $capture_inst] {
      if {$capture_clock ne $launch_clock && [data_sink $pin]} {
        dict lappend captured $capture_clock $endpoint
      }
    }
  }
  dict for {capture_clock endpoints} $captured {
    set worst -1
    set pairs {}
    foreach endpoint [lsort -unique $endpoints] {
      set capture_inst [get_full_name [$endpoint instance]]
      set capture_times [inst_latencies $capture_inst $capture_clock]
      foreach start [get_fanin -to $endpoint -startpoints_only -flat -trace_arcs enabled] {
        set instance [$start instance]
        if {$instance eq "NULL" || $instance eq ""} {
          continue
        }
        set launch_inst [get_full_name $instance]
        if {![dict exists $inst_sinks $launch_inst]} {
          continue
        }
        foreach launch [inst_latencies $launch_inst $launch_clock] {
          foreach capture $capture_times {
            dict set pairs "$launch_inst $capture_inst" 1
            set difference [expr {abs([lindex $capture 0] - [lindex $launch 0])}]
            if {$difference > $worst} {
              set worst $difference
              set where "[lindex $launch 1] -> [lindex $capture 1]"
            }
          }
        }
      }
    }
    if {$worst >= 0} {
      dict set crossings $capture_clock $launch_clock [list $worst $where [dict size $pairs]]
    }
  }
}

# CLOCK NETWORK
# Every pin that a clock reaches, and for a generated clock also the divider
# output and the mux input ahead of its source pin.
set network {}
if {[dict size $clock_slew_limits]} {
  set port_pins [lmap port [get_ports *] { sta::get_port_pin $port }]
  foreach pin [concat $port_pins $all_pins] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set found [dict merge [arrivals $pin rise] [arrivals $pin fall]]
    dict for {clock times} $found {
      dict lappend network $clock $pin
    }
  }
  foreach clock $clocks {
    set clock_object [sta::find_clock $clock]
    if {![get_property $clock_object is_generated]} {
      continue
    }
    foreach pin [get_fanin -to [get_property $clock_object sources] -flat -trace_arcs enabled] {
      if {[get_property $pin direction] ne "input" || ![dict exists $sinks [get_full_name $pin]]} {
        dict lappend network $clock $pin
      }
    }
  }
}

proc pin_slew {pin} {
  set slew 0.0
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set slew [expr {max($slew, [sta::Vertex_slew $vertex $transition max])}]
    }
  }
  return $slew
}

# A clock whose whole tree is taken over by a generated clock, such as a
# combinational one at a mux output, has no sinks of its own.
set feeds {}
foreach clock $clocks {
  set clock_object [sta::find_clock $clock]
  if {![get_property $clock_object is_generated]} {
    continue
  }
  set masters {}
  foreach pin [get_fanin -to [get_property $clock_object sources] -flat -trace_arcs enabled] {
    foreach master [dict keys [dict merge [arrivals $pin rise] [arrivals $pin fall]]] {
      if {$master ne $clock && $master ni $masters} {
        lappend masters $master
        dict lappend feeds $master $clock
      }
    }
  }
}

# REPORT
set line_format "  %-28s %9s %7s  %-6s %s"
puts "clock check: corner $corner, mode $mode, parasitics $parasitics"
puts "limits: insertion $insertion_limit ns, skew $skew_limit ns, between domains $crossing_limit ns, SRAM clock-pin slew $macro_slew_limit ns"
foreach clock $clocks {
  set clock_object [sta::find_clock $clock]
  set source_names [lmap pin [get_property $clock_object sources] { get_full_name $pin }]
  set names [expr {[dict exists $domain_sinks $clock] ? [dict get $domain_sinks $clock] : {}}]
  set counts [dict create register 0 macro 0 gate 0 divider 0]
  foreach name $names {
    dict incr counts [dict get $sinks $name kind]
  }
  puts ""
  puts "$clock at [join $source_names], [llength $names] sinks ([dict get $counts register] registers, [dict get $counts macro] macros, [dict get $counts gate] clock gates, [dict get $counts divider] dividers)"
  puts [format $line_format check measured limit result at]
  if {![llength $names]} {
    if {[dict exists $feeds $clock]} {
      puts [format $line_format "sinks" 0 - - "master of [join [dict get $feeds $clock]] only"]
    } else {
      puts [format $line_format "sinks" 0 - [judge 0] "no sink in this domain"]
    }
  } else {
    set latest -1e9
    set earliest 1e9
    foreach name $names {
      set late [dict get $sinks $name clocks $clock max]
      if {$late > $latest} {
        set latest $late
        set latest_pin $name
      }
      if {$late < $earliest} {
        set earliest $late
        set earliest_pin $name
      }
    }
    if {[get_property $clock_object is_generated]} {
      set source_latency -1
      foreach pin [get_property $clock_object sources] {
        set found [arrivals $pin rise]
        if {[dict exists $found $clock max]} {
          set source_latency [expr {max($source_latency, [dict get $found $clock max])}]
        }
      }
      # OpenSTA counts the divider and the mux into a propagated generated
      # clock's arrival. A zero here means the dividers were left out.
      set counted [expr {$source_latency > 1e-12 && $earliest >= $source_latency}]
      puts [format $line_format "latency to source pin" [ns $source_latency] "> 0" [judge $counted] [join $source_names]]
    }
    puts [format $line_format "insertion delay, latest" [ns $latest] $insertion_limit [judge [expr {$latest <= $insertion_limit * 1e-9}]] $latest_pin]
    puts [format $line_format "insertion delay, earliest" [ns $earliest] - - $earliest_pin]

    # Skew is judged over the data sinks alone. The dividers and the clock
    # gates' CLK pins are listed with their latencies for reference.
    set data_times {}
    set side_times [dict create divider {} gate {}]
    foreach name $names {
      set kind [dict get $sinks $name kind]
      set late [dict get $sinks $name clocks $clock max]
      if {$kind in {divider gate}} {
        dict lappend side_times $kind [list $late $name]
      } else {
        lappend data_times [list $late $name]
      }
    }
    if {![llength $data_times]} {
      puts [format $line_format "skew in domain" - $skew_limit [judge 0] "no register, latch or macro in this domain"]
    } else {
      set data_times [lsort -real -index 0 $data_times]
      lassign [lindex $data_times 0] data_earliest data_earliest_pin
      lassign [lindex $data_times end] data_latest data_latest_pin
      set skew [expr {$data_latest - $data_earliest}]
      puts [format $line_format "skew in domain" [ns $skew] $skew_limit [judge [expr {$skew <= $skew_limit * 1e-9}]] "$data_latest_pin, $data_earliest_pin"]
    }
    foreach {kind label} {divider "divider registers" gate "clock-gate pins"} {
      set times [lsort -real -index 0 [dict get $side_times $kind]]
      if {[llength $times]} {
        puts [format $line_format "$label, latency" "[ns [lindex $times 0 0]]-[ns [lindex $times end 0]]" - info "[llength $times] pins, earliest [lindex $times 0 1]"]
      }
    }

    if {[dict exists $crossings $clock]} {
      dict for {launch_clock result} [dict get $crossings $clock] {
        lassign $result worst where pair_count
        puts [format $line_format "crossing from $launch_clock" [ns $worst] $crossing_limit [judge [expr {$worst <= $crossing_limit * 1e-9}]] "$where ($pair_count pairs)"]
      }
    }
  }

  # SRAM CLOCK PINS
  set macro_pins {}
  foreach name $names {
    if {[dict get $sinks $name kind] eq "macro"} {
      lappend macro_pins $name
    }
  }
  if {[llength $macro_pins]} {
    set worst 0.0
    set over 0
    foreach name $macro_pins {
      set slew [pin_slew [sta::find_pin $name]]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
      if {$slew > $macro_slew_limit * 1e-9} {
        incr over
      }
    }
    puts [format $line_format "SRAM clock-pin slew" [ns $worst] $macro_slew_limit [judge [expr {$over == 0}]] "$worst_pin ([llength $macro_pins] pins, $over over)"]
  }

  if {[dict exists $clock_slew_limits $clock]} {
    set limit [dict get $clock_slew_limits $clock]
    set pins [expr {[dict exists $network $clock] ? [lsort -unique [dict get $network $clock]] : {}}]
    if {![llength $pins]} {
      puts [format $line_format "clock-path slew" - $limit [judge 0] "no clock network pins found"]
    } else {
      set worst 0.0
      set over 0
      foreach pin $pins {
        set slew [pin_slew $pin]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
        if {$slew > $limit * 1e-9} {
          incr over
        }
      }
      puts [format $line_format "clock-path slew" [ns $worst] $limit [judge [expr {$over == 0}]] "$worst_pin ([llength $pins] pins, $over over)"]
    }
  }
}

set clocked {}
foreach clock $clocks {
  if {[dict exists $domain_sinks $clock]} {
    lappend clocked $clock
  }
}
if {[llength $clocked] > 1} {
  puts ""
  if {![dict size $crossings]} {
    puts "FAIL: no data path between domains was found"
    judge 0
  } else {
    foreach launch_clock $clocked {
      foreach capture_clock $clocked {
        if {$launch_clock ne $capture_clock && ![dict exists $crossings $capture_clock $launch_clock]} {
          puts "no path from $launch_clock to $capture_clock"
        }
      }
    }
  }
}

puts ""
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
