# Spare cells for metal-only fixes, in clusters over the standard-cell area

# One cluster's cells, by master and count. Every input is tied, outputs stay
# open. The flop is a scan flop with reset on the level's clock.
set cluster_mix {
  sg13g2_inv_1 2
  sg13g2_buf_2 1
  sg13g2_nand2_1 1
  sg13g2_nor2_1 1
  sg13g2_and2_1 1
  sg13g2_or2_1 1
  sg13g2_xor2_1 1
  sg13g2_xnor2_1 1
  sg13g2_mux2_1 1
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_dlygate4sd3_1 1
  sg13g2_sdfrbpq_1 1
}
set flop_master sg13g2_sdfrbpq_1

# The flow sources this script inside a procedure, and tie_pin shares these.
global block db tie_fanout ties cluster_x cluster_y records
set tie_fanout 8

set cluster_count $::env(SPARE_CLUSTERS)
set distance_limit $::env(SPARE_DISTANCE)
set sample_step 10.0

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The standard-cell area as placed: one point for each 10 um tile that holds
# cells, at one of its cells. Rows over and under the slice's banks hold
# almost no cells, and clusters there would be wasted.
set step [expr {round($sample_step * $dbu)}]
set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    set box [$inst getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    dict set tiles [expr {$x / $step}],[expr {$y / $step}] [list $x $y]
  }
}
set points [dict values $tiles]
if {[llength $points] < $cluster_count} {
  utl::error FLW 970 "Only [llength $points] placed tiles for $cluster_count spare clusters."
}

# Cluster centres that keep the farthest row point near: farthest-point seeds,
# then rounds that move each centre to the middle of its points as Manhattan
# distance sees them (the box in x+y and x-y), snapped to its nearest point.
proc nearest {centres x y} {
  set best -1
  set best_distance 1e18
  set index 0
  foreach centre $centres {
    lassign $centre cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $index
    }
    incr index
  }
  return [list $best $best_distance]
}

proc farthest {centres points} {
  set worst 0
  foreach point $points {
    set worst [expr {max($worst, [lindex [nearest $centres {*}$point] 1])}]
  }
  return $worst
}

# Centres added at the point farthest from all others, up to the count
proc fill_centres {centres points count} {
  while {[llength $centres] < $count} {
    set far_point {}
    set far_distance -1
    foreach point $points {
      set distance [lindex [nearest $centres {*}$point] 1]
      if {$distance > $far_distance} {
        set far_distance $distance
        set far_point $point
      }
    }
    lappend centres $far_point
  }
  return $centres
}

# Four starts, and of all rounds the set whose farthest point is nearest
set best_centres {}
set best_worst 1e18
foreach start {0.5 0.0 0.25 0.75} {
  set centres [list [lindex $points [expr {int($start * ([llength $points] - 1))}]]]
  set centres [fill_centres $centres $points $cluster_count]

  for {set round 0} {$round < 12} {incr round} {
    set bounds [dict create]
    foreach point $points {
      lassign $point x y
      set index [lindex [nearest $centres $x $y] 0]
      set u [expr {$x + $y}]
      set v [expr {$x - $y}]
      if {[dict exists $bounds $index]} {
        lassign [dict get $bounds $index] u_low u_high v_low v_high
        dict set bounds $index [list [expr {min($u, $u_low)}] [expr {max($u, $u_high)}] \
          [expr {min($v, $v_low)}] [expr {max($v, $v_high)}]]
      } else {
        dict set bounds $index [list $u $u $v $v]
      }
    }
    set moved {}
    dict for {index bound} $bounds {
      lassign $bound u_low u_high v_low v_high
      set u [expr {($u_low + $u_high) / 2.0}]
      set v [expr {($v_low + $v_high) / 2.0}]
      lappend moved [list [expr {($u + $v) / 2.0}] [expr {($u - $v) / 2.0}]]
    }
    set snapped {}
    foreach centre $moved {
      set best {}
      set best_distance 1e18
      foreach point $points {
        set distance [expr {abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1])}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $point
        }
      }
      lappend snapped $best
    }
    set centres [fill_centres [lsort -unique $snapped] $points $cluster_count]
    set worst [farthest $centres $points]
    if {$worst < $best_worst} {
      set best_worst $worst
      set best_centres $centres
    }
  }
}
set centres $best_centres

# Clusters numbered from south-west to north-east
set centres [lsort -integer -index 0 [lsort -integer -index 1 $centres]]

# Level's clock net and the core clock's chained flops, for the spare flops
set clock_net [[$block findBTerm clk] getNet]
set chained {}
foreach cell [all_registers -clock core_clk -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set next {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend next $iterm
    }
  }
  if {[llength $next] == 1} {
    lappend chained [list $inst [lindex $next 0]]
  }
}

# Ties of one polarity in a cluster, each with at most tie_fanout pins
proc tie_pin {name master pin} {
  global block db tie_fanout ties cluster_x cluster_y records
  set key "$name $master"
  if {![dict exists $ties $key] || [lindex [dict get $ties $key] 1] >= $tie_fanout} {
    set index [expr {[dict exists $ties $key] ? [lindex [dict get $ties $key] 2] + 1 : 0}]
    set kind [string map {sg13g2_ ""} $master]
    set tie [odb::dbInst_create $block [$db findMaster $master] "${name}_$kind$index"]
    $tie setLocation $cluster_x $cluster_y
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_$kind${index}_net"]
    [$tie findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] connect $net
    lappend records [list [$tie getName] $master $cluster_x $cluster_y]
    dict set ties $key [list $net 0 $index]
  }
  lassign [dict get $ties $key] net count index
  $pin connect $net
  dict set ties $key [list $net [expr {$count + 1}] $index]
}

# Cells of each cluster in two rows around its centre, for the detailed
# placement to legalize
set row_height [expr {round(3.78 * $dbu)}]
set records {}
set cluster 0
foreach centre $centres {
  lassign $centre cluster_x cluster_y
  set name [format "spare_%02d" $cluster]
  set ties [dict create]
  set index 0
  dict for {master count} $cluster_mix {
    for {set copy 0} {$copy < $count} {incr copy} {
      set kind [regsub {_\d+$} [string map {sg13g2_ ""} $master] ""]
      if {$count > 1} {
        append kind $copy
      }
      set inst [odb::dbInst_create $block [$db findMaster $master] "${name}_$kind"]
      set x [expr {$cluster_x + ($index / 2 - 6) * round(2.4 * $dbu)}]
      set y [expr {$cluster_y + ($index % 2) * $row_height}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr index

      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$master eq $flop_master && $pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {$master eq $flop_master && $pin eq "RESET_B"} {
          tie_pin $name sg13g2_tiehi $iterm
        } elseif {$master eq $flop_master && $pin in {SCD SCE}} {
          continue
        } else {
          tie_pin $name sg13g2_tielo $iterm
        }
      }

      # The spare flop joins the chain after the nearest chained flop of the
      # core clock, so that it shifts like its neighbours and a fix that uses
      # it stays under test. It is left free of dont_touch, which would stop
      # the tree builder.
      if {$master eq $flop_master} {
        set best {}
        set best_distance 1e18
        foreach entry $chained {
          lassign [[lindex $entry 0] getLocation] fx fy
          set distance [expr {abs($fx - $x) + abs($fy - $y)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best $entry
          }
        }
        lassign $best previous next_pin
        set chained [lsearch -all -inline -not -exact $chained $best]
        [$inst findITerm SCD] connect [[$previous findITerm Q] getNet]
        [$inst findITerm SCE] connect [[$previous findITerm SCE] getNet]
        set q_net [odb::dbNet_create $block "${name}_${kind}_q"]
        [$inst findITerm Q] connect $q_net
        $next_pin disconnect
        $next_pin connect $q_net
        lappend chained [list $inst $next_pin]
      }
      lappend records [list [$inst getName] $master $x $y]
    }
  }
  incr cluster
}

# Supply pins of the new cells
global_connect

# No repair, resizing or buffering may touch the logic spares and their ties.
# dont_touch on a net also bars new connections, so it comes last.
foreach record $records {
  set inst [$block findInst [lindex $record 0]]
  if {[[$inst getMaster] getName] eq $flop_master} {
    continue
  }
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]] && [$iterm isOutputSignal]} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

# Farthest placed cell from its cluster
set worst_cell 0
set worst_name ""
set total_distance 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set distance [lindex [nearest $centres [$box xCenter] [$box yCenter]] 1]
  set total_distance [expr {$total_distance + $distance}]
  incr cells
  if {$distance > $worst_cell} {
    set worst_cell $distance
    set worst_name [$inst getName]
  }
}
set worst_cell [expr {$worst_cell / double($dbu)}]
utl::info FLW 971 "[llength $records] spare cells in $cluster_count clusters. Cells lie [format %.1f [expr {$total_distance / $cells / $dbu}]] um\
  from their nearest cluster on average, the farthest [format %.1f $worst_cell] um ($worst_name)."
if {$worst_cell > $distance_limit} {
  utl::error FLW 972 "A cell lies [format %.1f $worst_cell] um from its nearest spare cluster, over $distance_limit um."
}

# Cluster list for the ECO stage
set stream [open $::env(RESULTS_DIR)/spares.csv w]
puts $stream "name,master,x,y"
foreach record $records {
  lassign $record name master x y
  puts $stream [format "%s,%s,%.2f,%.2f" $name $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $stream
