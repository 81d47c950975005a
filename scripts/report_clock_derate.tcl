# Cost of the 5% derate on the top's clock balance buffers for the paths across
# each slice boundary, flat (DERATE_VIEW=flat) or with the slices as their
# timing models (DERATE_VIEW=models), functional mode, one corner a session

set check_name DERATE
set view $::env(DERATE_VIEW)
set report_dir [file normalize $::env(REPORT_DIR)]
file mkdir $report_dir

if {$view eq "flat"} {
  source [file join [file dirname [info script]] check_flat_load.tcl]
  if {[llength $corners] != 1} { flat_fail "one corner per session, given: $corners" }
  set corner [lindex $corners 0]
  check_annotation
  read_mode func
} else {
  proc flat_fail {message} {
    puts "DERATE FAIL: $message"
    exit 1
  }
  set signoff_dir [file normalize $::env(SIGNOFF_DIR)]
  set corner $::env(FLAT_CORNERS)
  set slices {u_slice0 u_slice1 u_slice2 u_slice3}
  set spef [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
  foreach lib [list {*}$::env(LIBS_[string toupper $corner]) $::env(SLICE_VIEWS)/fec_slice_$corner.lib] {
    if {![file readable $lib]} { flat_fail "missing $lib" }
    read_liberty $lib
  }
  read_verilog $signoff_dir/sanaga_fec/layout/final.v
  if {![link_design sanaga_fec]} { flat_fail "sanaga_fec did not link" }
  read_spef $signoff_dir/sanaga_fec/parasitics/$spef.spef
  set ::clock_tree_built 1
  set sdc_dir constraints
  if {[info exists ::env(FLAT_SDC_DIR)]} {
    set sdc_dir $::env(FLAT_SDC_DIR)
  }
  source $sdc_dir/sanaga_fec.func.sdc
  set_propagated_clock [all_clocks]
  read_spef $signoff_dir/sanaga_fec/parasitics/$spef.spef
}

set balance [get_cells -quiet clkdelay_*]
set balance_nets [lmap cell $balance { get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"] }]
puts "balance buffers: [llength $balance] ([lmap cell $balance { get_full_name $cell }])"

# worst path through each slice's data pins: slack, and the credit for the
# clock path that launch and capture share
proc worst {slice delay} {
  set pins {}
  foreach pattern {sched_* src_data* out_pop rst_n scan_in* out_data* scan_out*} {
    lappend pins {*}[get_pins -quiet $slice/$pattern]
  }
  with_output_to_variable text [list report_checks -path_delay $delay -through $pins -digits 3]
  set least ""
  foreach chunk [lrange [split [string map [list "Startpoint:" "\x01Startpoint:"] $text] "\x01"] 1 end] {
    if {![regexp {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $chunk -> slack]
        || ![regexp {Startpoint: (\S+)} $chunk -> from] || ![regexp {Endpoint: (\S+)} $chunk -> to]} {
      flat_fail "unparsed path through $slice"
    }
    set credit 0.0
    regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $chunk -> credit
    if {$least eq "" || $slack < [lindex $least 0]} { set least [list $slack [expr {abs($credit)}] $from $to] }
  }
  if {$least eq ""} { flat_fail "no path through $slice" }
  return $least
}

proc measure {} {
  set result {}
  foreach slice $::slices {
    foreach {check delay} {setup max hold min} {
      dict set result $slice $check [worst $slice $delay]
    }
  }
  return $result
}

set base [measure]

# the same with no derate on the balance buffers and their output nets
foreach cell $balance {
  set_timing_derate -cell_delay -early 1.0 $cell
  set_timing_derate -cell_delay -late 1.0 $cell
}
foreach net $balance_nets {
  set_timing_derate -net_delay -early 1.0 $net
  set_timing_derate -net_delay -late 1.0 $net
}
set without_balance [measure]

# and with no derate on any clock path, for the whole cost that the shared
# part's credit leaves
set_timing_derate -clock -cell_delay -early 1.0
set_timing_derate -clock -cell_delay -late 1.0
set_timing_derate -clock -net_delay -early 1.0
set_timing_derate -clock -net_delay -late 1.0
set without_clock [measure]

set stream [open $report_dir/$view.$corner.txt w]
set header [format "%-8s %-5s %9s %9s %9s %9s %9s  %s" context check slack credit "balance" "clock" "no clock" "worst path"]
puts $header
puts $stream $header
foreach slice $slices {
  foreach check {setup hold} {
    lassign [dict get $base $slice $check] slack credit from to
    set free [lindex [dict get $without_balance $slice $check] 0]
    set ideal [lindex [dict get $without_clock $slice $check] 0]
    set line [format "%-8s %-5s %9.3f %9.3f %9.3f %9.3f %9.3f  %s to %s" $slice $check $slack $credit \
      [expr {$free - $slack}] [expr {$ideal - $slack}] $ideal $from $to]
    puts $line
    puts $stream $line
  }
}
close $stream
puts "DERATE DONE: $view $corner"
