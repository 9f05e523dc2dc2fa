# Power-recovery trial at 6.25 ns (160 MHz). Each candidate is one or more
# patches (trial/NAME.patch, names joined by +) on a copy of the committed
# tree, built through the final stage in build/trial160/CANDIDATE, with the
# sign-off's power at the peak window, the power tables and the timing by
# path class at global route and after the final stage. The candidate named
# base takes no patch. Release 3.0's trial to global route ran from an
# earlier form of this file (commit 40c3792). The patches apply to the
# release 3.0 tree (commit c0b0a85), which TRIAL_COMMIT names.
#
#   make trial160 TRIAL_CANDIDATES="base gate_fir gate_fir+spare_clock"

.PHONY: trial160

TRIAL := build/trial160
TRIAL_CANDIDATES ?= base
TRIAL_THREADS ?= $(THREADS)
TRIAL_COMMIT ?= c0b0a85

# Normal streaming after the commit, with the solved coefficients and delays
# and the capture buffer writing: the run's busiest stretch at 6.25 ns
TRIAL_AFTER_NS := 94000 112000

trial_patches = $(if $(filter base,$(1)),,$(foreach patch,$(subst +, ,$(1)),trial/$(patch).patch))

trial160: $(foreach candidate,$(TRIAL_CANDIDATES),$(TRIAL)/$(candidate)/summary.txt)

# The copy holds the committed files of TRIAL_COMMIT only, so that a
# candidate rebuilds from the repository; stage keys inside it keep a rerun
# to the stages a patch changed
$(TRIAL)/%/summary.txt: FORCE
	@test -n "$(THREADS)" || { echo "trial160: set THREADS"; exit 1; }
	@for patch in $(call trial_patches,$*); do \
	  test -f $$patch || { echo "trial160: no $$patch"; exit 1; }; done
	rm -rf $(TRIAL)/$*/src && mkdir -p $(TRIAL)/$*/src $(TRIAL)/$*/build
	git archive $(TRIAL_COMMIT) | tar -x -C $(TRIAL)/$*/src
	ln -s ../build $(TRIAL)/$*/src/build
	for patch in $(call trial_patches,$*); do \
	  (cd $(TRIAL)/$*/src && git apply $(CURDIR)/$$patch) || exit 1; done
	$(MAKE) -C $(TRIAL)/$*/src angara_dsk THREADS=$(TRIAL_THREADS) CORE_PERIOD_NS=6.25 \
	  > $(TRIAL)/$*/flow.log 2>&1 || { tail -30 $(TRIAL)/$*/flow.log; exit 1; }
	cd $(TRIAL)/$*/src && signoff run signoff/dsk_adc_160.toml -j $(TRIAL_THREADS) --only power,lvs,ir \
	  > ../dsk_adc_160.log 2>&1; grep -q '^PASS  power' ../dsk_adc_160.log || { tail -20 ../dsk_adc_160.log; exit 1; }
	cd $(TRIAL)/$*/src && signoff run signoff/angara_dsk_160.toml -j $(TRIAL_THREADS) --only power,ir \
	  > ../angara_dsk_160.log 2>&1; grep -q '^PASS  power' ../angara_dsk_160.log || { tail -20 ../angara_dsk_160.log; exit 1; }
	cd $(TRIAL)/$*/src && sed -e 's/^from_ns = .*/from_ns = $(word 1,$(TRIAL_AFTER_NS))/' \
	  -e 's/^to_ns = .*/to_ns = $(word 2,$(TRIAL_AFTER_NS))/' signoff/dsk_adc_160.toml > signoff/after_dsk_adc_160.toml && \
	  sed -e 's/^from_ns = .*/from_ns = $(word 1,$(TRIAL_AFTER_NS))/' -e 's/^to_ns = .*/to_ns = $(word 2,$(TRIAL_AFTER_NS))/' \
	  -e 's#build/signoff/dsk_adc_160/report.json#build/signoff/after_dsk_adc_160/report.json#' \
	  signoff/angara_dsk_160.toml > signoff/after_angara_dsk_160.toml
	cd $(TRIAL)/$*/src && signoff run signoff/after_dsk_adc_160.toml -j $(TRIAL_THREADS) --only power,lvs \
	  > ../after_dsk_adc_160.log 2>&1; grep -q '^PASS  power' ../after_dsk_adc_160.log || { tail -20 ../after_dsk_adc_160.log; exit 1; }
	cd $(TRIAL)/$*/src && signoff run signoff/after_angara_dsk_160.toml -j $(TRIAL_THREADS) --only power,ir \
	  > ../after_angara_dsk_160.log 2>&1; grep -q '^PASS  power' ../after_angara_dsk_160.log || { tail -20 ../after_angara_dsk_160.log; exit 1; }
	$(MAKE) -C $(TRIAL)/$*/src power-tables-160 > $(TRIAL)/$*/tables.log 2>&1 || { tail -20 $(TRIAL)/$*/tables.log; exit 1; }
	python3 scripts/trial_summary.py --candidate $* --build $(TRIAL)/$*/build > $@.new && mv $@.new $@
	cat $@

# Power by unit and class of each candidate against the base candidate's
# (make trial160 TRIAL_CANDIDATES=base first, or TRIAL_BASE_TABLES=folder)
TRIAL_BASE_TABLES ?= $(TRIAL)/base/build/checks

.PHONY: trial160-compare
trial160-compare:
	@for candidate in $(filter-out base,$(TRIAL_CANDIDATES)); do \
	  echo "== $$candidate"; python3 scripts/trial_compare.py --base $(TRIAL_BASE_TABLES) \
	    --candidate $(TRIAL)/$$candidate/build/checks || exit 1; done
