include = ["signoff/dsk_adc.limits.toml", "signoff/common/dsk_adc.toml"]
design = "designs/dsk_adc.json"

# 133 MHz grade: core and link clock period in ns, which every mode hands to
# the constraints
[vars]
core_period_ns = "7.52"
