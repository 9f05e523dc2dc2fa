# The first reference pin, on one line only, gets an instance name that the netlist lacks
0,/-reference_pin \[get_pins {/s//-reference_pin [get_pins {renamed_/
