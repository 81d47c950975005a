# Read-back of one level's own timing view at one corner, in a netlist that
# holds the block once, as the chip's timing would use it

proc views_fail {message} {
  puts "VIEWS FAIL: $message"
  exit 1
}

set level $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)
set lib $::env(VIEW_LIB)
set label "$level $corner model"

if {![file readable $lib] || [file size $lib] == 0} { views_fail "$label: missing or empty $lib" }
if {[catch {read_liberty $lib} message]} { views_fail "$label: $lib: $message" }
set cells [get_lib_cells -quiet */$level]
if {[llength $cells] != 1} { views_fail "$label: $lib holds no cell $level" }

# every pin of the LEF in the Liberty, and no other
set stream [open $::env(VIEW_PINS)]
set lef_pins [split [string trim [read $stream]] "\n"]
close $stream
set lib_name [get_name [get_property [lindex $cells 0] library]]
set names [lmap pin [get_lib_pins -quiet $lib_name/$level/*] { get_name $pin }]
set lib_pins {}
foreach name $names {
  # a bus counts by its bits
  if {[lsearch -glob $names "$name\\\[*"] >= 0} continue
  lappend lib_pins $name
}
set only_lef {}
foreach name $lef_pins {
  if {$name ni $lib_pins} { lappend only_lef $name }
}
set only_lib {}
foreach name $lib_pins {
  if {$name ni $lef_pins} { lappend only_lib $name }
}
if {[llength $only_lef] || [llength $only_lib]} {
  views_fail "$label: pins in the LEF only [lrange $only_lef 0 4], in the Liberty only [lrange $only_lib 0 4]"
}

if {[catch {read_verilog $::env(VIEW_WRAPPER)} message]} { views_fail "$label: wrapper: $message" }
if {[catch {link_design views_wrapper} message] || [get_cells -quiet u_block] eq ""} {
  views_fail "$label: the wrapper did not link"
}

# the block's own arcs against one clock at its clock pin
create_clock -name clk -period 8.533 [get_ports clk]
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]
set setup [worst_slack -max]
if {$setup eq ""} { views_fail "$label: no timed arc" }
puts [format "VIEWS model level=%s corner=%s pins=%d setup=%.3f" $level $corner [llength $lib_pins] $setup]
