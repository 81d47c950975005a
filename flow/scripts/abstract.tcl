# Abstract of the placed slice for the top's floorplan check

# Run by the router on the slice's placed database. The LEF blocks every
# signal layer over the die. It writes no timing view: the top and sign-off
# take the slice's Liberty only from the routed slice, each corner in a session
# of its own (slice_views.tcl), since with several corners loaded the fast
# view would get the slow corner's delays and hide hold misses at the top.
set results $::env(RESULTS_DIR)

read_db $results/3_6_place_repair_timing.odb
write_abstract_lef -bloat_occupied_layers $results/fec_slice.lef
