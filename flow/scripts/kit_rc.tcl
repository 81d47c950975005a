# Cut resistances from the kit's technology LEF, after the platform's wire values

# The platform gives every cut 2 ohm (TopVia1 0.4, TopVia2 0.22), a tenth of
# the kit's values, and its estimates and the saved databases keep them. Every
# stage that times or repairs sources this file through the platform's
# setRC.tcl, so that the flow prices each via as sign-off's extraction does.
# kit_cuts.tcl stands ahead of this file in the run-time setRC.tcl. Liberty's
# resistance unit is the kilohm.
dict for {layer ohms} [kit_cut_resistances $::env(KIT_TECH_LEF)] {
  set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}

# Corner capacitance as sign-off states its corners: the platform's value
# times 1.12 at the slow corner and 0.88 at the fast one. Read nominal, the routed
# slice's accumulator paths came out 0.41 ns later at sign-off than in the
# flow (run 211). Sessions without these corners keep the nominal values.
set corner_factors {slow 1.12 fast 0.88}
set stream [open $stock_rc]
set wire_lines [lsearch -all -inline -regexp [split [read $stream] "\n"] {^set_(layer|wire)_rc .*-capacitance}]
close $stream
set scaled {}
foreach {corner factor} $corner_factors {
  set lines 0
  foreach line $wire_lines {
    regexp {\-capacitance\s+(\S+)} $line -> capacitance
    set command "[regsub {\-capacitance\s+\S+} $line "-capacitance [expr {$capacitance * $factor}]"] -corner $corner"
    if {[catch {eval $command}]} {
      break
    }
    incr lines
  }
  if {$lines == [llength $wire_lines]} {
    lappend scaled $corner
  }
}

# A session of the flow's corners that scaled fewer stops here.
if {[info exists ::env(CORNERS)]} {
  foreach corner $::env(CORNERS) {
    if {$corner ni $scaled} {
      utl::error FLW 957 "Wire capacitance not scaled for corner $corner."
    }
  }
}
utl::info FLW 956 "Wire capacitance scaled for corners: $scaled"
