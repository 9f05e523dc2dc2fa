include = ["signoff/angara_dsk_160.limits.toml", "signoff/common/angara_dsk.toml"]
design = "designs/angara_dsk_160.json"

# 160 MHz grade of the same layout
[vars]
core_period_ns = "6.25"

# The partition's run of this grade gives its power and its verdict, so the
# other grade's newer run on the same layout is never taken instead
[[macro]]
name = "dsk_adc"
lef = "build/dsk_adc/dsk_adc.lef"
gds = "build/dsk_adc/final.gds"
lib = { slow = "build/dsk_adc/dsk_adc_slow.lib", typical = "build/dsk_adc/dsk_adc_typ.lib", fast = "build/dsk_adc/dsk_adc_fast.lib" }
report = "build/signoff/dsk_adc_160/report.json"

# Peak window: the workload's second calibration, on committed filter rows,
# the capture buffer writing every cycle (derived in Angara-DSK specification,
# IR drop; make check-power-window)
[power]
from_ns = 112750
to_ns = 116450
