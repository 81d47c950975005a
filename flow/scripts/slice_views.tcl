# Timing view of the routed slice at one corner, and its LEF

# One corner a session: with several corners loaded, each view would get the
# slow corner's clock-to-output and hide hold misses at the top.
set results $::env(RESULTS_DIR)
set corner $::env(VIEW_CORNER)
set final $::env(FINAL_DIR)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $results/6_final.odb

# The timing model counts the clock port's driving cell into every arc, so the
# views read a copy of the constraints without set_driving_cell.
set handle [open $::env(LEVEL_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $handle] "\n"] {^\s*set_driving_cell}]
close $handle
set views_sdc $results/fec_slice_views_$corner.sdc
set handle [open $views_sdc w]
puts $handle [join $lines "\n"]
close $handle

set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef

# The model holds the tree's own latency, not the source's.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name fec_slice_$corner $final/fec_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $final/fec_slice.lef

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
