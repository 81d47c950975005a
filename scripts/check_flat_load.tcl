# Flat design of the routed top with its four slices and both levels' extracted parasitics

if {![info exists check_name]} {
  set check_name FLAT
}

proc flat_fail {message} {
  puts "$::check_name FAIL: $message"
  exit 1
}

# inputs
set signoff_dir [file normalize $::env(SIGNOFF_DIR)]
set top_dir $signoff_dir/sanaga_fec
set slice_dir $signoff_dir/fec_slice
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set corners $::env(FLAT_CORNERS)
set spef_names {slow slow_1p08V_125C fast fast_1p32V_m40C}

set needed [list $top_dir/layout/final.v $slice_dir/layout/final.v]
foreach corner $corners {
  lappend needed $top_dir/parasitics/[dict get $spef_names $corner].spef
  lappend needed $slice_dir/parasitics/[dict get $spef_names $corner].spef
  foreach lib $::env(LIBS_[string toupper $corner]) { lappend needed $lib }
}
foreach file $needed {
  if {![file readable $file]} { flat_fail "missing $file" }
}

# libraries and netlists
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $slice_dir/layout/final.v
read_verilog $top_dir/layout/final.v
if {![link_design sanaga_fec -no_black_boxes]} { flat_fail "sanaga_fec did not link" }

foreach slice $slices {
  if {[llength [get_cells -quiet $slice/*]] == 0} { flat_fail "$slice is not linked to the slice's netlist" }
}

# parasitics, the top's and each slice's under its instance
proc read_parasitics {} {
  foreach corner $::corners {
    set name [dict get $::spef_names $corner]
    read_spef -corner $corner $::top_dir/parasitics/$name.spef
    foreach slice $::slices {
      read_spef -corner $corner -path $slice $::slice_dir/parasitics/$name.spef
    }
  }
}
read_parasitics

# constraints of the mode, with the tree built
proc read_mode {mode} {
  set ::clock_tree_built 1
  set sdc_dir constraints
  if {[info exists ::env(FLAT_SDC_DIR)]} {
    set sdc_dir $::env(FLAT_SDC_DIR)
  }
  set sdc [file normalize $sdc_dir/sanaga_fec.$mode.sdc]
  if {![file readable $sdc]} { flat_fail "missing $sdc" }
  if {[catch {source $sdc} message]} { flat_fail "$sdc: $message" }
  set_propagated_clock [all_clocks]

  # The SDC sets loads after the first read of the parasitics, which the timer
  # only takes up once they are read again.
  read_parasitics
}

proc unread_input {name} {
  set port [get_ports -quiet $name]
  if {$port eq "" || [get_property $port direction] ne "input"} { return 0 }
  expr {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0}
}

source [file join [file dirname [info script]] open_outputs.tcl]

# Every driver must have parasitics from a SPEF, so that a missing file is not
# timed as ideal wire. Input ports that nothing reads and open outputs have no
# net to extract.
proc check_annotation {} {
  with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
  if {![regexp {Found\s+(\d+)\s+unannotated drivers\.\n(.*)Found\s+(\d+)\s+partially} $text -> count names partial]} {
    flat_fail "no annotation count in the report"
  }
  set missing {}
  set open 0
  foreach name [split [string trim $names] "\n"] {
    set name [string trim $name]
    if {[unread_input $name]} continue
    if {[open_output $name]} {
      incr open
      continue
    }
    lappend missing $name
  }
  puts "parasitics: $count drivers without, [expr {$count - [llength $missing] - $open}] of them unread inputs,\
    $open open outputs, $partial in part"
  if {[llength $missing] || $partial} { flat_fail "drivers without parasitics: [lrange $missing 0 9]" }
}
