# Synthesis of one level with gatesyn, run from the project root by tools.mk

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Wires of the process, so that no wire load model is taken
read_lef $::env(TECH_LEF)

# Slow corner. The cells come first because the first library gives the units.
# Clock gates and scan flops are kept out of mapping: the RTL instantiates its
# own gates, and the flow swaps in scan flops after the floorplan.
read_liberty $::env(STD_LIB)
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# Registers keep their names and polarity for the equivalence check and the signoff RTL check
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Each scan output gets its own tie cell, which the stitching script replaces by the chain's last flop.
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Design
set_reset_inputs $::env(SYNTH_RESETS)
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOX) {
  lappend blackboxes -blackbox $module
}
# Units kept apart only for the size table, never for the layout's netlist
if {[info exists ::env(SYNTH_KEEP)]} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP)
}
read_rtl -top $top -unit_per_file {*}$blackboxes {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$top.v
