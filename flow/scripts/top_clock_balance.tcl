# Balance of the top's clock groups after the tree (see top_clock_roots.tcl)
#
# Each group's tree is built on its own, so the groups' mean arrivals differ.
# A slice's registers see the arrival at its clock pin plus the slice's own
# mean insertion delay, which its slow-corner view step writes next to the
# views. Buffers go in ahead of the root of each early group, one at a time,
# until every group's mean lies within half a buffer's delay of the latest.
# Needs the constraints read, propagated clocks and placement parasitics.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The flow sources this file inside a procedure, so what the procedures
# below share lives in the global namespace.
set handle [open $::env(SLICE_VIEWS)/fec_slice_clock.txt]
set ::clock_slice_latency [lindex [read $handle] 0]
close $handle
utl::info FLW 950 [format "Slice insertion delay %.3f ns (from its view step)." $::clock_slice_latency]

set ::clock_step_master [$db findMaster sg13g2_buf_8]
if {$::clock_step_master eq "NULL"} { utl::error FLW 951 "No sg13g2_buf_8 in the libraries." }

# clock sinks behind a net, through buffers, inverters and clock gates
proc clock_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master]} {
        set pin [expr {[string match *lgcp* $master] ? "GCLK" : ([string match *inv* $master] ? "Y" : "X")}]
        if {[$iterm getMTerm] ne [[$inst getMaster] findMTerm [expr {[string match *lgcp* $master] ? "CLK" : "A"}]]} {
          continue
        }
        set out [[$inst findITerm $pin] getNet]
        if {$out ne "NULL"} { lappend pending $out }
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# late arrival: with both corners loaded, the early arrival is the fast
# corner's, and the slice's own figure is the slow corner's late one
proc mean_arrival {sinks} {
  set values {}
  foreach name $sinks {
    lappend values [get_property [get_pins $name] arrival_max_rise]
  }
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc group_means {} {
  set block [ord::get_db_block]
  set means {}
  foreach group {west east slices} {
    set sinks [clock_sinks [$block findNet clk_$group]]
    if {![llength $sinks]} { utl::error FLW 952 "No clock sinks behind clk_$group." }
    set mean [mean_arrival $sinks]
    if {$group eq "slices"} {
      set mean [expr {$mean + $::clock_slice_latency}]
    }
    dict set means $group $mean
  }
  return $means
}

# one buffer driving iterm from its net, named after label
proc buffer_ahead {iterm label index x y} {
  set block [ord::get_db_block]
  set upstream [$iterm getNet]
  set net [odb::dbNet_create $block clk_${label}_delay$index]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $::clock_step_master clkdelay_${label}_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm X] connect $net
  $iterm disconnect
  $iterm connect $net
}

# one buffer ahead of a group's root
proc delay_group {group index} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set root [$block findInst clkroot_$group]
  lassign [$root getLocation] x y
  buffer_ahead [$root findITerm A] $group $index $x [expr {$y + round(4.0 * $dbu * ($index + 1))}]
}

# slices within their group
# The tree reaches the four slice clock pins at different times, and a slice
# whose clock comes early leaves the top less hold on that slice's out_data
# (run 239: u_slice1 0.186 ns before the latest, and the top's side of its
# out_data hold 6 ps under its minimum). Buffers go in front of the earliest
# slice's clock pin, one at a time, until every slice lies within half a
# buffer's delay of the latest. The groups are balanced after that.
proc slice_arrivals {} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fec_slice"} { continue }
    dict set arrivals [$inst getName] [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
  }
  return $arrivals
}

proc delay_slice {name index} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  set iterm [$inst findITerm clk]
  set pin [$iterm getBBox]
  set box [$inst getBBox]
  set offset [expr {round((6.0 + 4.0 * $index) * $dbu)}]
  set x [$pin xMin]
  set y [$pin yMin]
  if {$y <= [$box yMin]} {
    set y [expr {$y - $offset}]
  } elseif {$y >= [$box yMax]} {
    set y [expr {$y + $offset}]
  } elseif {$x <= [$box xMin]} {
    set x [expr {$x - $offset}]
  } else {
    set x [expr {$x + $offset}]
  }
  buffer_ahead $iterm $name $index $x $y
}

estimate_parasitics -placement
set slice_inserted {}
set slice_step 0.0
for {set round 0} {$round < 8} {incr round} {
  set arrivals [slice_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set earliest_name ""
  set gap 0.0
  dict for {name arrival} $arrivals {
    if {$latest - $arrival > $gap} {
      set gap [expr {$latest - $arrival}]
      set earliest_name $name
    }
  }
  utl::info FLW 958 [format "Slice clock pins, round %d: %s, %.3f ns before the latest." $round $earliest_name $gap]
  set half [expr {$slice_step > 0.0 ? $slice_step / 2.0 : 0.05}]
  if {$earliest_name eq "" || $gap <= $half} { break }
  set before [dict get $arrivals $earliest_name]
  dict incr slice_inserted $earliest_name
  delay_slice $earliest_name [dict get $slice_inserted $earliest_name]
  estimate_parasitics -placement
  set slice_step [expr {max($slice_step, [dict get [slice_arrivals] $earliest_name] - $before)}]
}
utl::info FLW 959 "Delay buffers ahead of the slice clock pins: [expr {[llength $slice_inserted] ? $slice_inserted : {none}}]."

set inserted {west 0 east 0 slices 0}
set step 0.0
set means [group_means]
for {set round 0} {$round < 40} {incr round} {
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  utl::info FLW 953 [format "Clock groups, round %d: west %.3f, east %.3f, slices %.3f ns (slices with their own %.3f)." \
    $round [dict get $means west] [dict get $means east] [dict get $means slices] $::clock_slice_latency]
  set worst_group ""
  set worst_gap 0.0
  dict for {group mean} $means {
    if {$latest - $mean > $worst_gap} {
      set worst_gap [expr {$latest - $mean}]
      set worst_group $group
    }
  }
  # half a buffer's delay as measured on the last insertion
  set half [expr {$step > 0.0 ? $step / 2.0 : 0.05}]
  if {$worst_gap <= $half} { break }

  # A buffer that would leave the groups further apart than now is not put
  # in. Without this the step chased the groups in turn for 40 rounds
  # (run 211), since their gaps were no multiple of one buffer's delay.
  if {$step > 0.0} {
    set spread [expr {$latest - [tcl::mathfunc::min {*}[dict values $means]]}]
    set after [dict replace $means $worst_group [expr {[dict get $means $worst_group] + $step}]]
    if {[tcl::mathfunc::max {*}[dict values $after]] - [tcl::mathfunc::min {*}[dict values $after]] >= $spread} {
      break
    }
  }
  set before [dict get $means $worst_group]
  dict incr inserted $worst_group
  delay_group $worst_group [dict get $inserted $worst_group]
  estimate_parasitics -placement
  set means [group_means]
  set step [expr {max($step, [dict get $means $worst_group] - $before)}]
}
utl::info FLW 954 "Delay buffers ahead of the roots: west [dict get $inserted west], east [dict get $inserted east], slices [dict get $inserted slices]."
