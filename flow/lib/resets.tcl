# Splits pins into groups of at most size pins by halving across the longer
# side, with the halves sized so that every group but the last comes out full
proc flow_split_pins {pins size} {
  set count [llength $pins]
  if {$count <= $size} {
    return [list $pins]
  }
  set points [lmap pin $pins {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    list $pin $x $y
  }]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set groups [expr {($count + $size - 1) / $size}]
  set first [expr {($groups / 2) * $size}]
  set lower [lmap point [lrange $sorted 0 [expr {$first - 1}]] { lindex $point 0 }]
  set upper [lmap point [lrange $sorted $first end] { lindex $point 0 }]
  return [concat [flow_split_pins $lower $size] [flow_split_pins $upper $size]]
}

proc flow_pins_center {pins} {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  return [list [flow_um [expr {$x / [llength $pins]}]] [flow_um [expr {$y / [llength $pins]}]]]
}

# RESET TREES
# repair_design buffers a reset net of several thousand RESET_B pins as chains
# of small buffers, over ten deep, which missed recovery by 0.2 ns and broke
# the slew limit. Each net that reaches more than min_loads RESET_B pins gets
# a tree instead, built from the leaves up: the loads are grouped by place,
# fanout at a time, each group gets a buffer at its center, and the buffers'
# inputs are grouped in turn until the driver has fanout loads or fewer.
# The trees' nets and buffers are returned, so that they can be kept from
# repair_design, which would otherwise take them apart and chain the loads
# again.
proc flow_buffer_reset_nets {leaf_cell branch_cell fanout min_loads} {
  set tree_nets {}
  set tree_buffers {}
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set resets 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        incr resets
      }
    }
    if {$resets > $min_loads} {
      lappend names [$net getName]
    }
  }
  foreach name $names {
    set net [get_nets $name]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set total [llength $loads]
    set level 0
    set buffers 0
    while {[llength $loads] > $fanout} {
      set cell [expr {$level == 0 ? $leaf_cell : $branch_cell}]
      set inputs {}
      foreach group [flow_split_pins $loads $fanout] {
        set buffer [insert_buffer -buffer_cell $cell -net $net -load_pins $group \
          -location [flow_pins_center $group] -buffer_name reset_buffer -net_name reset_net]
        lappend inputs [get_pins -of_objects $buffer -filter "direction == input"]
        lappend tree_buffers $buffer
        lappend tree_nets [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
        incr buffers
      }
      set loads $inputs
      incr level
    }
    lappend tree_nets $net
    puts "reset tree: $name, $total loads, $buffers buffers on $level levels"
  }
  return [list $tree_nets $tree_buffers]
}
