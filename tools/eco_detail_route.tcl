# Detailed routing of an ECO's touched nets, sourced by flow/scripts/eco_route.tcl

# Antennas are cured by metal bridges only and timing is left out, so that
# the router adds no diode or repeater.
detailed_route -bridge_antennas -no_timing -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt
