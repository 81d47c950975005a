# Slice port budgets in each of the four placed contexts, flat, one corner per session

set check_name CONTEXTS
source [file join [file dirname [info script]] check_flat_load.tcl]

if {[llength $corners] != 1} { flat_fail "one corner per session, given: $corners" }
set corner [lindex $corners 0]
set report_dir [file normalize $::env(REPORT_DIR)]
file mkdir $report_dir

check_annotation
read_mode func

# port groups as the budget sheet gives them
set groups {
  west_in   {sched_* src_data* rst_n}
  egress    {out_data*}
  pop       {out_pop}
  scan_in   {scan_in* scan_en test_mode}
  scan_out  {scan_out*}
}
# registers behind the data ports; the reset, scan_en and test_mode reach
# every flop of the slice and are left out
set register_ports {sched_* src_data* out_pop scan_in* out_data* scan_out*}

proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    flat_fail "no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

set results [open $report_dir/$corner.txt w]
proc result {line} {
  puts $line
  puts $::results $line
}

set misses 0
foreach slice $slices {
  foreach {group patterns} $groups {
    set pins {}
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet $slice/$pattern]
    }
    if {![llength $pins]} { flat_fail "no pins of $group on $slice" }
    foreach {check delay} {setup max hold min} {
      set least ""
      foreach end [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -sort_by_slack] {
        set slack [get_property $end slack]
        if {$least eq "" || $slack < [lindex $least 0]} {
          set least [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
      }
      if {$least eq ""} { flat_fail "no $check path through $group of $slice" }
      lassign $least slack from to
      if {$slack < 0} { incr misses }
      result [format "CONTEXT %s %s %s %s %.3f %s %s" $corner $slice $group $check $slack $from $to]
    }
  }

  # clock arrival at the slice's port registers
  set clock_pins {}
  foreach pattern $register_ports {
    foreach pin [get_pins -quiet $slice/$pattern] {
      if {[get_property $pin direction] eq "input"} {
        foreach end [get_fanout -from $pin -endpoints_only] {
          if {[get_property $end is_port]} continue
          foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_clock == 1"] {
            dict set clock_pins [get_full_name $clock_pin] $clock_pin
          }
        }
      } else {
        foreach start [get_fanin -to $pin -startpoints_only] {
          if {[get_property $start is_port]} continue
          dict set clock_pins [get_full_name $start] $start
        }
      }
    }
  }
  set values [lmap pin [dict values $clock_pins] { latency $pin }]
  if {![llength $values]} { flat_fail "no port registers found in $slice" }
  set sorted [lsort -real $values]
  result [format "LATENCY %s %s %d %.3f %.3f %.3f" $corner $slice [llength $values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted 0] [lindex $sorted end]]
}
close $results

if {$misses} { flat_fail "$misses port groups with negative slack in some context at $corner" }
puts "CONTEXTS PASS: $corner"
