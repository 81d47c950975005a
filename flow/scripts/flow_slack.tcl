# Worst setup and hold of the routed level as the flow times it, one mode a session

set results $::env(RESULTS_DIR)
set mode $::env(FLOW_MODE)
set design $::env(DESIGN_NAME)

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $results/6_final.odb

# The mode's own constraints, as sign-off reads them
set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(LEVEL_SDC)] $design.$mode.sdc]
set_propagated_clock [all_clocks]

# The flow's extraction: the kit's rules and cut resistances, nominal at both corners
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_flow_slack_$mode.spef
write_spef $spef
read_spef $spef

set out [open $::env(REPORTS_DIR)/flow_slack_$mode.txt w]
foreach corner {slow fast} {
  set figures {}
  foreach check {max min} {
    set path [lindex [find_timing_paths -corner $corner -path_delay $check -sort_by_slack -group_path_count 1] 0]
    lappend figures [get_property $path slack] \
      "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  }
  lassign $figures setup setup_path hold hold_path
  puts $out [format "%s %s %s setup %.4f hold %.4f | %s | %s" $design $mode $corner $setup $hold $setup_path $hold_path]
  report_checks -corner $corner -path_delay max -digits 3 -format end -group_path_count 3
  report_checks -corner $corner -path_delay min -digits 3 -format end -group_path_count 3
}
close $out
