# Read-back of one level's hand-off netlist at one corner in one mode:
# libraries, netlist, SPEF and SDC, then the worst setup and hold slack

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
set label "$level $corner $mode"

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

set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} { views_fail "$label: $sdc: $message" }
set_propagated_clock [all_clocks]
if {[catch {read_spef $spef} message]} { views_fail "$label: $spef: $message" }

# Every driver that loads something must be in the SPEF.
with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
if {![regexp {Found\s+(\d+)\s+unannotated drivers\.\n(.*)Found\s+(\d+)\s+partially} $text -> count names partial]} {
  views_fail "$label: no annotation count in the report"
}
set missing {}
foreach name [split [string trim $names] "\n"] {
  set name [string trim $name]
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_property $port direction] eq "input"
      && ![llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]} continue
  lappend missing $name
}
if {[llength $missing] || $partial} {
  views_fail "$label: [llength $missing] drivers without parasitics, $partial in part: [lrange $missing 0 4]"
}

set setup [worst_slack -max]
set hold [worst_slack -min]
if {$setup eq "" || $hold eq ""} { views_fail "$label: no timed path" }
puts [format "VIEWS %-10s %-4s %-5s setup WNS %7.3f ns  hold WNS %7.3f ns  %d cells" \
  $level $corner $mode $setup $hold [llength [get_cells *]]]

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
  foreach {name option pins} [list "into the slices" -to $into "out of the slices" -through $out_of] {
    set line [format "VIEWS %-10s %-4s %-5s %-17s" $level $corner $mode $name]
    foreach {check delay} {setup max hold min} {
      set slacks [lmap path [find_timing_paths $option $pins -path_delay $delay -group_path_count 1] {
        get_property $path slack
      }]
      if {![llength $slacks]} { views_fail "$label: no path $name" }
      append line [format "  %s %7.3f ns" $check [tcl::mathfunc::min {*}$slacks]]
    }
    puts $line
  }
}
