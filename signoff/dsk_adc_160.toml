include = ["signoff/dsk_adc_160.limits.toml", "signoff/common/dsk_adc.toml"]
design = "designs/dsk_adc_160.json"

# 160 MHz grade of the same layout
[vars]
core_period_ns = "6.25"
