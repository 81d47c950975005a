# Repair on extracted wires, run by the router after detailed routing

# Sign-off extracts every net exactly and takes 1.12 times the rules'
# capacitance at the slow corner, which cost up to 0.65 ns on long nets
# driven by small gates (run 021). The repair therefore prices every net
# exactly and keeps 0.7 ns of setup in hand, the flow's hold margin and, where
# the level asks for it, a share of each capacitance limit.
# Sign-off takes 1.12 times the extracted capacitance at the slow corner,
# and the router extracts the rules' nominal value. A level that sets
# ROUTED_CAP_SCALE gets each driver's limit from the slow libraries divided by
# it, because the repair's own margin applies only once a pin breaks its
# limit (run 220).
if {[info exists ::env(ROUTED_CAP_SCALE)]} {
  set limits [dict create]
  foreach lib $::env(SLOW_LIB_FILES) {
    set cell ""
    set pin ""
    set file [open $lib]
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
        set pin ""
      } elseif {[regexp {^\s*(?:pin|bus)\s*\(\s*"?([^")\[]+)} $line -> pin]} {
      } elseif {$pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
        dict set limits $cell/$pin $value
      }
    }
    close $file
  }
  set scaled 0
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      regsub {\[.*} [get_property $pin lib_pin_name] {} port
      if {[dict exists $limits $master/$port]} {
        set_max_capacitance [expr {[dict get $limits $master/$port] / $::env(ROUTED_CAP_SCALE)}] $pin
        incr scaled
      }
    }
  }
  puts "Capacitance limits of $scaled driver pins divided by $::env(ROUTED_CAP_SCALE)"
}

set design_args {}
if {[info exists ::env(ROUTED_CAP_MARGIN)]} {
  set design_args [list -cap_margin $::env(ROUTED_CAP_MARGIN)]
}
repair_routed_timing -extract_args "-ext_model_file $::env(RCX_RULES) -exact" -setup_margin 0.7 \
  -hold_margin $::env(FLOW_HOLD_MARGIN) -design_args $design_args -more_rounds
