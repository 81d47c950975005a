# Flat setup and hold of the top with its slices, one mode and one corner per session

source [file join [file dirname [info script]] check_flat_load.tcl]

# A generated or propagated latency taken with two corners loaded mixes them,
# so each session loads exactly one.
if {[llength $corners] != 1} { flat_fail "one corner per session, given: $corners" }
set corner [lindex $corners 0]
set mode $::env(FLAT_MODE)
set report_dir [file normalize $::env(REPORT_DIR)]
file mkdir $report_dir
set prefix $report_dir/$mode.$corner

check_annotation
read_mode $mode

# no exception that names an instance
write_sdc $prefix.effective.sdc
set stream [open $prefix.effective.sdc]
set written [string map [list "\\\n" " "] [read $stream]]
close $stream
set exceptions 0
foreach line [split $written "\n"] {
  if {![regexp {^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing|set_clock_groups)\s} $line]} continue
  incr exceptions
  if {[regexp {get_(pins|cells|nets)} $line]} { flat_fail "exception names an instance: $line" }
}
puts "exceptions: $exceptions, each on clocks or ports only"

# A pin whose only arrival comes from an asynchronous input, such as the
# first stage of the core's reset synchronizer, has no clocked arrival, so
# check_setup lists it although set_max_delay times it. It counts as
# constrained when a max-delay path to it is reported and met.
proc bounded_by_max_delay {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { return 0 }
  with_output_to_variable text [list report_checks -to $pin -path_delay max -format end]
  expr {[regexp {max_delay/setup group path delay} $text]
        && [regexp {\(MET\)} $text] && ![regexp {VIOLATED} $text]}
}

# constraints complete, apart from input ports that nothing reads
with_output_to_variable text [list check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks]
set gaps {}
set bounded {}
foreach line [split $text "\n"] {
  if {[string trim $line] eq "" || [string match "Warning: *" $line]} continue
  set name [string trim $line]
  if {[unread_input $name]} continue
  if {[bounded_by_max_delay $name]} {
    lappend bounded $name
    continue
  }
  lappend gaps $name
}
if {[llength $bounded]} { puts "bounded by set_max_delay alone: $bounded" }
if {[llength $gaps]} {
  puts $text
  flat_fail "check_setup: [llength $gaps] gaps in the constraints, [lrange $gaps 0 4]"
}

# Every path of a report as {slack startpoint endpoint}. A report with no path
# must say so, and any other text that gives no path fails.
proc report_paths {text} {
  set paths {}
  foreach chunk [lrange [split [string map [list "Startpoint:" "\x01Startpoint:"] $text] "\x01"] 1 end] {
    if {![regexp {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $chunk -> slack]
        || ![regexp {Startpoint: (\S+)} $chunk -> from] || ![regexp {Endpoint: (\S+)} $chunk -> to]} {
      flat_fail "unparsed path in a report"
    }
    lappend paths [list $slack $from $to]
  }
  if {![llength $paths] && ![string match "*No paths found*" $text]} { flat_fail "report without paths or a reason" }
  return $paths
}

proc report_to_file {file arguments} {
  with_output_to_variable text [list report_checks {*}$arguments -fields {slew capacitance fanout} -digits 3]
  set stream [open $file w]
  puts $stream $text
  close $stream
  return $text
}

# setup (with recovery) and hold (with removal) of the whole design
set summary [open $prefix.summary.txt w]
set misses 0
foreach {check delay} {setup max hold min} {
  set worst [worst_slack -$delay -scene $corner]
  set total [total_negative_slack -$delay -scene $corner]
  if {![string is double -strict $worst] || abs($worst) > 1e6} { flat_fail "no $check slack at $corner" }
  report_to_file $prefix.$check.rpt [list -path_delay $delay -scene $corner -group_path_count 10 -endpoint_path_count 1]
  set result pass
  if {$worst < 0} {
    set result FAIL
    incr misses
  }
  set line [format "%-6s %-5s %-6s WNS %8.3f ns  TNS %9.3f ns  %s" $mode $corner $check $worst $total $result]
  puts $line
  puts $summary $line
}

# The slice's ports go by name: a direction filter on the instances' pins let
# every pin through (run 102, where both directions reported the same input path).
proc slice_pins {patterns} {
  set pins {}
  foreach pattern $patterns {
    foreach pin [get_pins -quiet u_slice*/$pattern] { lappend pins $pin }
  }
  return $pins
}
set boundary [slice_pins {sched_* src_data* out_pop rst_n scan_in* scan_en test_mode out_data* scan_out*}]

# worst path across a slice boundary by direction and port group, for the budget sheet
set crossings [list \
  "top to slice" [slice_pins {sched_* src_data* out_pop rst_n scan_in* scan_en test_mode}] \
  "slice to top" [slice_pins {out_data* scan_out*}] \
  "commands in" [slice_pins {sched_* src_data*}] \
  "pop in" [slice_pins out_pop] \
  "reset in" [slice_pins rst_n] \
  "scan in" [slice_pins {scan_in* scan_en test_mode}] \
  "egress out" [slice_pins out_data*] \
  "scan out" [slice_pins scan_out*]]
foreach {check delay} {setup max hold min} {
  foreach {crossing pins} $crossings {
    if {![llength $pins]} { flat_fail "no slice pins for $crossing" }
    set file $prefix.$check.[string map {" " _} $crossing].rpt
    set paths [report_paths [report_to_file $file [list -path_delay $delay -scene $corner -through $pins]]]
    if {![llength $paths]} {
      # A crossing held constant by the mode has no path.
      set line [format "%-6s %-5s %-6s %-13s no timed path" $mode $corner $check $crossing]
    } else {
      lassign [lindex [lsort -real -index 0 $paths] 0] slack from to
      set line [format "%-6s %-5s %-6s %-13s slack %8.3f ns  %s to %s" $mode $corner $check $crossing $slack $from $to]
    }
    puts $line
    puts $summary $line
  }
}
close $summary

# Five worst setup and hold paths across a slice boundary and from or to a
# port, each with a distinct endpoint, for the hand-off reports
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set stream [open $prefix.paths.txt w]
puts $stream "# $mode mode, $corner corner: five worst paths by slack, one per endpoint"
foreach {check delay} {setup max hold min} {
  foreach {place selections} [list \
      "slice boundary" [list [list -through $boundary]] \
      "ports" [list [list -from $inputs] [list -to $outputs]]] {
    set paths {}
    foreach selection $selections {
      set text [report_to_file $prefix.$check.worst.rpt \
        [list -path_delay $delay -scene $corner -group_path_count 5 -endpoint_path_count 1 {*}$selection]]
      lappend paths {*}[report_paths $text]
    }
    set seen {}
    set rows 0
    puts $stream "\n$check, $place"
    puts $stream [format "  %9s  %-50s %s" "slack ns" startpoint endpoint]
    foreach path [lsort -real -index 0 $paths] {
      lassign $path slack from to
      if {[dict exists $seen $to]} continue
      dict set seen $to 1
      puts $stream [format "  %9.3f  %-50s %s" $slack $from $to]
      if {[incr rows] == 5} break
    }
    if {!$rows} { flat_fail "no $check path at the $place" }
  }
}
close $stream
file delete $prefix.setup.worst.rpt $prefix.hold.worst.rpt

if {$misses} { flat_fail "$mode $corner: $misses of 2 checks with negative slack" }
puts "FLAT PASS: $mode $corner"
