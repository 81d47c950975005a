# Metal revision cells kept as synthesis wrote them

# Each bit of the ID register's metal revision has a tie-high and a tie-low
# cell, and only one of them drives a load. Without dont_touch the floorplan
# step deletes the unloaded one and gives the other's load a new tie, so that
# a change of the bit would need a new cell.
set block [ord::get_db_block]
set kept 0
for {set bit 0} {$bit < 8} {incr bit} {
  foreach {cell pin} {u_high L_HI u_low L_LO} {
    set inst [$block findInst "u_apb_regs.u_apb.u_metal_revision.g_bit\[$bit\].$cell"]
    if {$inst eq "NULL"} {
      utl::error FLW 975 "Metal revision cell $cell of bit $bit is missing."
    }
    $inst setDoNotTouch 1
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_net"]
      [$inst findITerm $pin] connect $net
    }
    $net setDoNotTouch 1
    incr kept
  }
}
utl::info FLW 976 "$kept metal revision cells kept."
