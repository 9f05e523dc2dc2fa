# dsk_adc memory BIST mode, at speed on the functional clocks

set sdc_dir [file dirname [info script]]
source $sdc_dir/period.sdc
source $sdc_dir/clocks.sdc

# Scan off, so the clock muxes pass each domain's own clock
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $sdc_dir/boundary.sdc
source /opt/signoff/sdc.tcl

source $sdc_dir/link.sdc
source $sdc_dir/core.sdc
source $sdc_dir/ring.sdc
