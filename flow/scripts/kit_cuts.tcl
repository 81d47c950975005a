# Cut resistances of the kit's technology LEF

# Ohms of each routing cut layer, Via1 to TopVia2, by layer name
proc kit_cut_resistances {lef} {
  set stream [open $lef]
  set layer ""
  set cut 0
  set cuts [dict create]
  while {[gets $stream line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && $layer ne "Cont" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set cuts $layer $ohms
    } elseif {[regexp {^END\s} $line]} {
      set cut 0
    }
  }
  close $stream
  if {[dict size $cuts] != 6} {
    utl::error FLW 955 "Found [dict size $cuts] of the 6 routing cut resistances in $lef."
  }
  return $cuts
}
