# Worst setup paths through the cells of some units, on the routed top
# at one corner, for the run records. Run with sta; the environment gives the
# files: TOP_NETLIST, TOP_SPEF, SLICE_LIB, LIBS (space-separated), SDC, UNITS
# (instance name patterns such as u_tuple_gen.u_queue.*) and REPORT.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_liberty $::env(SLICE_LIB)
read_verilog $::env(TOP_NETLIST)
link_design sanaga_fec
read_spef $::env(TOP_SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set report $::env(REPORT)
file delete -force $report
foreach unit $::env(UNITS) {
  set cells [get_cells -quiet $unit]
  if {[llength $cells] == 0} {
    puts "REPORT FAIL: no cell matches $unit"
    exit 1
  }
  set pins [get_pins -of_objects $cells]
  report_checks -path_delay max -through $pins -group_path_count 5 -digits 3 -format end >> $report
  report_checks -path_delay max -through $pins -digits 3 >> $report
}
