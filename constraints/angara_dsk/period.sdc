# Core and link clock period of the speed grade

# The flow and every sign-off mode set CORE_PERIOD_NS (7.52 ns for 133 MHz, 6.25 ns
# for 160 MHz). Without it the constraints stop, so that no run times one grade
# against another grade's period.
if {![info exists ::env(CORE_PERIOD_NS)] || ![string is double -strict $::env(CORE_PERIOD_NS)] || $::env(CORE_PERIOD_NS) <= 0} {
  error "CORE_PERIOD_NS must give the core and link clock period in ns (7.52 or 6.25)"
}
set core_period $::env(CORE_PERIOD_NS)
