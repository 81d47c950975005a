# Flat setup and hold of the top with its slices, one mode per session

source [file join [file dirname [info script]] check_flat_load.tcl]

set mode $::env(FLAT_MODE)
set report_dir [file normalize $::env(REPORT_DIR)]
file mkdir $report_dir

check_annotation
read_mode $mode

# no exception that names an instance
write_sdc $report_dir/$mode.effective.sdc
set stream [open $report_dir/$mode.effective.sdc]
set written [string map [list "\\\n" " "] [read $stream]]
close $stream
set exceptions 0
foreach line [split $written "\n"] {
  if {![regexp {^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing|set_clock_groups)\s} $line]} continue
  incr exceptions
  if {[regexp {get_(pins|cells|nets)} $line]} { flat_fail "exception names an instance: $line" }
}
puts "exceptions: $exceptions, each on clocks or ports only"

# constraints complete, apart from input ports that nothing reads
with_output_to_variable text [list check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks]
set gaps {}
foreach line [split $text "\n"] {
  if {[string trim $line] eq "" || [string match "Warning: *" $line]} continue
  set name [string trim $line]
  if {[unread_input $name]} continue
  lappend gaps $name
}
if {[llength $gaps]} {
  puts $text
  flat_fail "check_setup: [llength $gaps] gaps in the constraints, [lrange $gaps 0 4]"
}

# the path of least slack in a report, which lists one path per path group:
# {slack startpoint endpoint}, or empty if no path has a slack
proc worst_path {text} {
  set best ""
  foreach chunk [lrange [split [string map [list "Startpoint:" "\x01Startpoint:"] $text] "\x01"] 1 end] {
    if {![regexp {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $chunk -> slack]} { continue }
    if {![regexp {Startpoint: (\S+)} $chunk -> from] || ![regexp {Endpoint: (\S+)} $chunk -> to]} {
      flat_fail "unparsed path in a report"
    }
    if {$best eq "" || $slack < [lindex $best 0]} { set best [list $slack $from $to] }
  }
  return $best
}

# whole design, each corner
set misses 0
set summary [open $report_dir/$mode.summary.txt w]
foreach corner $corners {
  foreach {check delay} {setup max hold min} {
    set worst [worst_slack -$delay -scene $corner]
    set total [total_negative_slack -$delay -scene $corner]
    report_checks -path_delay $delay -scene $corner -group_path_count 10 -endpoint_path_count 1 \
      -fields {slew capacitance fanout} -digits 3 > $report_dir/$mode.$corner.$check.rpt
    set result pass
    if {$worst < 0} {
      set result FAIL
      incr misses
    }
    set line [format "%-6s %-5s %-6s WNS %8.3f ns  TNS %9.3f ns  %s" $mode $corner $check $worst $total $result]
    puts $line
    puts $summary $line
  }
}

# worst paths across a slice boundary, for the budget sheet. The slice's
# ports go by name: a direction filter on the instances' pins let every pin
# through (run 102, where both directions reported the same input path).
proc slice_pins {patterns} {
  set pins {}
  foreach pattern $patterns {
    foreach pin [get_pins -quiet u_slice*/$pattern] { lappend pins $pin }
  }
  return $pins
}
set slice_inputs {sched_* src_data* out_pop rst_n scan_in* scan_en test_mode}
set slice_outputs {out_data* scan_out*}
set crossings [list \
  "top to slice" [slice_pins $slice_inputs] \
  "slice to top" [slice_pins $slice_outputs] \
  "commands in" [slice_pins {sched_* src_data*}] \
  "pop in" [slice_pins out_pop] \
  "reset in" [slice_pins rst_n] \
  "scan in" [slice_pins {scan_in* scan_en test_mode}] \
  "egress out" [slice_pins out_data*] \
  "scan out" [slice_pins scan_out*]]
foreach corner $corners {
  foreach {check delay} {setup max hold min} {
    foreach {crossing pins} $crossings {
      if {![llength $pins]} { flat_fail "no slice pins for $crossing" }
      with_output_to_variable text [list report_checks -path_delay $delay -scene $corner -through $pins \
        -fields {slew capacitance fanout} -digits 3]
      set file $report_dir/$mode.$corner.$check.[string map {" " _} $crossing].rpt
      set stream [open $file w]
      puts $stream $text
      close $stream
      set path [worst_path $text]
      if {$path eq ""} {
        # A crossing held constant by the mode has no path, and says so.
        if {[string match "*No paths found*" $text]} {
          set line [format "%-6s %-5s %-6s %-13s no timed path" $mode $corner $check $crossing]
          puts $line
          puts $summary $line
          continue
        }
        flat_fail "unparsed report of $check $crossing at $corner"
      }
      lassign $path slack from to
      set line [format "%-6s %-5s %-6s %-13s slack %8.3f ns  %s to %s" $mode $corner $check $crossing $slack $from $to]
      puts $line
      puts $summary $line
    }
  }
}
close $summary

if {$misses} { flat_fail "$mode: $misses of [expr {2 * [llength $corners]}] checks with negative slack" }
puts "FLAT PASS: $mode"
