# expect: MISS 1 revision pair faults, cells apart, in two rows or not fixed
# The tie-high cell of one revision bit moves two sites away from its twin
set inst [$block_db findInst {u_regs.u_revision.g_bit\[0\].u_tiehi}]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 960}] $y
$inst setPlacementStatus FIRM
