yosys -import
source flow/prescot_dsf/setup.tcl
set compare_dir $::env(COMPARE_DIR)
set changed_file $::env(CHANGED)

# CELL MODELS
# Only combinational cells are left in the cut netlists, so the clock gates
# and latches without a function are not needed.
read_liberty -ignore_miss_func [lindex $corner_libs(slow) 0]

# CUT NETLISTS
read_verilog $compare_dir/release.v
read_verilog $compare_dir/eco.v
flatten gold gate
opt_clean gold gate

# EQUIVALENCE
# Each register input, macro input and output port is proved on its own,
# with every register and macro output taken as equal on both sides.
equiv_make gold gate equiv
equiv_simple equiv
tee -o $compare_dir/status.txt equiv_status equiv

# CHANGED POINTS
set stream [open $compare_dir/status.txt]
set status [read $stream]
close $stream
if {![regexp {Found (\d+) \$equiv cells} $status -> total]} {
  puts "eco_compare: no equivalence status in $compare_dir/status.txt"
  exit 1
}
set points {}
foreach {line name} [regexp -all -inline -line {^\s*Unproven \$equiv \S+ \\(\S+)_gold \S+$} $status] {
  lappend points $name
}
set stream [open $changed_file.partial w]
foreach point [lsort $points] {
  puts $stream $point
}
close $stream
file rename -force $changed_file.partial $changed_file
puts "eco_compare: $total points compared, [llength $points] differ: [lsort $points]"
