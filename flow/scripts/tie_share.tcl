# Shared tie cells at the memory pins, after repair on the placement

# The floorplan gives every constant pin its own tie cell, and repair later
# merges neighbouring ties, but never those at a memory's pins. A memory has
# about 200 constant pins (BIST inputs, bit masks, A_DLY), all in one row on
# its south edge. Here the constant pins of each memory and polarity share a
# tie, up to 8 pins (the kit's fanout limit, which sign-off checks) along at
# most 40 um of the edge. Eight pins of one polarity lie within about 40 um
# there, and such a stub adds about 7 fF, far under any limit.
set tie_fanout 8
set tie_span 40.0

proc tie_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span [expr {round($tie_span * $dbu)}]

# Constant memory pins, by memory and polarity, with the tie that holds each
set groups [dict create]
set ties 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tiehi sg13g2_tielo}} {
    continue
  }
  incr ties
  set net [tie_net $inst]
  if {$net eq "NULL"} {
    continue
  }
  foreach load [$net getITerms] {
    set gate [$load getInst]
    if {$gate eq $inst || ![[$gate getMaster] isBlock]} {
      continue
    }
    set box [$load getBBox]
    dict lappend groups [list [$gate getName] $master] [list [$box xCenter] [$box yCenter] $load $inst]
  }
}

# Runs of pins along the edge, each run on the tie of its first pin. Timing
# repair gives each pin of a block its own tie again unless the shared tie and
# its net are dont_touch. The ties hold constant pins only, so no repair needs
# to change them.
set moved 0
set shared {}
foreach key [dict keys $groups] {
  set pins [lsort -integer -index 0 [lsort -integer -index 1 [dict get $groups $key]]]
  set first ""
  foreach pin $pins {
    lassign $pin x y load tie
    if {$first ne "" && ($count >= $tie_fanout || abs($x - $first_x) + abs($y - $first_y) > $span)} {
      set first ""
    }
    if {$first eq ""} {
      set first $tie
      set first_x $x
      set first_y $y
      set first_net [$load getNet]
      set count [expr {[llength [$first_net getITerms]] - 1}]
      continue
    }
    if {[$load getNet] ne $first_net} {
      $load disconnect
      $load connect $first_net
      incr moved
      lappend shared $first
    }
    incr count
  }
}

foreach tie [lsort -unique $shared] {
  $tie setDoNotTouch 1
  [tie_net $tie] setDoNotTouch 1
}

# Ties left without a load go, with their nets. A dont_touch tie stays: the
# metal revision's unloaded half is one of them.
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo} || [$inst isDoNotTouch]} {
    continue
  }
  set net [tie_net $inst]
  if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
    continue
  }
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  incr removed
}
utl::info FLW 960 "Memory pins: $moved moved onto a neighbour's tie, $removed of $ties tie cells removed."
