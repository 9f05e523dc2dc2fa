# Checks run on every landing

.PHONY: ci ci-bench ci-early ci-top-check

ci: ci-bench ci-flow equiv check-floorplan-case ci-early ci-top-check top-check-case

# CI takes the top only through placement
ci-top-check: top-check

# The partition is tested where it stands, so its bench is the top's
ci-bench:
	signoff run signoff/angara_dsk.toml --only lock,design,bench,mutants,coverage --out build/ci/angara_dsk_bench
	signoff run signoff/dsk_adc.toml --only lock,design,bench --out build/ci/dsk_adc_bench

# The top's early run times the partition through its views, so the
# partition is taken to its routed views first
ci-early: build/dsk_adc/3_place.odb build/angara_dsk/synth.v \
  build/dsk_adc/dsk_adc.lef $(foreach corner,$(CORNERS),build/dsk_adc/dsk_adc_$(corner).lib)
	signoff run signoff/dsk_adc.toml --early build/dsk_adc/3_place.def --out build/ci/dsk_adc_early
	signoff run signoff/angara_dsk.toml --early build/angara_dsk/synth.v --out build/ci/angara_dsk_early
