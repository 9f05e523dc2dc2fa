# expect: MISS 1 spare outputs drive a net
# expect: MISS 1 spare inputs not tied low
# One spare inverter drives a spare gate in place of its tie
set net [odb::dbNet_create $block_db spare_case_used]
[[$block_db findInst spare_c05_inv_0] findITerm Y] connect $net
set input [[$block_db findInst spare_c05_nand2_0] findITerm A]
$input disconnect
$input connect $net
