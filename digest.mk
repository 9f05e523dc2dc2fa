# Layer digests of a base release's layouts, for a metal-only change
#
# A change on a released base commits one digest a layer of each level's
# base GDS (BASE_DIGEST, written by base-digest-write from the release run's
# GDS or a clean rebuild of the release commit, named in BASE_SOURCE), and
# stops before its edit stage unless base-digest passes on the rebuilt base.

.PHONY: base-digest base-digest-write base-digest-case

BASE_DIGEST :=
BASE_SOURCE :=
BASE_OK := build/digest/base.ok
DIGEST_RUN := python3 scripts/gds_digest.py --jobs 4

# Both levels are compared, and the stamp is written only when both match.
# The GDS files are not prerequisites, so that make never rebuilds them here.
base-digest:
	@test -n "$(BASE_DIGEST)" || { echo "base-digest: BASE_DIGEST names no digest file"; exit 1; }
	@mkdir -p $(dir $(BASE_OK)) && rm -f $(BASE_OK)
	@status=0; for level in dsk_adc angara_dsk; do \
	  $(DIGEST_RUN) compare $(BASE_DIGEST) $$level build/$$level/final.gds || status=1; \
	done; test $$status -eq 0
	@touch $(BASE_OK)

base-digest-write:
	@test -n "$(BASE_DIGEST)" && test -n "$(BASE_SOURCE)" \
	  || { echo "base-digest-write: set BASE_DIGEST and BASE_SOURCE"; exit 1; }
	$(DIGEST_RUN) write $(BASE_DIGEST) --source "$(BASE_SOURCE)" \
	  dsk_adc=build/dsk_adc/final.gds angara_dsk=build/angara_dsk/final.gds

# A digest of the partition's own GDS must fail on a copy with one Metal4
# shape moved, on Metal4 and no other layer
base-digest-case: build/dsk_adc/final.gds tests/cases/base_digest/metal4_shift.py scripts/gds_digest.py
	@rm -rf build/checks/digest_case && mkdir -p build/checks/digest_case
	$(DIGEST_RUN) write build/checks/digest_case/base.digest --source "partition GDS of this build" \
	  dsk_adc=build/dsk_adc/final.gds
	python3 tests/cases/base_digest/metal4_shift.py build/dsk_adc/final.gds build/checks/digest_case/dsk_adc.gds
	@$(DIGEST_RUN) compare build/checks/digest_case/base.digest dsk_adc build/checks/digest_case/dsk_adc.gds \
	  > build/checks/digest_case/compare.log 2>&1; \
	  test $$? -eq 1 && test `grep -c '^DIFF' build/checks/digest_case/compare.log` -eq 1 \
	  && grep -q '^DIFF dsk_adc Metal4\.drawing 50/0: ' build/checks/digest_case/compare.log \
	  || { cat build/checks/digest_case/compare.log; exit 1; }
	@cat build/checks/digest_case/compare.log
	@echo "the moved Metal4 shape failed the compare on Metal4 alone, as expected"
