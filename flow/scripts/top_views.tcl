# Parasitics and timing view of the routed top at one corner, with the slices
# by their views of the same corner, and the top's LEF

source [file join [file dirname [info script]] view_steps.tcl]

set results $::env(RESULTS_DIR)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $results/6_final.odb

# The corner's own extraction
set spef $views/sanaga_fec_$corner.spef
write_corner_spef $corner $spef

read_view_sdc $::env(LEVEL_SDC) $results/sanaga_fec_views_$corner.sdc
read_spef $spef

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name sanaga_fec_$corner $views/sanaga_fec_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/sanaga_fec.lef

  # The netlist keeps the antenna diodes, so that it names every net and pin
  # of the SPEF.
  write_verilog -remove_cells $::env(FILL_CELLS) $views/sanaga_fec.v
}
