# Floorplan and scan targets of a placed level

set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set failures 0

proc verdict {ok what detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-24s %s" $what $detail]
  } else {
    puts [format "FAIL  %-24s %s" $what $detail]
    incr failures
  }
}

proc near {a b} {
  return [expr {abs($a - $b) <= 0.5}]
}

# Views as the flow read them
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc box_um {object} {
  set box [$object getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Flow settings of the level
set settings [dict create]
set handle [open $::env(CONFIG)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $handle

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    verdict 0 "setting $name" "missing from $::env(CONFIG)"
    return ""
  }
  return [dict get $settings $name]
}

# Targets of each level
if {$level eq "fec_slice"} {
  set die_size {2772.0 600.0}
  set supply_layer TopMetal1
  set chain_clocks {0 clk 1 clk 2 clk 3 clk}
} else {
  set die_size {3840.0 2560.0}
  set supply_layer TopMetal2
  set chain_clocks {16 clk 17 clk 18 clk 19 clk 20 clk 21 clk 22 pclk}
}

# Outline
set die_width [um [[$block getDieArea] dx]]
set die_height [um [[$block getDieArea] dy]]
verdict [expr {[near $die_width [lindex $die_size 0]] && [near $die_height [lindex $die_size 1]]}] \
  outline [format "%.2f x %.2f um" $die_width $die_height]

# Routing layers: signals on Metal1 to Metal5, the grid's pins on its top
# layer. A placed level has no signal wires yet, and sign-off judges those.
set low [setting MIN_ROUTING_LAYER]
set high [setting MAX_ROUTING_LAYER]
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
verdict [expr {$low in $signal_layers && $high in $signal_layers}] "routing layer settings" "$low to $high"

set wrong_pins {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {($supply && $layer ne $supply_layer) || (!$supply && $layer ni $signal_layers)} {
        lappend wrong_pins "[$bterm getName] on $layer"
      }
    }
  }
}
verdict [expr {[llength $wrong_pins] == 0}] "pin layers" \
  "[llength $wrong_pins] pins off their layers [lrange [lsort -unique $wrong_pins] 0 3]"

# Macros, found by master and placed by the plan
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc macro_check {inst orient x y} {
  lassign [box_um $inst] x0 y0
  set ok [expr {[$inst isFixed] && [$inst getOrient] eq $orient && [near $x0 $x] && [near $y0 $y]}]
  verdict $ok "macro [$inst getName]" \
    [format "%s at (%.2f, %.2f), plan %s at (%.2f, %.2f)" [$inst getOrient] $x0 $y0 $orient $x $y]
}

if {$level eq "fec_slice"} {
  # 2 x 2 bank block at the west end, bottom pair mirrored, 177 um channel
  set bank_width 784.48
  set bank_height 191.34
  set found 0
  foreach inst $macros {
    if {![regexp {^u_bank([0-3])\.} [$inst getName] -> bank]} {
      verdict 0 "macro [$inst getName]" "not a bank of the plan"
      continue
    }
    incr found
    set x [expr {4.8 + ($bank % 2) * ($bank_width + 4.8)}]
    if {$bank < 2} {
      macro_check $inst MX $x 20.0
    } else {
      macro_check $inst R0 $x [expr {20.0 + $bank_height + 177.0}]
    }
  }
  verdict [expr {$found == 4}] banks "$found of 4"
} else {
  # Slice column at x = 868 with 40 um channels, memories R90 in the top strip
  set strip_east 868.0
  set slice_width 0.0
  set found 0
  foreach inst $macros {
    set name [$inst getName]
    lassign [box_um $inst] x0 y0 x1 y1
    if {[regexp {^u_slice([0-3])$} $name -> slice]} {
      incr found
      set slice_width [expr {$x1 - $x0}]
      macro_check $inst R0 $strip_east [expr {20.0 + 640.0 * $slice}]
    } elseif {[regexp {^u_(op|table)_mem[01]\.} $name -> kind]} {
      set corner [expr {$kind eq "op" ? $y0 > $die_height / 2 : $y1 < $die_height / 2}]
      verdict [expr {[$inst isFixed] && [$inst getOrient] eq "R90" && $x1 <= $strip_east && $corner}] "macro $name" \
        [format "%s at (%.2f, %.2f) to (%.2f, %.2f), %s corner of the top strip" [$inst getOrient] $x0 $y0 $x1 $y1 \
          [expr {$kind eq "op" ? "north-west" : "south-west"}]]
    } else {
      verdict 0 "macro $name" "not in the plan"
    }
  }
  verdict [expr {$found == 4}] slices "$found of 4, egress strip [format %.0f [expr {$die_width - $strip_east - $slice_width}]] um"
}

# Keep-outs: no row and no placed cell within the halo of a macro
lassign [setting MACRO_PLACE_HALO] halo_x halo_y
set halos {}
foreach inst $macros {
  lassign [box_um $inst] x0 y0 x1 y1
  lappend halos [list [expr {$x0 - $halo_x + 0.01}] [expr {$y0 - $halo_y + 0.01}] \
    [expr {$x1 + $halo_x - 0.01}] [expr {$y1 + $halo_y - 0.01}]]
}

proc in_halo {x0 y0 x1 y1} {
  global halos
  foreach halo $halos {
    lassign $halo h0 k0 h1 k1
    if {$x0 < $h1 && $x1 > $h0 && $y0 < $k1 && $y1 > $k0} {
      return 1
    }
  }
  return 0
}

set rows_inside 0
set row_heights [dict create]
foreach row [$block getRows] {
  if {[in_halo {*}[box_um $row]]} {
    incr rows_inside
  }
  dict set row_heights [lindex [$row getOrigin] 1] 1
}

# Global placement is not legal yet, so there the rows alone keep cells out.
set cells {}
set off_rows 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    lappend cells $inst
    if {![dict exists $row_heights [lindex [$inst getLocation] 1]]} {
      incr off_rows
    }
  }
}
set cells_inside 0
if {$off_rows} {
  set detail "$rows_inside rows inside, cells not judged ($off_rows off the rows, placement not legal yet)"
} else {
  foreach inst $cells {
    if {[in_halo {*}[box_um $inst]]} {
      incr cells_inside
    }
  }
  set detail "$rows_inside rows and $cells_inside cells inside"
}
verdict [expr {$halo_x > 0 && $halo_y > 0 && $rows_inside == 0 && $cells_inside == 0}] keep-outs \
  "$halo_x x $halo_y um, $detail"

# Utilization: cells and macros over the core, the partition's target only
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
set detail [format "%.1f%%, cells %.0f um2, macros %.0f um2" $utilization $cell_area $macro_area]
if {$level eq "fec_slice"} {
  verdict [expr {$utilization <= 53.0}] utilization "$detail, target 53%"
} else {
  puts [format "INFO  %-24s %s, no target at the top" utilization $detail]
}

# Pin sides, by pattern in order: edge, then the stretch along it (um)
if {$level eq "fec_slice"} {
  set channel_low 0.0
  set channel_high $die_height
  foreach inst $macros {
    lassign [box_um $inst] - y0 - y1
    if {$y1 < $die_height / 2} {
      set channel_low [expr {max($channel_low, $y1)}]
    } else {
      set channel_high [expr {min($channel_high, $y0)}]
    }
  }
  set rules [list \
    {sched_* src_* rst_n test_mode scan_*} west $channel_low $channel_high \
    {out_*} east 0.0 $die_height \
    {clk} south 1500.0 1900.0]
} else {
  set gap_low 0.0
  set gap_high $die_height
  foreach inst $macros {
    lassign [box_um $inst] - y0 - y1
    if {[string match u_table_mem* [$inst getName]]} {
      set gap_low [expr {max($gap_low, $y1)}]
    } elseif {[string match u_op_mem* [$inst getName]]} {
      set gap_high [expr {min($gap_high, $y0)}]
    }
  }
  set rules [list \
    {s_axis_*} west $gap_low $gap_high \
    {m_axis_tready} east 1180.0 1380.0 \
    {m_axis_*} east 0.0 $die_height \
    {s_apb_* scan_* test_mode clk rst_n pclk presetn} south 440.0 700.0]
}

proc pin_place {bterm} {
  global die_width die_height
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return {unplaced 0 0}
  }
  lassign [box_um [lindex $pins 0]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if {$x < 1.0} {
    return [list west $y $x]
  } elseif {$x > $die_width - 1.0} {
    return [list east $y $x]
  } elseif {$y < 1.0} {
    return [list south $x $y]
  } elseif {$y > $die_height - 1.0} {
    return [list north $x $y]
  }
  return [list inside $x $y]
}

set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set base [regsub {\[[0-9]+\]$} [$bterm getName] ""]
  lassign [pin_place $bterm] side along
  set matched 0
  foreach {patterns edge low high} $rules {
    foreach pattern $patterns {
      if {[string match $pattern $base]} {
        set matched 1
      }
    }
    if {$matched} {
      if {$side ne $edge || $along < $low || $along > $high} {
        lappend misplaced [format "%s %s at %.1f" [$bterm getName] $side $along]
      }
      break
    }
  }
  if {!$matched} {
    lappend misplaced "[$bterm getName] in no rule"
  }
}
verdict [expr {$signal_pins > 0 && [llength $misplaced] == 0}] "pin sides" \
  "$signal_pins pins, [llength $misplaced] misplaced [lrange $misplaced 0 3]"

# Scan chains: traced from each scan_in through scan flops and single-input
# cells (port, repair and hold buffers), each within one clock domain
proc scan_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

proc single_input {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {![[$inst getMaster] isBlock] && ![[$inst getMaster] isSequential] && $inputs == 1 && $outputs == 1}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The chain's next stops behind a net: scan inputs of flops or blocks, and scan_out ports
proc next_stops {net} {
  set stops {}
  if {$net eq "NULL"} {
    return $stops
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend stops [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[scan_flop $inst] && $pin eq "SCD"} {
      lappend stops [list flop $inst]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend stops [list block "[$inst getName]/$pin"]
    } elseif {[$iterm isInputSignal] && [single_input $inst]} {
      lappend stops {*}[next_stops [output_of $inst]]
    }
  }
  return $stops
}

# Port behind a clock or scan enable pin, through buffers and clock gates
proc root_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return undriven
    }
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
    } elseif {[single_input $driver]} {
      set net NULL
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          set net [$input getNet]
        }
      }
    } else {
      return "logic at [$driver getName]"
    }
  }
  return unknown
}

set chained [dict create]
set lengths {}
set broken {}
dict for {bit clock} $chain_clocks {
  set stops [next_stops [[$block findBTerm "scan_in\[$bit\]"] getNet]]
  set length 0
  set clocks {}
  set last ""
  while {[llength $stops] == 1 && [lindex $stops 0 0] eq "flop" && $length <= 1000} {
    set flop [lindex $stops 0 1]
    if {[dict exists $chained [$flop getName]]} {
      break
    }
    dict set chained [$flop getName] $bit
    lappend clocks [root_port [$flop findITerm CLK]]
    set last [$flop getName]
    incr length
    set stops [next_stops [[$flop findITerm Q] getNet]]
  }
  set clocks [lsort -unique $clocks]
  set end [expr {[llength $stops] == 1 ? [lindex $stops 0 1] : "[llength $stops] stops"}]
  lappend lengths $length
  if {$end ne "scan_out\[$bit\]" || $length == 0 || $length > 1000 || $clocks ne [list $clock]
      || [regexp {\.first(\\?\[[0-9]+\\?\])?\$} $last]} {
    lappend broken "chain $bit: $length flops on $clocks to $end, last $last"
  }
}

# At the top, chains 0 to 15 pass straight through to the slices
if {$level eq "sanaga_fec"} {
  for {set bit 0} {$bit < 16} {incr bit} {
    set slice_pin "u_slice[expr {$bit / 4}]/scan_in\[[expr {$bit % 4}]\]"
    set stops [next_stops [[$block findBTerm "scan_in\[$bit\]"] getNet]]
    set slice [$block findInst "u_slice[expr {$bit / 4}]"]
    set back [next_stops [[$slice findITerm "scan_out\[[expr {$bit % 4}]\]"] getNet]]
    if {$stops ne [list [list block $slice_pin]] || $back ne [list [list port "scan_out\[$bit\]"]]} {
      lappend broken "chain $bit: scan_in reaches $stops, slice output reaches $back"
    }
  }
}
verdict [expr {[llength $broken] == 0}] "scan chains" \
  "[dict size $chain_clocks] own chains of $lengths flops, [llength $broken] broken [lrange $broken 0 3]"

# Flops and latches without scan are told by name, because a master read from
# LEF alone is never marked sequential. A flop or clock gate whose scan enable
# is cut or tied does not shift, though its chain traces whole, so every SCE
# pin and each slice's scan_en must reach the scan_en port.
set off_chain 0
set plain 0
set unenabled {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[scan_flop $inst] && ![dict exists $chained [$inst getName]]} {
    incr off_chain
  } elseif {[regexp {^sg13g2_(df|dl[hl])} [$master getName]]} {
    incr plain
  }
  set enable [$inst findITerm [expr {[$master isBlock] ? "scan_en" : "SCE"}]]
  if {$enable ne "NULL" && [root_port $enable] ne "scan_en"} {
    lappend unenabled [$inst getName]
  }
}
verdict [expr {$off_chain == 0 && $plain == 0 && [llength $unenabled] == 0 && [dict size $chained] > 0}] \
  "flops on chains" "[dict size $chained] chained, $off_chain scan flops off every chain, $plain flops without scan,\
  [llength $unenabled] scan enables off scan_en [lrange $unenabled 0 3]"

puts "$level: $failures checks failed"
if {$failures} {
  exit 1
}
