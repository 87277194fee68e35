proc flow_fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

proc flow_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    flow_fail "environment variable $name is not set"
  }
  return $default
}

proc flow_start {} {
  set ::flow_dir [flow_env FLOW_DIR]
  file mkdir $::flow_dir
  set_thread_count [flow_env THREADS 8]
}

proc flow_read_libraries {} {
  define_corners {*}$::corner_names
  foreach corner $::corner_names {
    foreach lib $::corner_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

proc flow_read_lefs {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
}

# Warnings that OpenSTA gives for a name that matches nothing would otherwise
# scroll past, so every SDC read stops the flow on them.
proc flow_read_sdc {file} {
  utl::teeStringBegin
  set status [catch {read_sdc $file} message]
  set log [utl::teeStringEnd]
  if {$status} {
    flow_fail "$file: $message"
  }
  set misses [regexp -all -inline -line {^.*(?:WARNING|ERROR) STA-.*$} $log]
  if {[llength $misses]} {
    flow_fail "$file matches nothing or is malformed: [join $misses {; }]"
  }
}

# Scan pins are left open from scan_replace until the chains are stitched, so
# an open SCD or SCE pin is the only unconstrained endpoint tolerated.
proc flow_check_setup {} {
  utl::teeStringBegin
  set clean [check_setup -verbose]
  set log [utl::teeStringEnd]
  set open_scan 0
  set problems {}
  set section ""
  foreach line [split $log "\n"] {
    if {[regexp {^Warning: There (is|are) .*} $line]} {
      set section $line
      if {![regexp {unconstrained endpoints} $line]} {
        lappend problems $line
      }
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && [regexp {unconstrained endpoints} $section]} {
      set pin [sta::find_pin $name]
      if {[regexp {/SC[DE]$} $name] && $pin ne "NULL" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
        incr open_scan
      } else {
        lappend problems "unconstrained endpoint $name"
      }
    }
  }
  if {!$clean && !$open_scan && ![llength $problems]} {
    lappend problems "a problem that it did not list"
  }
  if {[llength $problems]} {
    flow_fail "check_setup: [lrange $problems 0 9]"
  }
  if {$open_scan} {
    puts "check_setup: clean but for $open_scan scan pins that wait for stitching"
  }
}

# WIRE PARASITICS
# The platform's Metal5 capacitance is under half of what the kit's extraction
# gives on this layout, where Metal5 carries every wire across the banks. The
# values below are fitted to the extracted capacitance of the routed nets
# (26,700 nets over 20 um, against their routed length on each layer) and
# scaled by 1.12, as sign-off does at the slow corner. The placement estimate
# read 0.85 of sign-off's capacitance on nets over 50 fF. Clock wires keep the
# platform's value, which was within 8%.
proc flow_set_rc {} {
  source $::platform_dir/setRC.tcl
  foreach {layer capacitance} {Metal2 1.93e-4 Metal3 1.87e-4 Metal4 1.75e-4 Metal5 2.08e-4} {
    set_layer_rc -layer $layer -capacitance $capacitance
  }
  set_wire_rc -signal -resistance 2.07e-3 -capacitance 2.02e-4
}

# REBUFFER CHAINS
# Names of the rebuffer cells in chains longer than length, each cell driving
# the next
proc flow_rebuffer_chains {length} {
  set driver_of [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set driver ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isOutputSignal]} {
            set driver [[$other getInst] getName]
          }
        }
      }
    }
    dict set driver_of [$inst getName] $driver
  }
  set next [dict create]
  dict for {name driver} $driver_of {
    if {[dict exists $driver_of $driver]} {
      dict lappend next $driver $name
    }
  }
  set names {}
  dict for {name driver} $driver_of {
    if {[dict exists $driver_of $driver]} {
      continue
    }
    set chain [list $name]
    while {[dict exists $next [lindex $chain end]] && [llength [dict get $next [lindex $chain end]]] == 1} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] > $length} {
      lappend names {*}$chain
    }
  }
  return $names
}

proc flow_load {stage sdc} {
  flow_start
  read_db $::flow_dir/$stage.odb
  flow_read_libraries
  flow_read_sdc $sdc
}

proc flow_save {stage} {
  write_db $::flow_dir/$stage.odb
  puts "saved $::flow_dir/$stage.odb"
}
