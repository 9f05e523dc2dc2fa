# Layer digests of the 2.0 layouts, the base of the metal-only 2.1 ECO

.PHONY: base-digest base-digest-write base-digest-case

BASE_DIGEST := eco/base20.digest
BASE_OK := build/eco2/base20.ok
BASE_SOURCE := clean rebuild of release 2.0, commit 0c02f02ea935e0d8e23f882b5cf6031460d43959, in a fresh \
  clone with an empty build folder (make angara_dsk THREADS=8, 2026-12-23), as the GDS of the release run was not kept
DIGEST_RUN := python3 scripts/gds_digest.py --jobs 4

# Both levels are compared, and the stamp is written only when both match.
# The GDS files are not prerequisites, so that make never rebuilds them here.
base-digest:
	@mkdir -p $(dir $(BASE_OK)) && rm -f $(BASE_OK)
	@status=0; for level in dsk_adc angara_dsk; do \
	  $(DIGEST_RUN) compare $(BASE_DIGEST) $$level build/$$level/final.gds || status=1; \
	done; test $$status -eq 0
	@touch $(BASE_OK)

# Run once by hand on the 2.0 layouts
base-digest-write:
	$(DIGEST_RUN) write $(BASE_DIGEST) --source "$(BASE_SOURCE)" \
	  dsk_adc=build/dsk_adc/final.gds angara_dsk=build/angara_dsk/final.gds

# A Metal4 shape moved in a copy of the partition must fail the compare on
# Metal4 and no other layer
base-digest-case:
	@mkdir -p build/eco2/case
	python3 tests/cases/base_digest/metal4_shift.py build/dsk_adc/final.gds build/eco2/case/dsk_adc.gds
	@$(DIGEST_RUN) compare $(BASE_DIGEST) dsk_adc build/eco2/case/dsk_adc.gds > build/eco2/case/compare.log 2>&1; \
	  test $$? -eq 1 && test `grep -c '^DIFF' build/eco2/case/compare.log` -eq 1 \
	  && grep -q '^DIFF dsk_adc Metal4\.drawing 50/0: ' build/eco2/case/compare.log \
	  || { cat build/eco2/case/compare.log; exit 1; }
	@cat build/eco2/case/compare.log
	@echo "the moved Metal4 shape failed the compare on Metal4 alone, as expected"
