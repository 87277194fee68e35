# Worst and total negative setup slack per capturing clock at the slow corner,
# the worst paths of each group, and the bank read paths.
proc flow_report_timing {stage} {
  set report $::flow_dir/$stage.timing.rpt
  set corner [expr {"slow" in $::corner_names ? "slow" : [lindex $::corner_names 0]}]
  set worst [dict create]
  set total [dict create]
  set ends [find_timing_paths -path_delay max -corner $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 1e30]
  foreach end $ends {
    set clock [$end target_clk]
    set group [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
    if {[$end check_role] ne "setup"} {
      append group " [$end check_role]"
    }
    set slack [expr {[$end slack] * 1e9}]
    if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
      dict set worst $group $slack
    }
    if {![dict exists $total $group]} {
      dict set total $group 0.0
    }
    dict set total $group [expr {[dict get $total $group] + min($slack, 0.0)}]
  }

  set channel [open $report w]
  puts $channel "SETUP BY CAPTURING CLOCK, [string toupper $corner] CORNER"
  foreach group [lsort [dict keys $worst]] {
    set line [format "%-24s wns %8.3f ns  tns %10.3f ns" $group [dict get $worst $group] [dict get $total $group]]
    puts $channel $line
    puts "timing $stage: $corner $line"
  }

  # Hold only means something once the clocks are propagated.
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    puts $channel "\nHOLD BY CAPTURING CLOCK AND CORNER"
    foreach hold_corner $::corner_names {
      set worst_hold [dict create]
      set total_hold [dict create]
      set ends [find_timing_paths -path_delay min -corner $hold_corner -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0.2]
      foreach end $ends {
        set clock [$end target_clk]
        set group "$hold_corner [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]"
        set slack [expr {[$end slack] * 1e9}]
        if {![dict exists $worst_hold $group] || $slack < [dict get $worst_hold $group]} {
          dict set worst_hold $group $slack
        }
        dict set total_hold $group [expr {([dict exists $total_hold $group] ? [dict get $total_hold $group] : 0.0) + min($slack, 0.0)}]
      }
      foreach group [lsort [dict keys $worst_hold]] {
        set line [format "%-24s hold wns %8.3f ns  tns %10.3f ns" $group [dict get $worst_hold $group] [dict get $total_hold $group]]
        puts $channel $line
        puts "timing $stage: $line"
      }
      if {![dict size $worst_hold]} {
        puts $channel "$hold_corner: every hold slack above 0.2 ns"
        puts "timing $stage: $hold_corner hold slack above 0.2 ns everywhere"
      }
    }
  }
  close $channel

  set banks [flow_macros $::bank_cell]
  set dout {}
  foreach inst $banks {
    lappend dout {*}[get_pins -of_objects [sta::find_instance [$inst getName]] -filter "direction == output"]
  }
  sta::redirect_file_append_begin $report
  puts "\nBANK READ PATHS"
  report_checks -path_delay max -corner $corner -through $dout -group_path_count 8 -endpoint_path_count 1 -format end
  report_checks -path_delay max -corner $corner -through $dout -fields {slew cap fanout}
  puts "\nWORST PATHS"
  report_checks -path_delay max -corner $corner -group_path_count 5 -format end
  report_checks -path_delay max -corner $corner -fields {slew cap fanout}
  report_tns
  report_wns
  puts "\nELECTRICAL"
  report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
  sta::redirect_file_end
}
