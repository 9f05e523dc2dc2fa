include = ["signoff/dsk_adc.limits.toml", "signoff/common/dsk_adc.toml"]
design = "designs/dsk_adc.json"

# 133 MHz grade: core and link clock period in ns, which every mode hands to
# the constraints
[vars]
core_period_ns = "7.52"

# Peak window: the workload's second calibration, on committed filter rows,
# the capture buffer writing every cycle (derived in Angara-DSK specification,
# IR drop; make check-power-window)
[power]
from_ns = 113900
to_ns = 117600
