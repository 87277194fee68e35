source flow/prescot_dsf/setup.tcl
foreach library [lsort [glob flow/lib/*.tcl]] {
  source $library
}
read_db [flow_env CELLS_DB]
flow_read_libraries
report_cell_usage
