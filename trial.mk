# Trial of both levels at 6.25 ns (160 MHz) through placement, clock tree and
# global route, in build/trial160. Flow settings, floorplan, spares and decaps
# are those of the release. The partition's views for the top come from its
# global-route database with estimated wires, one corner a session.

.PHONY: trial160

TRIAL := build/trial160
TRIAL_PERIOD_NS := 6.25

# Every file of the trial is made at the trial's period, keys included
$(TRIAL)/%: CORE_PERIOD_NS = $(TRIAL_PERIOD_NS)

trial_libs_slow = $(CELL_LIB_slow) \
  $(foreach macro,$($(1)_MACROS),$(SRAM_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib) \
  $(foreach part,$($(1)_PARTITIONS),$(TRIAL)/$(part)/$(part)_slow.lib)
trial_views = $(foreach part,$($(1)_PARTITIONS),$(TRIAL)/$(part)/$(part).lef \
  $(foreach corner,$(CORNERS),$(TRIAL)/$(part)/$(part)_$(corner).lib))
trial_env = FLOW_PARTITION_BUILD=$(TRIAL)/dsk_adc FLOW_GLOBAL_ROUTE_ONLY=1

# Stages of one level, as in the release flow, in $(TRIAL)/LEVEL
define trial_rules
$(call stage_key,$(TRIAL:build/%=%)/$(1),synth,$($(1)_RTL) $(call sdc_files,$(1)) tools/synth.tcl \
  tools/tools.mk $(call trial_libs_slow,$(1)))
$(call stage_key,$(TRIAL:build/%=%)/$(1),floorplan,$(TRIAL)/$(1)/synth.v $(call sdc_files,$(1)) \
  $(call flow_lib,$(1)) $(call trial_views,$(1)) flow/$(1)/floorplan.tcl \
  flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl)
$(call stage_key,$(TRIAL:build/%=%)/$(1),pdn,$(TRIAL)/$(1)/1_floorplan.odb $(call flow_lib,$(1)) flow/scripts/pdn.tcl)
$(call stage_key,$(TRIAL:build/%=%)/$(1),place,$(TRIAL)/$(1)/2_pdn.odb $(call sdc_files,$(1)) $(call flow_lib,$(1)) \
  flow/scripts/place.tcl flow/scripts/scan_stitch.tcl flow/scripts/macro_branches.tcl \
  flow/scripts/spare_cells.tcl flow/scripts/revision_place.tcl flow/scripts/port_registers.tcl flow/scripts/checks.tcl)
$(call stage_key,$(TRIAL:build/%=%)/$(1),tree,$(TRIAL)/$(1)/3_place.odb $(call sdc_files,$(1)) $(call flow_lib,$(1)) \
  flow/$(1)/clock.tcl flow/scripts/clock.tcl flow/scripts/macro_clocks.tcl flow/scripts/link_clocks.tcl flow/scripts/clock_trunks.tcl)
$(call stage_key,$(TRIAL:build/%=%)/$(1),cts,$(TRIAL)/$(1)/4_1_tree.odb $(call sdc_files,$(1)) $(call flow_lib,$(1)) \
  flow/scripts/clock_repair.tcl flow/scripts/hold_margins.tcl flow/scripts/timing_reports.tcl)
$(call stage_key,$(TRIAL:build/%=%)/$(1),route,$(TRIAL)/$(1)/4_cts.odb $(call sdc_files,$(1)) $(call flow_lib,$(1)) \
  $(call trial_views,$(1)) flow/scripts/route.tcl flow/scripts/partition_diodes.tcl \
  flow/scripts/clock_mux_selects.tcl flow/scripts/hold_margins.tcl flow/scripts/timing_reports.tcl)

$(TRIAL)/$(1)/synth.v: $(TRIAL)/$(1)/synth.key
	$$(call synth_run,$(1),$($(1)_SDC),$$@,$(call trial_libs_slow,$(1)),$($(1)_RTL))
	$$(call synth_check,$$@)

$(TRIAL)/$(1)/1_floorplan.odb: $(TRIAL)/$(1)/floorplan.key
	$(trial_env) $$(call pnr_run_in,$(1),$(TRIAL)/$(1),flow/scripts/floorplan.tcl,$(TRIAL)/$(1)/floorplan.log)

$(TRIAL)/$(1)/2_pdn.odb: $(TRIAL)/$(1)/pdn.key
	$(trial_env) $$(call pnr_run_in,$(1),$(TRIAL)/$(1),flow/scripts/pdn.tcl,$(TRIAL)/$(1)/pdn.log)

$(TRIAL)/$(1)/3_place.odb: $(TRIAL)/$(1)/place.key
	$(trial_env) $$(call pnr_run_in,$(1),$(TRIAL)/$(1),flow/scripts/place.tcl,$(TRIAL)/$(1)/place.log)

$(TRIAL)/$(1)/4_1_tree.odb: $(TRIAL)/$(1)/tree.key
	$(trial_env) $$(call pnr_run_in,$(1),$(TRIAL)/$(1),flow/scripts/clock.tcl,$(TRIAL)/$(1)/tree.log)

$(TRIAL)/$(1)/4_cts.odb: $(TRIAL)/$(1)/cts.key
	$(trial_env) $$(call pnr_run_in,$(1),$(TRIAL)/$(1),flow/scripts/clock_repair.tcl,$(TRIAL)/$(1)/cts.log)

$(TRIAL)/$(1)/5_1_global_route.odb: $(TRIAL)/$(1)/route.key
	$(trial_env) $$(call pnr_run_in,$(1),$(TRIAL)/$(1),flow/scripts/route.tcl,$(TRIAL)/$(1)/route.log)
endef
$(eval $(call trial_rules,dsk_adc))
$(eval $(call trial_rules,angara_dsk))

# Partition views for the top, from the global-route database
$(eval $(call stage_key,$(TRIAL:build/%=%)/dsk_adc,abstract,$(TRIAL)/dsk_adc/5_1_global_route.odb \
  $(call sdc_files,dsk_adc) $(call flow_lib,dsk_adc) flow/scripts/abstract.tcl))

$(TRIAL)/dsk_adc/dsk_adc_%.lib: $(TRIAL)/dsk_adc/abstract.key
	@mkdir -p $(TRIAL)/dsk_adc/abstract
	FLOW_CORNER=$* FLOW_ABSTRACT_STAGE=5_1_global_route \
	  $(call pnr_run_in,dsk_adc,$(TRIAL)/dsk_adc,flow/scripts/abstract.tcl,$(TRIAL)/dsk_adc/abstract_$*.log)

$(TRIAL)/dsk_adc/dsk_adc.lef: $(TRIAL)/dsk_adc/dsk_adc_slow.lib

# Timing of each mode at the slow corner and hold at the fast one, by path
# class, in one table a level
define trial_report_rules
$(TRIAL)/$(1)/reports/trial_timing.tsv: $(TRIAL)/$(1)/5_1_global_route.odb $(call trial_views,$(1)) \
  $(call sdc_files,$(1)) $(call flow_lib,$(1)) flow/scripts/class_report.tcl
	for mode in func mbist shift; do for corner in slow fast; do \
	  CLASS_MODE=$$$$mode CLASS_CORNER=$$$$corner $(trial_env) $$(call pnr_run_in,$(1),$(TRIAL)/$(1),\
	    flow/scripts/class_report.tcl,$(TRIAL)/$(1)/class_$$$${mode}_$$$$corner.log) || exit 1; \
	done; done
	{ head -1 $(TRIAL)/$(1)/reports/class_5_1_global_route_func_slow.tsv; for file in $(TRIAL)/$(1)/reports/class_5_1_global_route_*_*.tsv; do \
	  tail -n +2 $$$$file; done; } > $$@
endef
$(eval $(call trial_report_rules,dsk_adc))
$(eval $(call trial_report_rules,angara_dsk))

# Placement pictures
$(TRIAL)/%/3_place.png: $(TRIAL)/%/3_place.odb flow/scripts/picture.tcl
	FLOW_PARTITION_BUILD=$(TRIAL)/dsk_adc FLOW_BLOCK=$* PICTURE_DEF=$(TRIAL)/$*/3_place.def PICTURE_PNG=$@ PICTURE_WIDTH=800 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/scripts/picture.tcl \
	  > $(TRIAL)/$*/picture.log 2>&1 || { tail -20 $(TRIAL)/$*/picture.log; exit 1; }

trial160: $(TRIAL)/dsk_adc/5_1_global_route.odb $(TRIAL)/angara_dsk/5_1_global_route.odb \
  $(call trial_views,angara_dsk) $(TRIAL)/dsk_adc/reports/trial_timing.tsv \
  $(TRIAL)/angara_dsk/reports/trial_timing.tsv $(TRIAL)/dsk_adc/3_place.png $(TRIAL)/angara_dsk/3_place.png

# Power on the workload at the trial's period. The bench runs on both levels'
# global-route netlists, and each partition copy is annotated from its own
# scope, since the partition's timing view carries no power.
TRIAL_POWER := $(TRIAL)/power
TRIAL_SRAM_MODELS := $(foreach macro,$(dsk_adc_MACROS) $(angara_dsk_MACROS),$(SRAM_VIEWS)/verilog/$(macro).v) \
  $(SRAM_VIEWS)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_VIEWS)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
TRIAL_COPIES := u_adc0 u_adc1 u_adc2 u_adc3

$(TRIAL_POWER)/workload.vcd: $(TRIAL)/dsk_adc/5_1_global_route.odb $(TRIAL)/angara_dsk/5_1_global_route.odb \
  tb/dsk_model_pkg.sv tb/angara_dsk_tb.sv tools/sim.mk
	@mkdir -p $(@D)
	realpath $(SIM_CELL_MODELS) $(TRIAL_SRAM_MODELS) $(TRIAL)/dsk_adc/5_1_global_route.v \
	  $(TRIAL)/angara_dsk/5_1_global_route.v tb/dsk_model_pkg.sv tb/angara_dsk_tb.sv > $(@D)/workload.f
	$(call sim_workload_run,angara_dsk_tb,$@) $(@D)/workload.f +incdir+tb +test=workload \
	  +period_ns=$(TRIAL_PERIOD_NS) > $(@D)/workload.log 2>&1 || { tail -20 $(@D)/workload.log; exit 1; }
	grep -q '^BENCH PASS' $(@D)/workload.log || { tail -20 $(@D)/workload.log; exit 1; }

$(TRIAL_POWER)/angara_dsk.rpt: $(TRIAL_POWER)/workload.vcd flow/scripts/trial_power.tcl
	POWER_VCD=$< POWER_SCOPE=angara_dsk_tb/dut POWER_REPORT=$@ $(trial_env) \
	  $(call pnr_run_in,angara_dsk,$(TRIAL)/angara_dsk,flow/scripts/trial_power.tcl,$(@:.rpt=.log))

$(TRIAL_POWER)/dsk_adc_%.rpt: $(TRIAL_POWER)/workload.vcd flow/scripts/trial_power.tcl
	POWER_VCD=$< POWER_SCOPE=angara_dsk_tb/dut/$* POWER_REPORT=$@ $(trial_env) \
	  $(call pnr_run_in,dsk_adc,$(TRIAL)/dsk_adc,flow/scripts/trial_power.tcl,$(@:.rpt=.log))

.PHONY: trial160-power
trial160-power: $(TRIAL_POWER)/angara_dsk.rpt $(foreach copy,$(TRIAL_COPIES),$(TRIAL_POWER)/dsk_adc_$(copy).rpt)
