include = ["signoff/dsk_adc_160.limits.toml", "signoff/common/dsk_adc.toml"]
design = "designs/dsk_adc_160.json"

# 160 MHz grade of the same layout
[vars]
core_period_ns = "6.25"

# Peak window: the workload's second calibration, on committed filter rows,
# the capture buffer writing every cycle (derived in Angara-DSK specification,
# IR drop; make check-power-window)
[power]
from_ns = 112750
to_ns = 116450
