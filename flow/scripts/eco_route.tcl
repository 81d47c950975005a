# Metal-only ECO on a routed level: the patch's pin connections, new wires for the nets they touch

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]

# Place and master of every cell, and the wiring of every net, before the patch
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc net_wiring {block} {
  set wiring [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set wiring [$net getName] {}
    } else {
      dict set wiring [$net getName] [list [$wire getLength] {*}[[$wire getBBox] ll] {*}[[$wire getBBox] ur]]
    }
  }
  return $wiring
}

set cells_before [cell_places $block]
set wiring_before [net_wiring $block]

source $::env(ECO_PATCH)

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Patch. Spares, their tie nets and the revision cells are dont_touch, which
# also bars new connections, so the flag is lifted for the edit and set again
# on what had it once the routes are done.
foreach name $eco_new_nets {
  odb::dbNet_create $block $name
}
set touched {}
set held {}
foreach connection $eco_connections {
  lassign $connection inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 931 "ECO: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  set net [$block findNet $net_name]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    utl::error FLW 932 "ECO: no pin $inst_name/$pin or no net $net_name"
  }
  set old [$iterm getNet]
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      lappend held $object
      $object setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    lappend touched [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched $net_name
}
set touched [lsort -unique $touched]
utl::info FLW 933 "ECO: [llength $eco_connections] pin connections on [llength $touched] nets"

# Wires of the touched nets go, so that the router draws them anew.
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

source $::env(ECO_DETAIL_ROUTE_TCL)
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
foreach object [lsort -unique $held] {
  $object setDoNotTouch 1
}

# What changed
set cells_after [cell_places $block]
set added 0
set removed 0
set moved 0
dict for {name place} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[dict get $cells_before $name] ne $place} {
    incr moved
  }
}
dict for {name place} $cells_before {
  if {![dict exists $cells_after $name]} {
    incr removed
  }
}
set rerouted {}
dict for {name wiring} [net_wiring $block] {
  if {![dict exists $wiring_before $name] || [dict get $wiring_before $name] ne $wiring} {
    lappend rerouted $name
  }
}
set out [open $reports/eco_changes.txt w]
puts $out "cells added $added"
puts $out "cells removed $removed"
puts $out "cells moved or resized $moved"
puts $out "nets patched [llength $touched]"
puts $out "nets rerouted [llength $rerouted]"
puts $out "antenna violations $antennas"
foreach name $touched {
  puts $out "patched $name"
}
foreach name $rerouted {
  puts $out "rerouted $name"
}
close $out
utl::info FLW 934 "ECO: cells added $added, removed $removed, moved $moved; nets patched [llength $touched], rerouted [llength $rerouted]; antenna violations $antennas"
if {$added || $removed || $moved} {
  utl::error FLW 935 "ECO: the base layers changed"
}
set untouched {}
foreach name $rerouted {
  if {[lsearch -exact -sorted $touched $name] < 0} {
    lappend untouched $name
  }
}
if {[llength $untouched]} {
  utl::error FLW 936 "ECO: [llength $untouched] nets rerouted that the patch did not touch: [lrange $untouched 0 9]"
}
if {$antennas} {
  utl::error FLW 937 "ECO: $antennas antenna violations left after routing"
}

write_db $results/6_1_fill.odb
file copy -force $::env(ECO_BASE_SDC) $results/6_1_fill.sdc
