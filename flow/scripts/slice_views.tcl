# Parasitics and timing view of the routed slice at one corner, and its LEF

source [file join [file dirname [info script]] view_steps.tcl]

# One corner a session: with several corners loaded, each view would get the
# slow corner's clock-to-output and hide hold misses at the top.
set results $::env(RESULTS_DIR)
set corner $::env(VIEW_CORNER)
set final $::env(FINAL_DIR)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $results/6_final.odb

# The corner's own extraction
set spef $final/fec_slice_$corner.spef
write_corner_spef $corner $spef

read_view_sdc $::env(LEVEL_SDC) $results/fec_slice_views_$corner.sdc
read_spef $spef

# The model holds the tree's own latency, not the source's.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name fec_slice_$corner $final/fec_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $final/fec_slice.lef

  # The netlist keeps the antenna diodes, so that it names every net and pin
  # of the SPEF.
  write_verilog -remove_cells $::env(FILL_CELLS) $final/fec_slice.v

  # The slice's own insertion delay, the mean late arrival at its registers
  # from the clock pin, for the top's clock balance
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {![llength $arrivals]} { utl::error FLW 940 "No register clock pins in the slice." }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set handle [open $final/fec_slice_clock.txt w]
  puts $handle [format "%.4f %d" $mean [llength $arrivals]]
  close $handle
  utl::info FLW 941 [format "Mean clock arrival inside the slice %.3f ns over %d sinks." $mean [llength $arrivals]]
}
