# Port delays of a mode's SDC, printed one line per command for the pin plan

# Run by tclsh: tclsh sdc_budgets.tcl MODE.sdc. The SDC commands are stood in
# for by procs that print what they are given, so the file is read exactly as
# the timer reads it, variables and arithmetic included. Any command that the
# SDC uses and this script does not know stops the run.

rename source tcl_source
proc source {path} {
  # sign-off's helper procedures are stood in for below
  if {[file tail $path] eq "sdc.tcl" && [string match /opt/signoff/* $path]} {
    return
  }
  uplevel #0 [list tcl_source $path]
}

proc ports_token {direction patterns} {
  set tokens {}
  foreach pattern $patterns {
    lappend tokens "port:$direction:$pattern"
  }
  return $tokens
}

proc get_ports {args} {
  set direction any
  if {[lindex $args 0] eq "-filter"} {
    regexp {direction == (\w+)} [lindex $args 1] -> direction
    set args [lrange $args 2 end]
  }
  return [ports_token $direction [join $args]]
}

proc get_clocks {name} {
  return $name
}

proc at_mean_arrival {clock} {
  return [list -clock $clock]
}

proc flatten_ports {objects} {
  if {[llength $objects] == 1} {
    set only [lindex $objects 0]
    if {[string match port:* $only]} {
      return [list $only]
    }
    if {$only eq $objects} {
      error "not a port: $objects"
    }
    return [flatten_ports $only]
  }
  set ports {}
  foreach object $objects {
    lappend ports {*}[flatten_ports $object]
  }
  return $ports
}

proc port_delay {kind args} {
  set clock ""
  set bound ""
  set value ""
  set objects ""
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -clock { incr index; set clock [lindex $args $index] }
      -max { set bound max }
      -min { set bound min }
      -add_delay { }
      default {
        if {$value eq ""} {
          set value $word
        } else {
          set objects $word
        }
      }
    }
  }
  foreach port [flatten_ports $objects] {
    puts "delay $kind $bound $clock $value $port"
  }
}

proc set_input_delay {args} {
  port_delay input {*}$args
}

proc set_output_delay {args} {
  port_delay output {*}$args
}

proc create_clock {args} {
  set name [lindex $args [expr {[lsearch $args -name] + 1}]]
  set period [lindex $args [expr {[lsearch $args -period] + 1}]]
  foreach port [flatten_ports [lindex $args end]] {
    puts "clock $name $period $port"
  }
}

proc set_max_delay {args} {
  set from [lsearch $args -from]
  if {$from < 0} {
    return
  }
  set value [lindex $args 0]
  foreach object [lindex $args [expr {$from + 1}]] {
    if {[string match port:* $object]} {
      puts "bound [lindex $args 0] $object"
    }
  }
}

proc set_case_analysis {value objects} {
  foreach port [flatten_ports $objects] {
    puts "case $value $port"
  }
}

proc set_clock_uncertainty {args} {
  set check setup_hold
  if {[lindex $args 0] in {-setup -hold}} {
    set check [string range [lindex $args 0] 1 end]
    set args [lrange $args 1 end]
  }
  lassign $args value objects
  foreach clock $objects {
    foreach part [split $check _] {
      puts "uncertainty $part $clock $value"
    }
  }
}

# Commands that set no port budget
foreach command {set_false_path set_timing_derate set_driving_cell set_load set_max_capacitance} {
  proc $command {args} {}
}
proc all_inputs {} {
  return {}
}
proc all_outputs {} {
  return {}
}
proc current_design {} {
  return design
}

proc unknown {args} {
  error "unknown command: [lindex $args 0]"
}

source [lindex $argv 0]
