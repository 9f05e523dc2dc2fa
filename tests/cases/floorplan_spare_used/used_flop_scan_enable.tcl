# expect: MISS 1 spare inputs not tied low in their cluster
# expect: spare spare_c13_flop_0/SCE is on u_link_fifo.draining, not a tie of c13
# The used flop's scan enable leaves its tie
set input [[$block_db findInst spare_c13_flop_0] findITerm SCE]
$input disconnect
$input connect [$block_db findNet u_link_fifo.draining]
