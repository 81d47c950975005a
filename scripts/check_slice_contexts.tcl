# Slice port budgets in each of the four placed contexts, flat, one corner per session

set check_name CONTEXTS
source [file join [file dirname [info script]] check_flat_load.tcl]

if {[llength $corners] != 1} { flat_fail "one corner per session, given: $corners" }
set corner [lindex $corners 0]
set report_dir [file normalize $::env(REPORT_DIR)]
file mkdir $report_dir

check_annotation
read_mode func

set results [open $report_dir/$corner.txt w]
proc result {line} {
  puts $line
  puts $::results $line
}

# The budgets are on core_clk, and the judge takes its period from here to
# compare it with the slice's constraints.
set clock [lindex [get_clocks -quiet core_clk] 0]
if {$clock eq ""} { flat_fail "no core_clk in the functional mode" }
result [format "PERIOD %s core_clk %.6f" $corner [get_property $clock period]]

# ports with a budget of the west and east edges
set budget_ports {sched_* src_data* rst_n out_pop out_data*}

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

# Times at a leaf pin for each launching clock edge, as {clock edge} ->
# {early arrival, late arrival, hold required, setup required}; "-" where the
# timer has none. Rise and fall are merged to the worse of the two.
proc pin_times {pin} {
  set times {}
  foreach {report slot} {report_arrival arrival report_required required} {
    with_output_to_variable text [list $report -digits 6 $pin]
    foreach line [split [string trim $text] "\n"] {
      set line [string trim $line]
      if {$line eq ""} continue
      if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock_name edge rise_early rise_late fall_early fall_late]} {
        flat_fail "unparsed $report line at [get_full_name $pin]: $line"
      }
      set key [list $clock_name $edge]
      if {![dict exists $times $key]} { dict set times $key {- - - -} }
      lassign [dict get $times $key] arrival_early arrival_late required_early required_late
      if {$slot eq "arrival"} {
        set arrival_early [worse min $arrival_early $rise_early $fall_early]
        set arrival_late [worse max $arrival_late $rise_late $fall_late]
      } else {
        set required_early [worse max $required_early $rise_early $fall_early]
        set required_late [worse min $required_late $rise_late $fall_late]
      }
      dict set times $key [list $arrival_early $arrival_late $required_early $required_late]
    }
  }
  return $times
}

proc worse {side args} {
  set values {}
  foreach value $args {
    if {$value in {- --- INF -INF}} continue
    if {![string is double -strict $value]} { flat_fail "not a time: $value" }
    lappend values $value
  }
  if {![llength $values]} { return - }
  tcl::mathfunc::$side {*}$values
}

# Merge the times of several loads of one input net.
proc merge_times {all times} {
  dict for {key values} $times {
    if {![dict exists $all $key]} {
      dict set all $key $values
      continue
    }
    lassign [dict get $all $key] arrival_early arrival_late required_early required_late
    lassign $values next_arrival_early next_arrival_late next_required_early next_required_late
    dict set all $key [list [worse min $arrival_early $next_arrival_early] [worse max $arrival_late $next_arrival_late] \
      [worse max $required_early $next_required_early] [worse min $required_late $next_required_late]]
  }
  return $all
}

foreach slice $slices {
  # clock arrival at the slice's port registers, the reference of every side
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
  result [format "LATENCY %s %s %d %.6f %.6f %.6f" $corner $slice [llength $values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted 0] [lindex $sorted end]]

  # A slice pin has no timing point in the flat design. Each is timed at the
  # leaf pins of the slice's net behind it, the loads of an input or the
  # driver of an output, so the whole boundary net counts on the top's side.
  foreach pattern $budget_ports {
    set pins [get_pins -quiet $slice/$pattern]
    if {![llength $pins]} { flat_fail "no pins $pattern on $slice" }
    foreach pin $pins {
      set name [get_full_name $pin]
      set direction [get_property $pin direction]
      set net [get_nets -quiet $name]
      set leaves [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net]}]
      set drivers {}
      set loads {}
      foreach leaf $leaves {
        if {![string match $slice/* [get_full_name $leaf]]} { flat_fail "$name: [get_full_name $leaf] is outside $slice" }
        switch [get_property $leaf direction] {
          output { lappend drivers $leaf }
          input { lappend loads $leaf }
          default { flat_fail "[get_full_name $leaf]: a bidirectional pin on a slice port net" }
        }
      }
      if {$direction eq "input"} {
        if {[llength $drivers]} { flat_fail "$name: an input whose net is driven inside the slice" }
        if {![llength $loads]} {
          result "UNREAD $corner $slice $name"
          continue
        }
        set ends $loads
      } elseif {$direction eq "output"} {
        if {[llength $drivers] != 1 || [llength $loads]} {
          flat_fail "$name: an output net with [llength $drivers] drivers and [llength $loads] loads in the slice"
        }
        set ends $drivers
      } else {
        flat_fail "$name: direction $direction"
      }

      set times {}
      foreach end $ends {
        set times [merge_times $times [pin_times $end]]
      }
      set value [sta::pin_sim_logic_value [lindex $ends 0]]
      if {![dict size $times]} {
        result "PIN $corner $slice $name $direction $value none - - - - -"
      }
      dict for {key values} $times {
        result "PIN $corner $slice $name $direction $value [join $key] [join $values]"
      }
    }
  }
}
close $results

puts "CONTEXTS MEASURED: $corner"
