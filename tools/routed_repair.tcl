# Repair on extracted wires, run by the router after detailed routing

# Sign-off extracts every net exactly and takes 1.12 times the rules'
# capacitance at the slow corner, which cost up to 0.65 ns on long nets
# driven by small gates (run 021). The repair therefore prices every net
# exactly and keeps 0.7 ns of setup in hand, the flow's hold margin and, where
# the level asks for it, a share of each capacitance limit.
set design_args {}
if {[info exists ::env(ROUTED_CAP_MARGIN)]} {
  set design_args [list -cap_margin $::env(ROUTED_CAP_MARGIN)]
}
repair_routed_timing -extract_args "-ext_model_file $::env(RCX_RULES) -exact" -setup_margin 0.7 \
  -hold_margin $::env(FLOW_HOLD_MARGIN) -design_args $design_args -more_rounds
