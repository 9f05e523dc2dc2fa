# dsk_adc ECO on the routed partition

source flow/scripts/eco_round.tcl
