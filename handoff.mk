# Hand-off of angara_dsk to chip integration

.PHONY: handoff handoff-files handoff-reports handoff-reads spare-reports handoff-read-abstract handoff-read-arcs \
  handoff-read-spef handoff-read-gds handoff-read-cases handoff-insertion handoff-sdc handoff-sdc-case mask-list-case

HANDOFF_READS := $(HANDOFF)/reads
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift mbist
HANDOFF_READ_CORNERS := slow fast

# Masks of a metal-only change, for each level in MASK_LEVELS: the layers
# whose digest differs between the base release's GDS and the new one. Only
# the layers of MASK_ALLOWED may differ, and at least one must.
MASK_LEVELS :=
MASK_ALLOWED := Metal1 Via1 Metal2 Via2 Metal3
MASK_BASE_RELEASE := $(RELEASE)
MASK_BASE_dsk_adc := build/dsk_adc/final.gds
MASK_BASE_angara_dsk := build/angara_dsk/final.gds
MASK_NEW_dsk_adc = $(PART_BUILD)/final.gds
MASK_NEW_angara_dsk = $(TOP_BUILD)/final.gds
MASK_DIGEST := python3 scripts/gds_digest.py --jobs 4

# Views, exit reports and the integrator's reads, from the routed levels.
# The second make starts once every level is built, so that its rules see
# the finished layouts.
handoff: $(TOP_TARGET)
	$(MAKE) handoff-files handoff-reports handoff-reads
	$(MAKE) $(HANDOFF)/MANIFEST

# Constraints of each mode at each grade, named angara_dsk_MODE_GRADE.sdc
HANDOFF_SDCS := $(foreach grade,$(GRADES),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/angara_dsk_$(mode)_$(grade).sdc))

handoff-files: $(HANDOFF)/angara_dsk.gds $(HANDOFF)/angara_dsk.lef $(HANDOFF)/angara_dsk.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/angara_dsk_$(corner).lib \
    $(HANDOFF)/angara_dsk_$(corner).spef $(HANDOFF)/dsk_adc_$(corner).spef) \
  $(HANDOFF_SDCS)

# EM and IR at 1.25 times each grade's peak power, trunk widths, BIST on the
# final netlists, insertion at each corner and the instance counts
handoff-reports: check-ir-em check-trunks mbist-final handoff-insertion $(HANDOFF)/reports/instances.rpt \
  $(HANDOFF)/reports/spares_dsk_adc.rpt $(HANDOFF)/reports/spares_angara_dsk.rpt \
  $(foreach level,$(MASK_LEVELS),$(HANDOFF)/reports/masks_$(level).rpt)

handoff-reads: handoff-read-abstract handoff-read-arcs handoff-read-spef handoff-read-gds handoff-sdc

# Contents with their checksums and the commit they were built from
$(HANDOFF)/MANIFEST: FORCE
	@{ echo "# angara_dsk release $(RELEASE) hand-off, built from commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- . || echo ', with changes not committed')"; \
	  echo "# signed off at $(foreach grade,$(GRADES),$(grade) MHz ($(GRADE_PERIOD_$(grade)) ns)$(if $(filter-out $(lastword $(GRADES)),$(grade)), and)); files of one grade end in _133 or _160"; \
	  cd $(HANDOFF) && { find . -maxdepth 1 -type f \( -name '*.gds' -o -name '*.lef' -o -name '*.lib' \
	    -o -name '*.v' -o -name '*.spef' -o -name '*.sdc' \); \
	    find reports reads -type f -name '*.rpt' ! -name '*.annotation.rpt'; } | sort | xargs sha256sum; \
	} > $@
	@cat $@

# IR results of each level's last sign-off run at a grade, or of a power and
# IR run when the layout is newer. The top's power counts the partition's own
# run of the same grade.
define grade_ir_rules
$(SO_dsk_adc_$(1))/ir/VSS.voltage.csv: $(PART_BUILD)/final.def $(PART_BUILD)/final.gds
	signoff run $$(signoff_jobs) signoff/$(PART_SIGNOFF)$(GRADE_CONFIG_$(1)).toml --only power,ir --out $(SO_dsk_adc_$(1))

$(SO_angara_dsk_$(1))/ir/VSS.voltage.csv: $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds \
  $(SO_dsk_adc_$(1))/ir/VSS.voltage.csv
	signoff run $$(signoff_jobs) signoff/$(TOP_SIGNOFF)$(GRADE_CONFIG_$(1)).toml --only power,ir --out $(SO_angara_dsk_$(1))

check-ir-em-$(1): $(SO_dsk_adc_$(1))/ir/VSS.voltage.csv $(SO_angara_dsk_$(1))/ir/VSS.voltage.csv
endef
$(foreach grade,$(GRADES),$(eval $(call grade_ir_rules,$(grade))))

# Views
$(HANDOFF)/angara_dsk.gds: $(TOP_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/angara_dsk.lef: $(TOP_BUILD)/angara_dsk.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/angara_dsk_%.lib: $(TOP_BUILD)/angara_dsk_%.lib
	@mkdir -p $(@D)
	cp $< $@

# The partition's module goes ahead of the top's, so the file reads in one pass
$(HANDOFF)/angara_dsk.v: $(PART_BUILD)/final.v $(TOP_BUILD)/final.v
	@mkdir -p $(@D)
	cat $^ > $@

# The top's parasitics stop at the partitions' pins, and each partition
# instance reads the partition's file under its own path
$(HANDOFF)/angara_dsk_%.spef: $(TOP_BUILD)/final.def
	@mkdir -p $(@D)
	cp $(TOP_BUILD)/final_$*.spef $@

$(HANDOFF)/dsk_adc_%.spef: $(PART_BUILD)/final.def
	@mkdir -p $(@D)
	cp $(PART_BUILD)/final_$*.spef $@

# Each view read as the integrator reads it

handoff-read-abstract: $(HANDOFF)/angara_dsk.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/angara_dsk_$(corner).lib)
	@mkdir -p $(HANDOFF_READS)
	@for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF=$(HANDOFF) BLOCK=angara_dsk CORNER=$$corner REPORT=$(HANDOFF_READS)/abstract_$$corner.rpt \
	  $(OPENROAD_RUN) scripts/handoff_read_abstract.tcl > $(HANDOFF_READS)/abstract_$$corner.log 2>&1 \
	  || { tail -20 $(HANDOFF_READS)/abstract_$$corner.log; exit 1; }; \
	  grep '^PASS' $(HANDOFF_READS)/abstract_$$corner.log || exit 1; \
	done

# The model's port arcs against the full netlist at each corner
handoff-read-arcs: handoff-read-abstract $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/angara_dsk_$(corner).spef)
	@for corner in $(HANDOFF_CORNERS); do \
	  $(part_views_env)HANDOFF=$(HANDOFF) TOP_BUILD=$(TOP_BUILD) CORNER=$$corner DERATE=1 REPORT=$(HANDOFF_READS)/arcs_$$corner.rpt \
	  ABSTRACT_REPORT=$(HANDOFF_READS)/abstract_$$corner.rpt \
	  $(STA_RUN) scripts/handoff_read_arcs.tcl > $(HANDOFF_READS)/arcs_$$corner.log 2>&1; \
	  grep -E '^(PASS|FAIL)' $(HANDOFF_READS)/arcs_$$corner.log || { tail -20 $(HANDOFF_READS)/arcs_$$corner.log; exit 1; }; \
	  grep -q '^PASS' $(HANDOFF_READS)/arcs_$$corner.log || exit 1; \
	done

# The parasitics against the netlist, with no warning from the reader
handoff-read-spef: $(HANDOFF)/angara_dsk.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/angara_dsk_$(corner).spef \
  $(HANDOFF)/dsk_adc_$(corner).spef)
	@mkdir -p $(HANDOFF_READS)
	@for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF=$(HANDOFF) CORNER=$$corner REPORT=$(HANDOFF_READS)/spef_$$corner.rpt \
	  $(STA_RUN) scripts/handoff_read_spef.tcl > $(HANDOFF_READS)/spef_$$corner.log 2>&1; \
	  grep -E '^(PASS|FAIL)' $(HANDOFF_READS)/spef_$$corner.log || { tail -20 $(HANDOFF_READS)/spef_$$corner.log; exit 1; }; \
	  grep -q '^PASS' $(HANDOFF_READS)/spef_$$corner.log || exit 1; \
	  ! grep -i 'warning' $(HANDOFF_READS)/spef_$$corner.log || exit 1; \
	done

handoff-read-gds: $(HANDOFF)/angara_dsk.gds $(HANDOFF)/angara_dsk.lef $(PART_BUILD)/dsk_adc.lef
	@mkdir -p $(HANDOFF_READS)
	python3 scripts/handoff_read_gds.py --gds $(HANDOFF)/angara_dsk.gds --lef $(HANDOFF)/angara_dsk.lef \
	  --partition-lef $(PART_BUILD)/dsk_adc.lef --report $(HANDOFF_READS)/gds.rpt

# Each read must fail on a bad view with its own line
HANDOFF_CASES := build/checks/handoff_cases

handoff-read-cases: handoff-read-abstract handoff-files
	@mkdir -p $(HANDOFF_CASES)
	@sed -f tests/cases/handoff/drop_pin.sed $(HANDOFF)/angara_dsk.lef > $(HANDOFF_CASES)/angara_dsk.lef
	@cp $(HANDOFF)/angara_dsk_slow.lib $(HANDOFF_CASES)/
	@! cmp -s $(HANDOFF)/angara_dsk.lef $(HANDOFF_CASES)/angara_dsk.lef
	@$(call expect_fail,HANDOFF=$(HANDOFF_CASES) BLOCK=angara_dsk CORNER=slow REPORT=$(HANDOFF_CASES)/abstract.rpt \
	  $(OPENROAD_RUN) scripts/handoff_read_abstract.tcl,$(HANDOFF_CASES)/abstract.log,FAIL handoff_read_abstract: pins differ)
	@sed -f tests/cases/handoff/shift_arc.sed $(HANDOFF_READS)/abstract_slow.rpt > $(HANDOFF_CASES)/abstract_shifted.rpt
	@$(call expect_fail,HANDOFF=$(HANDOFF) TOP_BUILD=$(TOP_BUILD) CORNER=slow DERATE=1 REPORT=$(HANDOFF_CASES)/arcs.rpt \
	  ABSTRACT_REPORT=$(HANDOFF_CASES)/abstract_shifted.rpt $(STA_RUN) scripts/handoff_read_arcs.tcl,$(HANDOFF_CASES)/arcs.log,FAIL handoff_read_arcs: model and netlist differ)
	@awk -f tests/cases/handoff/drop_net.awk $(HANDOFF)/dsk_adc_slow.spef > $(HANDOFF_CASES)/dsk_adc_slow.spef
	@$(call expect_fail,HANDOFF=$(HANDOFF) CORNER=slow REPORT=$(HANDOFF_CASES)/spef.rpt \
	  PARTITION_SPEF=$(HANDOFF_CASES)/dsk_adc_slow.spef $(STA_RUN) scripts/handoff_read_spef.tcl,$(HANDOFF_CASES)/spef.log,drivers lack parasitics)
	@$(call expect_fail,python3 scripts/handoff_read_gds.py --gds build/dsk_adc/final.gds --lef $(HANDOFF)/angara_dsk.lef \
	  --partition-lef build/dsk_adc/dsk_adc.lef --report $(HANDOFF_CASES)/gds.rpt,$(HANDOFF_CASES)/gds.log,top cells are)
	@echo "every bad hand-off view failed its read"

# Clock insertion at each corner, on the hand-off netlist and parasitics
handoff-insertion: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/angara_dsk_$(corner).spef $(HANDOFF)/dsk_adc_$(corner).spef)
	@mkdir -p $(HANDOFF)/reports $(HANDOFF_READS)
	@for corner in $(HANDOFF_CORNERS); do \
	  LEVEL=angara_dsk CORNER=$$corner CLOCK_PORTS="$(angara_dsk_CLOCKS)" PARTITION_CLOCK_PORTS="$(dsk_adc_CLOCKS)" \
	  TOP_NETLIST=$(TOP_BUILD)/final.v TOP_SPEF=$(HANDOFF)/angara_dsk_$$corner.spef \
	  PARTITION_NETLIST=$(PART_BUILD)/final.v PARTITION_SPEF=$(HANDOFF)/dsk_adc_$$corner.spef \
	  REPORT=$(HANDOFF)/reports/insertion_$$corner.rpt $(STA_RUN) scripts/insertion.tcl \
	  > $(HANDOFF_READS)/insertion_$$corner.log 2>&1; \
	  grep -E '^(PASS|FAIL)' $(HANDOFF_READS)/insertion_$$corner.log || { tail -20 $(HANDOFF_READS)/insertion_$$corner.log; exit 1; }; \
	  grep -q '^PASS' $(HANDOFF_READS)/insertion_$$corner.log || exit 1; \
	done

# Placed instances of each level by kind, fillers, decaps and spares apart
$(HANDOFF)/reports/instances.rpt: $(PART_BUILD)/final.def $(TOP_BUILD)/final.def
	@mkdir -p $(@D)
	@{ echo "# placed instances by level, from the final DEFs"; \
	  for pair in dsk_adc:$(PART_BUILD)/final.def angara_dsk:$(TOP_BUILD)/final.def; do \
	    level=$${pair%%:*}; def=$${pair#*:}; \
	    awk -v level=$$level '/^COMPONENTS/ { inside = 1; next } /^END COMPONENTS/ { inside = 0 } \
	      inside && /^ *- / { kind = "cells"; \
	        if ($$3 ~ /^sg13g2_fill_/) kind = "fillers"; \
	        else if ($$3 ~ /^sg13g2_decap_/) kind = "decaps"; \
	        else if ($$2 ~ /^spare_/) kind = "spare cells"; \
	        else if ($$3 ~ /^sg13g2_antennanp/) kind = "antenna diodes"; \
	        else if ($$3 ~ /^RM_IHPSG13_/) kind = "SRAM macros"; \
	        else if ($$3 == "dsk_adc") kind = "partitions"; \
	        count[kind]++ } \
	      END { for (kind in count) printf "%s %s %d\n", level, kind, count[kind] }' $$def | sort; \
	  done; } > $@
	@cat $@

# Spare and revision cells of each level, from its final database
$(HANDOFF)/reports/spares_dsk_adc.rpt: $(PART_BUILD)/6_final.odb scripts/spare_report.tcl $(PART_USED_SPARES)
	SPARE_REPORT=$@ $(call used_env,SPARE_USED,$(PART_USED_SPARES))$(call pnr_run_in,dsk_adc,$(PART_BUILD),scripts/spare_report.tcl,$(PART_BUILD)/spare_report.log)

$(HANDOFF)/reports/spares_angara_dsk.rpt: $(TOP_BUILD)/6_final.odb scripts/spare_report.tcl $(TOP_USED_SPARES)
	SPARE_REPORT=$@ $(call used_env,SPARE_USED,$(TOP_USED_SPARES))$(part_views_env)$(call pnr_run_in,angara_dsk,$(TOP_BUILD),scripts/spare_report.tcl,$(TOP_BUILD)/spare_report.log)

spare-reports: $(HANDOFF)/reports/spares_dsk_adc.rpt $(HANDOFF)/reports/spares_angara_dsk.rpt

# Mask list of one level. The base GDS is no prerequisite, so that make never
# rebuilds the frozen layout here, and a missing one fails the digest.
define mask_rule
$(HANDOFF)/reports/masks_$(1).rpt: $(MASK_NEW_$(1)) scripts/gds_digest.py
	@mkdir -p $$(@D) $(CHECKS)
	@$(MASK_DIGEST) diff --allow $(subst $(space),$(comma),$(MASK_ALLOWED)) $(1) $(MASK_BASE_$(1)) $(MASK_NEW_$(1)) \
	  > $(CHECKS)/masks_$(1).log 2>&1; status=$$$$?; \
	  changed=$$$$(sed -n 's/^layers changed: //p' $(CHECKS)/masks_$(1).log); \
	  if [ $$$$status -ne 0 ] || [ -z "$$$$changed" ]; then cat $(CHECKS)/masks_$(1).log; \
	    echo "FAIL masks $(1): the digest compare failed, see $(CHECKS)/masks_$(1).log"; exit 1; fi; \
	  if [ "$$$$changed" = none ]; then echo "FAIL masks $(1): no layer differs from release $(MASK_BASE_RELEASE)"; exit 1; fi; \
	  { echo "# masks of $(1) for release $(RELEASE): layers whose digest differs between"; \
	    echo "# $(MASK_BASE_$(1)) (release $(MASK_BASE_RELEASE)) and $(MASK_NEW_$(1))"; \
	    grep '^DIFF' $(CHECKS)/masks_$(1).log; \
	    echo "PASS masks $(1): $$$$changed, within $(MASK_ALLOWED)"; } > $$@
	@cat $$@
endef
$(foreach level,$(MASK_LEVELS),$(eval $(call mask_rule,$(level))))

# A Metal4 shape moved in a copy of the changed partition must fail its mask
# list on Metal4
mask-list-case: $(MASK_NEW_dsk_adc) tests/cases/base_digest/metal4_shift.py scripts/gds_digest.py
	@mkdir -p $(CHECKS)/mask_case
	python3 tests/cases/base_digest/metal4_shift.py $(MASK_NEW_dsk_adc) $(CHECKS)/mask_case/dsk_adc.gds
	@$(call expect_fail,$(MAKE) --no-print-directory $(CHECKS)/mask_case/reports/masks_dsk_adc.rpt \
	  HANDOFF=$(CHECKS)/mask_case CHECKS=$(CHECKS)/mask_case MASK_LEVELS=dsk_adc \
	  MASK_NEW_dsk_adc=$(CHECKS)/mask_case/dsk_adc.gds,\
	  $(CHECKS)/mask_case/masks.log,FAIL gds_digest: Metal4 changed)
	@grep '^FAIL' $(CHECKS)/mask_case/masks.log
	@echo "the moved Metal4 shape failed the mask list as expected"

# Constraints of each mode at each grade, resolved on the routed top so that
# they read without the sign-off procs. The stem is MODE_GRADE.
sdc_mode = $(word 1,$(subst _, ,$(1)))
sdc_grade = $(word 2,$(subst _, ,$(1)))

$(HANDOFF_SDCS): $(HANDOFF)/angara_dsk_%.sdc: $(call sdc_files,angara_dsk) $(TOP_BUILD)/final.v $(PART_BUILD)/dsk_adc.lef \
  $(foreach corner,$(CORNERS),$(PART_BUILD)/dsk_adc_$(corner).lib) \
  flow/scripts/handoff_sdc.tcl flow/lib/kit.tcl flow/angara_dsk/setup.tcl
	@mkdir -p $(@D)
	CORE_PERIOD_NS=$(GRADE_PERIOD_$(call sdc_grade,$*)) $(part_views_env)LEVEL=angara_dsk TOP_BUILD=$(TOP_BUILD) \
	  MODE=$(call sdc_mode,$*) CORNERS="$(CORNERS)" SDC_PROCS=$(SDC_PROCS) OUT=$@ \
	  $(OPENROAD_RUN) flow/scripts/handoff_sdc.tcl > $(@:.sdc=.log) 2>&1 \
	  || { grep '^FAIL' $(@:.sdc=.log) || tail -20 $(@:.sdc=.log); exit 1; }
	@grep '^REFERENCE' $(@:.sdc=.log)

# Read check of one mode at one corner and period:
# $(call handoff_read,MODE,CORNER,SDC,STEM,PERIOD)
# The mode's own constraints are timed first at the period, with the sign-off
# procs, and the hand-off SDC is then read in a plain timer and compared with them.
handoff_read = rm -f $(4).tsv $(4).rpt; \
  CORE_PERIOD_NS=$(5) $(part_views_env)LEVEL=angara_dsk TOP_BUILD=$(TOP_BUILD) MODE=$(1) CORNER=$(2) SIDE=original FIGURES=$(4).tsv \
  $(OPENROAD_RUN) flow/scripts/handoff_sdc_read.tcl > $(4)_original.out 2>&1 \
  || { grep '^FAIL' $(4)_original.out || echo "FAIL handoff_sdc_read $(1) $(2): original session, see $(4)_original.out"; false; } \
  && { CORE_PERIOD_NS=$(5) $(part_views_env)LEVEL=angara_dsk TOP_BUILD=$(TOP_BUILD) MODE=$(1) CORNER=$(2) SIDE=handoff SDC=$(3) FIGURES=$(4).tsv LOG=$(4).rpt \
  $(STA_RUN) flow/scripts/handoff_sdc_read.tcl > $(4)_handoff.out 2>&1; verdict=$$?; \
  grep -E '^(PASS|FAIL)' $(4)_handoff.out || echo "FAIL handoff_sdc_read $(1) $(2): no verdict, see $(4)_handoff.out"; \
  test $$verdict -eq 0 && grep -q '^PASS' $(4)_handoff.out; }

# Every mode of both grades at the read corners, each grade's SDC against its
# own period
handoff-sdc: $(HANDOFF_SDCS)
	@mkdir -p $(HANDOFF)/reads
	@status=0; for pair in $(foreach grade,$(GRADES),$(grade):$(GRADE_PERIOD_$(grade))); do \
	  grade=$${pair%%:*}; period=$${pair#*:}; echo "$$grade MHz grade, $$period ns"; \
	  for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_READ_CORNERS); do \
	    { $(call handoff_read,$$mode,$$corner,$(HANDOFF)/angara_dsk_$${mode}_$$grade.sdc,$(HANDOFF)/reads/$${mode}_$${corner}_$$grade,$$period); } \
	    || status=1; \
	  done; done; \
	done; exit $$status

# A reference pin that the netlist lacks must stop the read check, and so
# must the 133 MHz grade's constraints read against the 160 MHz period
handoff-sdc-case: $(HANDOFF)/angara_dsk_func_133.sdc
	@mkdir -p $(HANDOFF)/case
	@sed -f tests/cases/handoff_sdc/renamed_reference_pin.sed $< > $(HANDOFF)/case/angara_dsk_func_133.sdc
	@! cmp -s $< $(HANDOFF)/case/angara_dsk_func_133.sdc || { echo "the case renamed no pin"; exit 1; }
	@$(call expect_fail,{ $(call handoff_read,func,slow,$(HANDOFF)/case/angara_dsk_func_133.sdc,$(HANDOFF)/case/func_slow,$(GRADE_PERIOD_133)); },$(HANDOFF)/case/func_slow.out,FAIL handoff_sdc_read func slow: read_sdc .* warned: .*pin .renamed_.* not found)
	@echo "the renamed reference pin failed as expected"
	@$(call expect_fail,{ $(call handoff_read,func,slow,$<,$(HANDOFF)/case/func_slow_grade,$(GRADE_PERIOD_160)); },$(HANDOFF)/case/func_slow_grade.out,FAIL handoff_sdc_read func slow: setup of core_clk differs by)
	@echo "the 133 MHz constraints failed against the 160 MHz period as expected"
