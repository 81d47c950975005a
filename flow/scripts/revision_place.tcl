# Metal revision pairs side by side, ahead of legalization

# The tie-low cell of each bit stands where placement put it, beside the read
# multiplexer, and its unloaded tie-high partner goes next to it in the same
# row. A change of the bit is then one short wire and its vias.
set block [ord::get_db_block]
for {set bit 0} {$bit < 8} {incr bit} {
  set low [$block findInst "u_apb_regs.u_apb.u_metal_revision.g_bit\[$bit\].u_low"]
  set high [$block findInst "u_apb_regs.u_apb.u_metal_revision.g_bit\[$bit\].u_high"]
  lassign [$low getLocation] x y
  $high setLocation [expr {$x + [[$low getMaster] getWidth]}] $y
  $high setPlacementStatus PLACED
}
utl::info FLW 977 "Metal revision pairs placed side by side."
