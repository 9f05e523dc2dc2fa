# Angara-DSK implementation

.DEFAULT_GOAL := ci-flow
.DELETE_ON_ERROR:
.PHONY: FORCE ci-flow equiv check-floorplan check-floorplan-case check-floorplan-used-case spare-report-case picture \
  spare-report-used-case top-place top-check top-check-case top-picture dsk_adc angara_dsk signoff clean

include tools/tools.mk

# Speed grade
# Core and link clock period in ns, 7.52 for 133 MHz and 6.25 for 160 MHz. The
# layout is built at 6.25 ns and signed off at both grades. The constraints
# take the period from the environment and stop without it.
CORE_PERIOD_NS ?= 6.25
ifeq ($(strip $(CORE_PERIOD_NS)),)
$(error CORE_PERIOD_NS is empty: give the core and link clock period in ns, 7.52 or 6.25)
endif
export CORE_PERIOD_NS

# The top's own checks and the hand-off read the routed top. Releases 1.0,
# 1.1, 2.0 and 2.1 are rebuilt from their own commits (README).
RELEASE := 3.1
TOP_BUILD := build/angara_dsk
TOP_SIGNOFF := angara_dsk
TOP_SCAN_REPORT := build/angara_dsk/place.log
TOP_CHECK_DEF := build/angara_dsk/3_place.def
TOP_CHECK_MADE := build/angara_dsk/3_place.odb
TOP_SUPPLY_TAPS := build/angara_dsk/supply_taps.txt
TOP_TARGET := angara_dsk
HANDOFF := build/handoff
CHECKS := build/checks

# The partition's layout, views and sign-off run that the checks and the
# hand-off read. A layout after a metal-only change keeps the scan chains of
# the placement it started from, so the scan report may lie elsewhere.
PART_BUILD := build/dsk_adc
PART_SIGNOFF := dsk_adc
PART_SCAN_REPORT := build/dsk_adc/place.log
PART_CHECK_DEF := build/dsk_adc/3_place.def
PART_CHECK_MADE := build/dsk_adc/3_place.odb
PART_FLOORPLAN_DEF := build/dsk_adc/1_floorplan.def

# Netlists of the four-state reset run
PART_RESET_NETLIST := $(PART_BUILD)/synth.v
TOP_RESET_NETLIST := $(TOP_BUILD)/synth.v

# Lists of the spares that a metal-only change took into the logic, empty
# for a layout without one
PART_USED_SPARES :=
TOP_USED_SPARES :=

# Settings that only a run on another layout passes, so that the commands
# of a run on the default layouts stay as they are
part_views_env = $(if $(filter-out build/dsk_adc,$(PART_BUILD)),FLOW_PARTITION_BUILD=$(PART_BUILD) )
used_env = $(if $(2),$(1)=$(2) )

# Kit views
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LIB_slow := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SCAN_ENABLE := scan_en
CORNERS := slow typ fast

# The constraints source the sign-off command's procs for port budgets
SDC_PROCS_DIR := /opt/signoff
SDC_PROCS := $(SDC_PROCS_DIR)/sdc.tcl

# Partition
dsk_adc_RTL := $(sort $(wildcard rtl/common/*.sv rtl/adc/*.sv))
dsk_adc_SDC ?= constraints/dsk_adc/func.sdc
dsk_adc_MACROS := RM_IHPSG13_2P_256x16_c2_bm_bist
dsk_adc_PARTITIONS :=
dsk_adc_CLOCKS := core_clk link_clk ring_clk

# Top
angara_dsk_RTL := $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv))
angara_dsk_SDC ?= constraints/angara_dsk/func.sdc
angara_dsk_MACROS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
angara_dsk_PARTITIONS := dsk_adc
angara_dsk_CLOCKS := core_clk link0_clk link1_clk link2_clk link3_clk ring_clk tck

# The standard cells come first, since the first library sets the units
libs_slow = $(CELL_LIB_slow) \
  $(foreach macro,$($(1)_MACROS),$(SRAM_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib) \
  $(foreach part,$($(1)_PARTITIONS),build/$(part)/$(part)_slow.lib)
sdc_files = $(wildcard $(dir $($(1)_SDC))*.sdc) $(SDC_PROCS)
flow_lib = $(wildcard flow/lib/*.tcl) flow/$(1)/setup.tcl
abstract_views = $(foreach part,$($(1)_PARTITIONS),build/$(part)/$(part).lef \
  $(foreach corner,$(CORNERS),build/$(part)/$(part)_$(corner).lib))

# Stage keys
# A key holds the hash of a stage's inputs and the speed grade and changes
# only when one of them does, so a stage reruns only when that happens.
define stage_key
build/$(1)/$(2).key: $(3) FORCE
	@mkdir -p $$(@D)/reports
	@{ echo '$(4)'; echo 'CORE_PERIOD_NS=$$(CORE_PERIOD_NS)'; cat $(3); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Stages of one level
define level_rules
$(call stage_key,$(1),synth,$($(1)_RTL) $(call sdc_files,$(1)) tools/synth.tcl \
  tools/tools.mk $(call libs_slow,$(1)))
$(call stage_key,$(1),floorplan,build/$(1)/synth.v $(call sdc_files,$(1)) \
  $(call flow_lib,$(1)) $(call abstract_views,$(1)) flow/$(1)/floorplan.tcl \
  flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl)
$(call stage_key,$(1),pdn,build/$(1)/1_floorplan.odb $(call flow_lib,$(1)) flow/scripts/pdn.tcl)
$(call stage_key,$(1),place,build/$(1)/2_pdn.odb $(call sdc_files,$(1)) $(call flow_lib,$(1)) \
  flow/scripts/place.tcl flow/scripts/scan_stitch.tcl flow/scripts/macro_branches.tcl \
  flow/scripts/spare_cells.tcl flow/scripts/revision_place.tcl flow/scripts/port_registers.tcl flow/scripts/checks.tcl)

build/$(1)/synth.v: build/$(1)/synth.key
	$$(call synth_run,$(1),$($(1)_SDC),$$@,$(call libs_slow,$(1)),$($(1)_RTL))
	$$(call synth_check,$$@)

build/$(1)/1_floorplan.odb: build/$(1)/floorplan.key
	$$(call pnr_run,$(1),flow/scripts/floorplan.tcl,build/$(1)/floorplan.log)

build/$(1)/2_pdn.odb: build/$(1)/pdn.key
	$$(call pnr_run,$(1),flow/scripts/pdn.tcl,build/$(1)/pdn.log)

build/$(1)/3_place.odb: build/$(1)/place.key
	$$(call pnr_run,$(1),flow/scripts/place.tcl,build/$(1)/place.log)

$(call stage_key,$(1),tree,build/$(1)/3_place.odb $(call sdc_files,$(1)) $(call flow_lib,$(1)) \
  flow/$(1)/clock.tcl flow/scripts/clock.tcl flow/scripts/macro_clocks.tcl flow/scripts/link_clocks.tcl flow/scripts/clock_trunks.tcl)
$(call stage_key,$(1),cts,build/$(1)/4_1_tree.odb $(call sdc_files,$(1)) $(call flow_lib,$(1)) \
  flow/scripts/clock_repair.tcl flow/scripts/hold_margins.tcl flow/scripts/timing_reports.tcl)

build/$(1)/4_1_tree.odb: build/$(1)/tree.key
	$$(call pnr_run,$(1),flow/scripts/clock.tcl,build/$(1)/tree.log)

build/$(1)/4_cts.odb: build/$(1)/cts.key
	$$(call pnr_run,$(1),flow/scripts/clock_repair.tcl,build/$(1)/cts.log)

$(call stage_key,$(1),route,build/$(1)/4_cts.odb $(call sdc_files,$(1)) $(call flow_lib,$(1)) \
  $(call abstract_views,$(1)) flow/scripts/route.tcl flow/scripts/partition_diodes.tcl flow/scripts/clock_mux_selects.tcl \
  flow/scripts/hold_margins.tcl flow/scripts/timing_reports.tcl)

build/$(1)/5_route.odb: build/$(1)/route.key
	$$(call pnr_run,$(1),flow/scripts/route.tcl,build/$(1)/route.log)

$(call stage_key,$(1),eco,build/$(1)/5_route.odb $(call sdc_files,$(1)) $(call flow_lib,$(1)) \
  $(call abstract_views,$(1)) flow/$(1)/eco.tcl flow/scripts/eco.tcl flow/scripts/eco_round.tcl \
  flow/scripts/hold_margins.tcl flow/scripts/timing_reports.tcl)

build/$(1)/5_eco.odb: build/$(1)/eco.key
	$$(call pnr_run,$(1),flow/scripts/eco.tcl,build/$(1)/eco.log)

$(call stage_key,$(1),final,build/$(1)/5_eco.odb $(call sdc_files,$(1)) $(call flow_lib,$(1)) \
  $(call abstract_views,$(1)) flow/scripts/final.tcl flow/scripts/trunk_tapers.tcl \
  flow/scripts/timing_reports.tcl)

# The final stage writes the final DEF, netlist and parasitics beside its
# database, so they are one grouped target and whatever reads them is remade with them.
build/$(1)/6_final.odb build/$(1)/final.def build/$(1)/final.v \
  $(foreach corner,$(CORNERS),build/$(1)/final_$(corner).spef) &: build/$(1)/final.key
	$$(call pnr_run,$(1),flow/scripts/final.tcl,build/$(1)/final.log)
endef

$(eval $(call level_rules,dsk_adc))
$(eval $(call level_rules,angara_dsk))

# LEF and Liberty of a routed level, one session a corner. The partition's
# serve the top, and the top's go into the hand-off.
define view_rules
$(call stage_key,$(1),abstract,build/$(1)/6_final.odb $(call sdc_files,$(1)) \
  $(call flow_lib,$(1)) $(call abstract_views,$(1)) flow/scripts/abstract.tcl)

build/$(1)/$(1)_%.lib: build/$(1)/abstract.key
	@mkdir -p build/$(1)/abstract
	FLOW_CORNER=$$* $$(call pnr_run,$(1),flow/scripts/abstract.tcl,build/$(1)/abstract_$$*.log)

build/$(1)/$(1).lef: build/$(1)/$(1)_slow.lib
endef
$(eval $(call view_rules,dsk_adc))
$(eval $(call view_rules,angara_dsk))

# GDS of a routed level, with the cells', macros' and partitions' own layouts
gds_lefs = $(TECH_LEF) $(PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$($(1)_MACROS),$(SRAM_VIEWS)/lef/$(macro).lef) \
  $(foreach part,$($(1)_PARTITIONS),build/$(part)/$(part).lef)
gds_cells = $(CELL_GDS) $(foreach macro,$($(1)_MACROS),$(SRAM_VIEWS)/gds/$(macro).gds) \
  $(foreach part,$($(1)_PARTITIONS),build/$(part)/final.gds)

define gds_rule
build/$(1)/final.gds: build/$(1)/final.def flow/scripts/gds.py $(call gds_cells,$(1))
	klayout -zz -rd def_file=build/$(1)/final.def -rd out_file=$$@ \
	  -rd top=$(1) -rd tech=$(PLATFORM)/sg13g2.lyt -rd map_file=$(PLATFORM)/sg13g2.map \
	  -rd lefs="$(call gds_lefs,$(1))" -rd gds_files="$(call gds_cells,$(1))" -r flow/scripts/gds.py \
	  > build/$(1)/gds.log 2>&1 || { tail -20 build/$(1)/gds.log; exit 1; }
endef
$(eval $(call gds_rule,dsk_adc))
$(eval $(call gds_rule,angara_dsk))

# Synthesis through placement of the partition, held to the flow's own checks
ci-flow: build/dsk_adc/3_place.odb check-floorplan

# Floorplan and scan targets of the placed partition
check-floorplan: $(PART_CHECK_MADE)
	FLOW_BLOCK=dsk_adc CHECK_SETTINGS=flow/dsk_adc/setup.tcl \
	  CHECK_FLOORPLAN=$(PART_FLOORPLAN_DEF) CHECK_PLACED=$(PART_CHECK_DEF) \
	  $(call used_env,CHECK_USED_SPARES,$(PART_USED_SPARES))openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Floorplan check of a placed level with each case file of a folder applied
# in turn: $(call floorplan_cases,LEVEL,FOLDER,INPUTS). Each case must fail
# the check with every line that its "# expect:" comments give.
floorplan_cases = mkdir -p build/checks/floorplan_cases && for case in $(2)/*.tcl; do \
  log=build/checks/floorplan_cases/$(1)_$$(basename $$case .tcl).log; \
  FLOW_BLOCK=$(1) CHECK_SETTINGS=flow/$(1)/setup.tcl $(3) CHECK_CASE=$$case \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $$log 2>&1; \
  test $$? -eq 1 || { cat $$log; echo "case $$case did not fail the check"; exit 1; }; \
  sed -n 's/^. expect: //p' $$case | while read -r line; do \
    grep -qF "$$line" $$log || { echo "case $$case: no line '$$line' in $$log"; exit 1; }; \
  done || exit 1; \
  echo "$$case failed as expected"; \
done

# The floorplan check must reject a south macro that faces away from the
# core, and fail every spare and revision rule on the placed partition with
# one thing broken
check-floorplan-case: build/dsk_adc/3_place.odb
	@mkdir -p build/dsk_adc
	FLOW_BLOCK=dsk_adc CHECK_SETTINGS=flow/dsk_adc/setup.tcl \
	  CHECK_FLOORPLAN=tests/cases/floorplan_south_macro_r0.def \
	  CHECK_PLACED=tests/cases/floorplan_south_macro_r0.def \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  > build/dsk_adc/check_case.log 2>&1; \
	  test $$? -eq 1 && grep -q "MISS south macro line_south in R0" build/dsk_adc/check_case.log \
	  || { cat build/dsk_adc/check_case.log; exit 1; }
	@$(call floorplan_cases,dsk_adc,tests/cases/floorplan_spare,\
	  CHECK_FLOORPLAN=build/dsk_adc/1_floorplan.def CHECK_PLACED=build/dsk_adc/3_place.def)

# On a layout after a metal-only change, the floorplan check must fail a free
# spare with an input on a signal net, a used flop with a scan pin off its tie,
# a used gate with an open input and a used spare missing under its name, and
# must fail the whole layout when the list of used spares is left out
check-floorplan-used-case: $(PART_CHECK_MADE)
	@test -n "$(PART_USED_SPARES)" || { echo "check-floorplan-used-case: PART_USED_SPARES names no list"; exit 1; }
	@mkdir -p $(CHECKS)
	@FLOW_BLOCK=dsk_adc CHECK_SETTINGS=flow/dsk_adc/setup.tcl CHECK_FLOORPLAN=$(PART_FLOORPLAN_DEF) \
	  CHECK_PLACED=$(PART_CHECK_DEF) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  > $(CHECKS)/floorplan_no_used_list.log 2>&1; \
	  test $$? -eq 1 && grep -q "^MISS [0-9]* spare inputs not tied low" $(CHECKS)/floorplan_no_used_list.log \
	  && grep -q "^MISS [0-9]* spare outputs drive a net" $(CHECKS)/floorplan_no_used_list.log \
	  || { cat $(CHECKS)/floorplan_no_used_list.log; echo "the layout passed without its list of used spares"; exit 1; }
	@echo "the layout without its list of used spares failed as expected"
	@$(call floorplan_cases,dsk_adc,tests/cases/floorplan_spare_used,\
	  CHECK_FLOORPLAN=$(PART_FLOORPLAN_DEF) CHECK_PLACED=$(PART_CHECK_DEF) CHECK_USED_SPARES=$(PART_USED_SPARES))

# The floorplan check must reject a top macro whose pins face east, away from
# the corridor, a missing strip cluster and a missing revision set on the
# placed top. The check reads the partition's LEF, so the partition views
# must have been built.
top-check-case: build/angara_dsk/3_place.odb
	@mkdir -p build/checks
	FLOW_BLOCK=angara_dsk CHECK_SETTINGS=flow/angara_dsk/setup.tcl \
	  CHECK_PLACED=tests/cases/floorplan_top_macro_east.def \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  > build/checks/floorplan_top_case.log 2>&1; \
	  test $$? -eq 1 && grep -qF 'MISS macro u_coef_table.g_macro\[1\].u_sram.u_macro signal pins face east' \
	  build/checks/floorplan_top_case.log || { cat build/checks/floorplan_top_case.log; exit 1; }
	@$(call floorplan_cases,angara_dsk,tests/cases/floorplan_spare_top,CHECK_PLACED=build/angara_dsk/3_place.def)

# The spare report must fail on a final database where a spare gate and a
# revision cell have lost dont_touch and a spare flop has gained it
spare-report-case: build/dsk_adc/6_final.odb
	@mkdir -p build/checks
	@$(call expect_fail,SPARE_REPORT=build/checks/spare_report_case.rpt SPARE_CASE=tests/cases/spare_report/dont_touch_cleared.tcl \
	  FLOW_BLOCK=dsk_adc FLOW_BUILD=build/dsk_adc FLOW_SDC=$(dsk_adc_SDC) FLOW_THREADS=$(THREADS) \
	  $(PNR_TOOL) -exit scripts/spare_report.tcl,build/checks/spare_report_case.log,FAIL spare_report: 3 faults)
	@echo "the spare report failed as expected"

# After a metal-only change, the spare report must fail a free spare of the
# used cluster that has taken a signal
spare-report-used-case: $(PART_BUILD)/6_final.odb
	@test -n "$(PART_USED_SPARES)" || { echo "spare-report-used-case: PART_USED_SPARES names no list"; exit 1; }
	@mkdir -p $(CHECKS)
	@$(call expect_fail,SPARE_REPORT=$(CHECKS)/spare_report_used_case.rpt SPARE_USED=$(PART_USED_SPARES) \
	  SPARE_CASE=tests/cases/spare_report/free_spare_on_signal.tcl FLOW_BLOCK=dsk_adc FLOW_BUILD=$(PART_BUILD) \
	  FLOW_SDC=$(dsk_adc_SDC) FLOW_THREADS=$(THREADS) $(PNR_TOOL) -exit scripts/spare_report.tcl,\
	  $(CHECKS)/spare_report_used_case.log,FAIL spare_report: 2 faults)
	@grep -q '^FAIL free spare spare_c13_nand2_0/A is on u_link_fifo.error' $(CHECKS)/spare_report_used_case.rpt \
	  || { cat $(CHECKS)/spare_report_used_case.rpt; exit 1; }
	@echo "the spare report failed as expected"

# Placed partition netlist against the RTL
equiv: build/dsk_adc/3_place.odb
	$(call equiv_run,dsk_adc)

picture: build/dsk_adc/3_place.odb
	FLOW_BLOCK=dsk_adc PICTURE_DEF=build/dsk_adc/3_place.def PICTURE_PNG=build/dsk_adc/3_place.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/scripts/picture.tcl

# Top through placement, on the routed partition's views
top-place: build/angara_dsk/3_place.odb

top-check: $(TOP_CHECK_MADE)
	FLOW_BLOCK=angara_dsk CHECK_SETTINGS=flow/angara_dsk/setup.tcl \
	  CHECK_PLACED=$(TOP_CHECK_DEF) \
	  $(part_views_env)$(call used_env,CHECK_USED_SPARES,$(TOP_USED_SPARES))openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

top-picture: build/angara_dsk/3_place.odb
	FLOW_BLOCK=angara_dsk PICTURE_DEF=build/angara_dsk/3_place.def \
	  PICTURE_PNG=build/angara_dsk/3_place.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/scripts/picture.tcl

# Congestion map of the top after the clock tree, from the open global
# router with the top's own capacity settings
build/angara_dsk/congestion.png: build/angara_dsk/4_cts.odb flow/scripts/congestion_map.tcl \
  flow/scripts/heatmap.py
	FLOW_BLOCK=angara_dsk PICTURE_DEF=build/angara_dsk/4_cts.def HEATMAP_CSV=$(realpath build)/angara_dsk/congestion.csv \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/scripts/congestion_map.tcl \
	  > build/angara_dsk/congestion.log 2>&1 || { tail -20 build/angara_dsk/congestion.log; exit 1; }
	python3 flow/scripts/heatmap.py --csv build/angara_dsk/congestion.csv --def build/angara_dsk/4_cts.def \
	  --png $@ --width 500 $(foreach lef,$(filter-out $(TECH_LEF) %stdcell.lef,$(call gds_lefs,angara_dsk)),--lef $(lef))

# Supply taps of the top for the IR-drop analysis
build/angara_dsk/supply_taps.txt: build/angara_dsk/6_final.odb flow/scripts/supply_taps.tcl
	$(call pnr_run,angara_dsk,flow/scripts/supply_taps.tcl,build/angara_dsk/supply_taps.log)

# Layout picture of a routed level
build/%/final.png: build/%/final.def flow/scripts/picture.tcl
	FLOW_BLOCK=$* PICTURE_DEF=$< PICTURE_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/scripts/picture.tcl \
	  > build/$*/picture.log 2>&1 || { tail -20 build/$*/picture.log; exit 1; }

# Each level to its routed GDS, netlist, views and pictures. Naming the views
# here also keeps make from deleting them as intermediate files of the
# hand-off's copies.
dsk_adc: build/dsk_adc/final.gds build/dsk_adc/final.v build/dsk_adc/dsk_adc.lef \
  $(foreach corner,$(CORNERS),build/dsk_adc/dsk_adc_$(corner).lib) build/dsk_adc/final.png

angara_dsk: dsk_adc build/angara_dsk/final.gds build/angara_dsk/final.v build/angara_dsk/angara_dsk.lef \
  $(foreach corner,$(CORNERS),build/angara_dsk/angara_dsk_$(corner).lib) \
  build/angara_dsk/supply_taps.txt build/angara_dsk/final.png

# Sign-off of both levels at both grades, the project's checks at both
# grades, the hand-off in build/handoff, the bad-input cases, some of which
# read the hand-off, and last the rerun of the 160 MHz top against the newer
# 133 MHz partition run. Every step runs, each leaves its exit status, and the
# target fails at the end if any of them failed.
SIGNOFF_RUNS := dsk_adc_160 angara_dsk_160 dsk_adc angara_dsk

# Cores of each sign-off run and rerun, fixed so that runs repeat exactly
SIGNOFF_JOBS ?= 8
signoff_jobs = $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

# SIGNOFF_RECORD=--record writes each run's figures to runs/signoff.csv
SIGNOFF_RECORD ?=

signoff: angara_dsk
	@mkdir -p build/signoff && rm -f build/signoff/*.status
	for name in $(SIGNOFF_RUNS); do \
	  signoff run $(signoff_jobs) $(SIGNOFF_RECORD) signoff/$$name.toml --out build/signoff/$$name; echo $$? > build/signoff/$$name.status; \
	done
	$(MAKE) own-checks; echo $$? > build/signoff/own_checks.status
	$(MAKE) handoff; echo $$? > build/signoff/handoff.status
	$(MAKE) -k own-check-cases base-digest-case mask-list-case check-grade-order-case; echo $$? > build/signoff/own_check_cases.status
	$(MAKE) check-grade-order; echo $$? > build/signoff/grade_order.status
	@! grep -qvx 0 build/signoff/*.status

clean:
	rm -rf build/dsk_adc build/angara_dsk build/checks build/handoff build/signoff

include checks.mk
include power.mk
include ci.mk
include handoff.mk
include digest.mk
include trial.mk
include classes.mk
