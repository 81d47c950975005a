# Clock roots of the top, ahead of the clock tree (plan, section Clocks)
#
# Given the whole core_clk net, the tree builder lays one H-tree over the die:
# the slice clock pins were reached through the die's centre and its east
# quarter (2.3 ns for 1.7 mm as the crow flies, run 101). Here the core_clk
# loads are split by place into three groups, each behind a root buffer at the
# clock pin, so that each group's tree spans only its own loads:
#   west    the top's registers, clock gates and memories west of the slices
#   east    the egress strip east of the slices
#   slices  the four slice clock pins
# The groups are balanced to each other after the tree (top_clock_balance.tcl).

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set root_master [$db findMaster sg13g2_buf_16]
if {$root_master eq "NULL"} { utl::error FLW 930 "No sg13g2_buf_16 in the libraries." }

# the column's west and east edge, from the placed slices
set column_west 1e9
set column_east -1e9
foreach inst [$block getInsts] {
  if {[regexp {^u_slice[0-3]$} [$inst getName]]} {
    set box [$inst getBBox]
    set column_west [expr {min($column_west, [$box xMin] / double($dbu))}]
    set column_east [expr {max($column_east, [$box xMax] / double($dbu))}]
  }
}
if {$column_west > $column_east} { utl::error FLW 931 "No slice instances found." }

set clk_net [$block findNet clk]
if {$clk_net eq "NULL"} { utl::error FLW 932 "No net clk." }

# the clock pin's place
set pin_x 0
set pin_y 0
foreach bterm [$clk_net getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}

# loads by group
set groups {west {} east {} slices {}}
foreach iterm [$clk_net getITerms] {
  if {[$iterm isOutputSignal]} { continue }
  set inst [$iterm getInst]
  if {[regexp {^u_slice[0-3]$} [$inst getName]]} {
    dict lappend groups slices $iterm
    continue
  }
  # a load in a channel of the column goes with the nearer side
  set x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
  if {$x < ($column_west + $column_east) / 2.0} {
    dict lappend groups west $iterm
  } else {
    dict lappend groups east $iterm
  }
}

# one root buffer and net per group, the buffers just north of the clock pin
set offset 0
foreach group {west east slices} {
  set loads [dict get $groups $group]
  if {![llength $loads]} { utl::error FLW 934 "No clock loads in group $group." }
  set net [odb::dbNet_create $block clk_$group]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $root_master clkroot_$group]
  $buffer setLocation [expr {$pin_x + $offset}] [expr {$pin_y + round(10.0 * $dbu)}]
  $buffer setPlacementStatus PLACED
  incr offset [expr {round(12.0 * $dbu)}]
  [$buffer findITerm A] connect $clk_net
  [$buffer findITerm X] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  utl::info FLW 935 "[llength $loads] core_clk loads behind clkroot_$group."
}

# The tree builder then runs in its own mode, from the clock sources: it builds
# behind the roots and the clock gates and balances the gated trees against
# the rest. Given the roots and the gated nets by -clk_nets instead, it left
# each gated tree unbalanced against its root's other registers (ungated port
# registers up to 1 ns early, run 029); given the gated nets first and the
# roots in a second call, it stripped the gated trees' leaf buffers (75 clock
# buffers over the fanout limit of 8, run 031).
