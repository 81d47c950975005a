# Clock insertion delay of the flat design at one corner (FLAT_CORNERS): judged
# at the slow corner, and run at the fast one for the hand-over figures

set check_name LATENCY
source [file join [file dirname [info script]] check_flat_load.tcl]

set report_dir [file normalize $::env(REPORT_DIR)]
file mkdir $report_dir
set limit_total 5.1
set limit_top 2.0
set limit_slice 2.5

check_annotation
read_mode func

# The latency of a sink is taken midway between its early and late arrival,
# which leaves out the 5% derate as sign-off's own latency figure does.
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    flat_fail "no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc stats {values} {
  set sorted [lsort -real $values]
  list [llength $values] [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

# sinks: flops and SRAM clock pins
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  set pin [get_pins -of_objects $cell -filter "name == A_CLK"]
  if {$pin eq ""} { flat_fail "[get_full_name $cell] has no A_CLK pin" }
  dict set sinks [get_full_name $pin] $pin
}
set macros [llength [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]]
if {$macros != 20} { flat_fail "$macros SRAMs in the flat design, 20 expected" }

set clock_of {}
foreach clock {core_clk apb_clk} {
  foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock]] {
    dict set clock_of [get_full_name $pin] $clock
  }
}

set results [open $report_dir/latency.txt w]
set misses 0
proc result {line} {
  puts $line
  puts $::results $line
}

# top part, to the first gate behind each slice's clock pin
set entry {}
foreach slice $slices {
  set loads [get_pins -of_objects [get_nets $slice/clk] -filter "direction == input && is_hierarchical == 0"]
  if {![llength $loads]} { flat_fail "nothing behind $slice/clk" }
  set values [lmap pin $loads { latency $pin }]
  dict set entry $slice [tcl::mathfunc::max {*}$values]
  set verdict pass
  if {[dict get $entry $slice] > $limit_top} {
    set verdict FAIL
    incr misses
  }
  result [format "top part   %-9s %6.3f ns  (limit %.1f)  %s" $slice [dict get $entry $slice] $limit_top $verdict]
}

# every sink, and the slice part of the slices' sinks
set core {}
set apb {}
set slice_part {}
set worst_pin ""
set worst 0.0
dict for {name pin} $sinks {
  set value [latency $pin]
  if {[string match u_slice?/* $name]} {
    set slice [lindex [split $name /] 0]
    dict lappend slice_part $slice [expr {$value - [dict get $entry $slice]}]
  }
  if {[dict exists $clock_of $name] && [dict get $clock_of $name] eq "apb_clk"} {
    lappend apb $value
  } else {
    lappend core $value
  }
  if {$value > $worst} {
    set worst $value
    set worst_pin $name
  }
  if {$value > $limit_total} {
    incr misses
    result [format "FAIL %s %.3f ns" $name $value]
  }
}

foreach slice $slices {
  lassign [stats [dict get $slice_part $slice]] count least mean most
  set verdict pass
  if {$most > $limit_slice} {
    set verdict FAIL
    incr misses
  }
  result [format "slice part %-9s %6.3f ns  worst, mean %.3f, %d sinks  (limit %.1f)  %s" $slice $most $mean $count $limit_slice $verdict]
}

foreach {clock values} [list core_clk $core apb_clk $apb] {
  if {![llength $values]} { flat_fail "no sinks on $clock" }
  lassign [stats $values] count least mean most
  result [format "%-8s %5d sinks  least %.3f  mean %.3f  worst %.3f ns  (limit %.1f)" $clock $count $least $mean $most $limit_total]
}
result [format "worst sink %s at %.3f ns" $worst_pin $worst]

# spread at the port registers
set groups [list \
  ingress [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tready}] \
  egress [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*] m_axis_tready}] \
  apb [get_ports {s_apb_* }]]
foreach {group ports} $groups {
  set registers {}
  set inputs [lsearch -all -inline -not [lmap port $ports { expr {[get_property $port direction] eq "input" ? $port : ""} }] ""]
  set outputs [lsearch -all -inline -not [lmap port $ports { expr {[get_property $port direction] eq "output" ? $port : ""} }] ""]
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only] {
      if {[get_property $pin is_port]} continue
      dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only] {
      if {[get_property $pin is_port]} continue
      dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set values {}
  foreach register [dict keys $registers] {
    foreach pin [get_pins -quiet -of_objects [get_cells $register] -filter "is_clock == 1"] {
      if {[dict exists $sinks [get_full_name $pin]]} { lappend values [latency $pin] }
    }
  }
  if {![llength $values]} { flat_fail "no port registers found for $group" }
  lassign [stats $values] count least mean most
  result [format "port registers %-8s %5d  mean %.3f  least %.3f  worst %.3f  spread %.3f ns" $group $count $mean $least $most [expr {$most - $least}]]
}
close $results

if {$misses} { flat_fail "$misses clock insertion delays over their limits" }
puts "LATENCY PASS: [dict size $sinks] sinks within $limit_total ns"
