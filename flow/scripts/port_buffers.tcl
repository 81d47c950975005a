# Port buffers at their pins, before repair on the placement

# Global placement puts a port's buffer beside the cells it serves, up to
# 1.6 mm from the pin, so the wire between buffer and pin lies outside every
# repair. A partition's timing model then gives an output pin that wire's
# capacitance (336 fF on scan_out[3] in run 208) on top of the delay tables
# that already hold it, and the level above reads the load twice. An input
# pin carries the wire as its own capacitance (413 fF on src_data[50] in
# release 1.3), which depends on where placement put the slice's cells. Here
# each buffer of the given port directions moves next to its pin, and repair
# buffers the wire behind it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {round(2.0 * $dbu)}]
set directions $::env(PIN_BUFFER_DIRECTIONS)

set moved [dict create INPUT 0 OUTPUT 0]
foreach bterm [$block getBTerms] {
  set direction [$bterm getIoType]
  if {$direction ni $directions} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set buffer ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$direction eq "OUTPUT" && [$iterm isOutputSignal] && [string match output* [$inst getName]]} {
      set buffer $inst
    } elseif {$direction eq "INPUT" && [$iterm isInputSignal] && [string match input* [$inst getName]]} {
      set buffer $inst
    }
  }
  if {$buffer eq ""} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {min(max([$pin xCenter], [$core xMin] + $inset), [$core xMax] - $inset - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin yCenter], [$core yMin] + $inset), [$core yMax] - $inset - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  dict incr moved $direction
}
utl::info FLW 962 "Moved [dict get $moved OUTPUT] output and [dict get $moved INPUT] input buffers to their pins."
