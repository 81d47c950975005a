# A spare cell's output and the metal revision's unused tie drive nothing and
# have no wire. Only those are passed over. The timer gives an unconnected
# pin's net as NULL.
proc open_output {name} {
  if {![string match *spare_* $name] && ![string match *u_metal_revision* $name]} { return 0 }
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "output"} { return 0 }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} { return 1 }
  expr {[llength [get_pins -quiet -of_objects $net]] <= 1 && [llength [get_ports -quiet -of_objects $net]] == 0}
}
