# angara_dsk ECO on the routed top

source flow/scripts/eco_round.tcl
