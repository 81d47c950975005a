# Parasitics of the routed top at one corner, and its LEF and netlist

source [file join [file dirname [info script]] view_steps.tcl]

set results $::env(RESULTS_DIR)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $results/6_final.odb

# The corner's own extraction
write_corner_spef $corner $views/sanaga_fec_$corner.spef

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/sanaga_fec.lef

  # The netlist keeps the antenna diodes, so that it names every net and pin
  # of the SPEF.
  write_verilog -remove_cells $::env(FILL_CELLS) $views/sanaga_fec.v
}
