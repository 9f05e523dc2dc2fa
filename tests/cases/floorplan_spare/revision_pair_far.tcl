# expect: MISS 1 revision bits not within 10.0 um of their first register
# One revision pair moves five rows up, away from its register
foreach kind {hi lo} {
  set inst [$block_db findInst "u_regs.u_revision.g_bit\\\[1\\\].u_tie$kind"]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + 5 * 3780}]
  $inst setPlacementStatus FIRM
}
