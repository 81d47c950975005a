# Steps shared by the view scripts of both levels

source [file join [file dirname [info script]] kit_cuts.tcl]

# Capacitance and resistance factors on the kit's extraction rules, as sign-off
# states its corners: max RC at slow, min RC at fast, the rules as they are at
# typical. Its parasitics of run 111 scale capacitance by 1.12 and 0.88 and
# keep resistance at the rules' value.
set corner_rc {
  slow {capacitance 1.12 resistance 1.0}
  typ  {capacitance 1.00 resistance 1.0}
  fast {capacitance 0.88 resistance 1.0}
}

# Extract the routed design with the kit's rules and write the corner's SPEF.
proc write_corner_spef {corner spef} {
  # Databases of releases up to 1.2 hold the platform's estimate for each
  # cut, a tenth of the kit's, so the kit's values are set here too.
  dict for {layer ohms} [kit_cut_resistances $::env(KIT_TECH_LEF)] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }

  extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
  set raw $spef.rules
  write_spef $raw

  # Scale every capacitance (totals, to ground, couplings) and resistance.
  set capacitance [dict get $::corner_rc $corner capacitance]
  set resistance [dict get $::corner_rc $corner resistance]
  set in [open $raw]
  set out [open $spef w]
  set section ""
  set nets 0
  while {[gets $in line] >= 0} {
    if {[string index $line 0] eq "*"} {
      regexp {^\S+} $line section
      if {$section eq "*D_NET" && [regexp {^(.*\s)(\S+)$} $line -> head total]} {
        set line $head[format %.6g [expr {$total * $capacitance}]]
        incr nets
      }
    } elseif {($section eq "*CAP" || $section eq "*RES") && [regexp {^(.*\s)(\S+)$} $line -> head value]} {
      set factor [expr {$section eq "*CAP" ? $capacitance : $resistance}]
      set line $head[format %.6g [expr {$value * $factor}]]
    }
    puts $out $line
  }
  close $in
  close $out
  file delete $raw
  if {!$nets} { utl::error FLW 951 "No nets in the extraction of $spef." }
  utl::info FLW 952 [format "%s corner: %d nets, capacitance x%.2f, resistance x%.2f, %s" \
    $corner $nets $capacitance $resistance $spef]
}

# The timing model counts the clock port's driving cell into every arc, so the
# models read a copy of the constraints without set_driving_cell.
proc copy_without_drivers {sdc copy {head ""}} {
  set stream [open $sdc]
  set lines [lsearch -all -inline -not -regexp [split [read $stream] "\n"] {^\s*set_driving_cell}]
  close $stream
  set stream [open $copy w]
  if {$head ne ""} {
    puts $stream $head
  }
  puts $stream [join $lines "\n"]
  close $stream
}

# The slice's model reads the common constraints with timing_view set, which
# leaves out what only the flow's repairs take and leaves scan_en free.
proc read_view_sdc {sdc copy} {
  copy_without_drivers $sdc $copy "set timing_view 1"
  set ::clock_tree_built 1
  read_sdc $copy
  set_propagated_clock [all_clocks]
}

# One mode's constraints as the timer holds them, under a first line that
# names their source. Every port budget comes out as a number from a register
# clock pin of the netlist. The driving cell's library is left out, because
# its name differs from corner to corner.
proc write_mode_sdc {sdc title} {
  set raw $sdc.raw
  write_sdc -no_timestamp -digits 6 $raw
  set in [open $raw]
  set lines [split [string trimright [read $in] "\n"] "\n"]
  close $in
  file delete $raw
  set out [open $sdc w]
  puts $out "# $title"
  foreach line $lines {
    if {[regexp {^set_driving_cell } $line]} {
      regsub { -library \S+} $line {} line
    }
    puts $out $line
  }
  close $out
}
