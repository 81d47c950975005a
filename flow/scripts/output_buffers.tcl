# Output port buffers at their pins, before repair on the placement

# Global placement puts an output's buffer beside the register that feeds it,
# up to 1.6 mm from the pin, so the wire from buffer to pin lies outside every
# repair. The partition's timing model then gives the pin that wire's
# capacitance (336 fF on scan_out[3] in run 208) on top of the delay tables
# that already hold it, and the level above reads the load twice. Here each
# output buffer moves next to its pin, and repair buffers the wire ahead of it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {round(2.0 * $dbu)}]

set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match output* [[$iterm getInst] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {min(max([$pin xCenter], [$core xMin] + $inset), [$core xMax] - $inset - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin yCenter], [$core yMin] + $inset), [$core yMax] - $inset - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  incr moved
}
utl::info FLW 962 "Moved $moved output buffers to their pins."
