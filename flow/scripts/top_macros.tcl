# Slice column and memory placement of the top

# The slices stand in one column at x = 868, slice k at y = 20 + 640 k, all
# R0, so that each one's outputs leave through its own east edge into the
# 200 um egress strip. The memories stand R90 with their pins facing east: the
# operation memories at the north-west corner, the table memories at the
# south-west corner, and the ingress pins between them. The 20 um gap of a
# pair takes the wires and read registers of the western memory.
set slice_x 868.0
set slice_y 20.0
set slice_pitch 640.0
set memory_margin 20.0
set memory_gap 20.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]

proc place_fixed {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts "[$inst getName] at $x $y $orient"
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  # Rotated by 90 degrees, a memory's height is its master's width.
  set rotated_width [expr {[$master getHeight] / double($dbu)}]
  set rotated_height [expr {[$master getWidth] / double($dbu)}]
  set name [$inst getName]
  if {[regexp {^u_slice([0-3])$} $name -> slice]} {
    place_fixed $inst $slice_x [expr {$slice_y + $slice * $slice_pitch}] R0
  } elseif {[regexp {op_mem([01])} $name -> index]} {
    set x [expr {$memory_margin + $index * ($rotated_width + $memory_gap)}]
    place_fixed $inst $x [expr {$die_top - $memory_margin - $rotated_height}] R90
  } elseif {[regexp {table_mem([01])} $name -> index]} {
    set x [expr {$memory_margin + $index * ($rotated_width + $memory_gap)}]
    place_fixed $inst $x $memory_margin R90
  } else {
    utl::error FLW 911 "Macro $name has no place in the floorplan."
  }
}

# The channels between the slices and the margins around the column carry
# routing and repeaters only, so global placement keeps logic out of them.
set slice_width 0.0
foreach inst [$block getInsts] {
  if {[regexp {^u_slice0$} [$inst getName]]} {
    set slice_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  }
}
set column_east [expr {$slice_x + $slice_width}]
for {set slice 0} {$slice <= 4} {incr slice} {
  set low [expr {$slice == 0 ? 0.0 : $slice_y + $slice * $slice_pitch - 40.0}]
  set high [expr {$slice == 4 ? $die_top : $slice_y + $slice * $slice_pitch}]
  set blockage [odb::dbBlockage_create $block [expr {round($slice_x * $dbu)}] [expr {round($low * $dbu)}] \
    [expr {round($column_east * $dbu)}] [expr {round($high * $dbu)}]]
  $blockage setSoft
}
