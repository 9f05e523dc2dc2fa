# expect: MISS 1 spare inputs not tied low in their cluster
# expect: spare spare_c13_nand2_0/A is on u_link_fifo.error, not a tie of c13
# A free spare of the used cluster takes a signal that a used spare reads
set input [[$block_db findInst spare_c13_nand2_0] findITerm A]
$input disconnect
$input connect [$block_db findNet u_link_fifo.error]
