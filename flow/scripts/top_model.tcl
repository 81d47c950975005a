# Timing view of the routed top in one mode at one corner, with the slices by
# their views of the same corner

source [file join [file dirname [info script]] view_steps.tcl]

# One corner a session: with several corners loaded, each view would get the
# slow corner's clock-to-output and hide hold misses at the chip.
set results $::env(RESULTS_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(VIEWS_DIR)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $results/6_final.odb
read_spef $views/sanaga_fec_$corner.spef

# The mode's hand-off constraints
set copy $results/sanaga_fec_model_${mode}_$corner.sdc
copy_without_drivers $views/sanaga_fec.$mode.sdc $copy
read_sdc $copy

# Shift mode holds scan_en at 1. The view leaves it free, so that the chip
# can time scan_en itself at the shift clocks.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# The model holds the tree's own latency, not the source's.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name sanaga_fec_${mode}_$corner $views/sanaga_fec_${mode}_$corner.lib
