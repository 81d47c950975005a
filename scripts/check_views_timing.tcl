# Read-back of one level's hand-off netlist in one mode at one corner, in a
# fresh session with the views alone: libraries, netlist, SPEF and the mode's
# SDC, then the worst setup and hold slack and their paths

proc views_fail {message} {
  puts "VIEWS FAIL: $message"
  exit 1
}

set level $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set netlist $::env(VIEW_NETLIST)
set spef $::env(VIEW_SPEF)
set sdc $::env(VIEW_SDC)
set libs $::env(VIEW_LIBS)
set label "$level $mode $corner"

foreach file [concat $libs [list $netlist $spef $sdc]] {
  if {![file readable $file] || [file size $file] == 0} { views_fail "$label: missing or empty $file" }
}

foreach lib $libs {
  if {[catch {read_liberty $lib} message]} { views_fail "$label: $lib: $message" }
}
if {[catch {read_verilog $netlist} message]} { views_fail "$label: $netlist: $message" }
if {[catch {link_design $level} message] || ![llength [get_cells -quiet *]]} {
  views_fail "$label: $level did not link"
}

# Parasitics first, so that the SDC is read as an integrator would read it
if {[catch {read_spef $spef} message]} { views_fail "$label: $spef: $message" }
if {[catch {read_sdc $sdc} message]} { views_fail "$label: $sdc: $message" }
if {![llength [all_clocks]]} { views_fail "$label: $sdc creates no clock" }

source [file join [file dirname [info script]] open_outputs.tcl]

# Every driver that loads something must be in the SPEF.
with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
if {![regexp {Found\s+(\d+)\s+unannotated drivers\.\n(.*)Found\s+(\d+)\s+partially} $text -> count names partial]} {
  views_fail "$label: no annotation count in the report"
}
set missing {}
set open 0
foreach name [split [string trim $names] "\n"] {
  set name [string trim $name]
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_property $port direction] eq "input"
      && ![llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]} continue
  if {[open_output $name]} {
    incr open
    continue
  }
  lappend missing $name
}
puts "parasitics: $count drivers without, $open of them open outputs of spare or revision cells"
if {[llength $missing] || $partial} {
  views_fail "$label: [llength $missing] drivers without parasitics, $partial in part: [lrange $missing 0 4]"
}

# Worst path of each check: slack, start and end
proc worst {delay} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { views_fail "$::label: no $delay path" }
  set path [lindex $paths 0]
  list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

lassign [worst max] setup setup_start setup_end
lassign [worst min] hold hold_start hold_end
puts [format "VIEWS timing level=%s mode=%s corner=%s setup=%.6f hold=%.6f cells=%d" \
  $level $mode $corner $setup $hold [llength [get_cells *]]]
puts "VIEWS path check=setup start=$setup_start end=$setup_end"
puts "VIEWS path check=hold start=$hold_start end=$hold_end"

# Slack at endpoints named by an earlier session, on these parasitics
if {[info exists ::env(VIEW_ENDPOINTS)]} {
  foreach {check end} $::env(VIEW_ENDPOINTS) {
    set pins [get_pins -quiet $end]
    if {![llength $pins]} { set pins [get_ports -quiet $end] }
    if {![llength $pins]} { views_fail "$label: no pin $end" }
    set paths [find_timing_paths -to $pins -path_delay [expr {$check eq "setup" ? "max" : "min"}]]
    if {![llength $paths]} { views_fail "$label: no $check path to $end" }
    puts [format "VIEWS endpoint check=%s slack=%.6f end=%s" $check [get_property [lindex $paths 0] slack] $end]
  }
}

# The top's paths into and out of the slice models
if {$level eq "sanaga_fec"} {
  set slices {u_slice0 u_slice1 u_slice2 u_slice3}
  set into {}
  set out_of {}
  foreach slice $slices {
    if {[get_cells -quiet $slice] eq ""} { views_fail "$label: no $slice" }
    foreach pin [get_pins $slice/*] {
      if {[get_property $pin direction] eq "output"} {
        lappend out_of $pin
      } elseif {[get_property $pin lib_pin_name] ne "clk"} {
        lappend into $pin
      }
    }
  }
  foreach {name option pins} [list into -to $into out_of -through $out_of] {
    set line "VIEWS slices side=$name"
    foreach {check delay} {setup max hold min} {
      set slacks [lmap path [find_timing_paths $option $pins -path_delay $delay -group_path_count 1] {
        get_property $path slack
      }]
      if {![llength $slacks]} { views_fail "$label: no path $name the slices" }
      append line [format " %s=%.6f" $check [tcl::mathfunc::min {*}$slacks]]
    }
    puts $line
  }
}
