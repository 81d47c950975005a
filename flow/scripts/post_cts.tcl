# Repair after the clock tree

# The port budgets count from the mean clock arrival at the port registers, so
# the constraints are read again now that the tree exists. The flow's own SDC
# variable is gone at this stage, hence LEVEL_SDC.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The top balances its clock groups before repair.
if {[info exists ::env(CLOCK_BALANCE_TCL)]} {
  source $::env(CLOCK_BALANCE_TCL)
}

repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -match_cell_footprint -verbose
detailed_placement
estimate_parasitics -placement

# Tree figures for the run record
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
