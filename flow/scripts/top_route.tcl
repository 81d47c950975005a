# Clock trunks and slice pin diodes, before global routing of the top

# The clock nets above the leaves carry clk to the slice clock pins, the
# egress strip and the top's own branches. They run on the two upper signal
# layers, Metal4 north and south and Metal5 east and west, because each layer
# has one preferred direction. The leaf nets keep the signal layers.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# The antenna repair leaves a long wire into a slice input over the limit,
# since the gate it protects lies inside the slice, so a diode goes beside
# every slice input. The gates that a slice drives get none here: the slice's
# output pins carry their drivers' diffusion areas, and neither antenna check
# needed those diodes (run 153).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set offset [expr {round(6.0 * $dbu)}]

proc add_diode {net x y} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set inst [odb::dbInst_create $block $diode "slice_diode_[incr ::slice_diodes]"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

set ::slice_diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fec_slice"} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      set x [$pin xMin]
      set y [$pin yMin]
      if {$x <= [$box xMin]} {
        set x [expr {$x - $offset}]
      } elseif {$x >= [$box xMax]} {
        set x [expr {$x + $offset}]
      } else {
        set y [expr {$y - $offset}]
      }
      add_diode $net $x $y
    }
  }
}
utl::info FLW 914 "Placed $::slice_diodes diodes beside the slices' pins."

global_connect
detailed_placement
