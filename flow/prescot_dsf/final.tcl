source flow/prescot_dsf/setup.tcl
foreach library [lsort [glob flow/lib/*.tcl]] {
  source $library
}
set sdc [flow_env SDC_FILE]
set final_dir [flow_env FINAL_DIR]
set corner_names slow
set ::clock_tree_built 1

flow_load [flow_env FINAL_FROM] $sdc
global_connect
flow_check_macros
flow_check_supplies

# DATABASE, DEF AND NETLIST
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
set physical_only [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} { $master getName } else { continue }
}]]
write_verilog -remove_cells $physical_only $final_dir/$design.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$design.spef
read_spef $final_dir/$design.spef
flow_read_sdc $sdc
flow_report_timing 6_final
