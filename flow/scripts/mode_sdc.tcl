# One mode's constraints of a routed level as plain SDC, for the hand-off views

source [file join [file dirname [info script]] view_steps.tcl]

set results $::env(RESULTS_DIR)
set mode $::env(VIEW_MODE)
set spef_dir $::env(VIEW_SPEF_DIR)
set level $::env(DESIGN_NAME)
set sdc $::env(VIEW_SDC)

# Slow and fast corners together, so that each port budget counts from the
# register nearest the mean clock arrival at both
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $results/6_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $spef_dir/${level}_$corner.spef
}

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

write_mode_sdc $sdc "$level, $mode mode: written by make views (flow/scripts/mode_sdc.tcl) from constraints/[file tail $::env(MODE_SDC)] on the routed netlist; do not edit"
