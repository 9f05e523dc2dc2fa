include = ["signoff/dsk_adc_160.limits.toml", "signoff/common/dsk_adc.toml"]
design = "designs/dsk_adc_160.json"

# 160 MHz grade of the same layout
[vars]
core_period_ns = "6.25"

# Peak window: inside the calibration, the capture buffer writing every cycle
# (derived in doc/plan.rst, Power grid and IR drop; make check-power-window)
[power]
from_ns = 82500
to_ns = 85800
