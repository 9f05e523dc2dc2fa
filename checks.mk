# The project's own checks

include tools/sim.mk

.PHONY: scan-shift scan-shift-top scan-shift-case reset-x reset-x-top reset-x-case reset-x-used-case

# Gate-level checks: $(call sim_env,BENCH)
sim_env = SIM_RUN="$(call sim_netlist_run,$(1))" SIM_CELL_MODELS="$(SIM_CELL_MODELS)"

# Scan shift through every chain of the final netlists, with the clock tree
# and every repair buffer in
scan-shift: $(PART_BUILD)/final.v
	$(call sim_env,scan_shift_tb) SCAN_BLOCK=dsk_adc SCAN_WORK=$(CHECKS)/scan_dsk_adc \
	  SCAN_NETLIST=$(PART_BUILD)/final.v SCAN_REPORT=$(PART_SCAN_REPORT) \
	  tclsh scripts/scan_shift.tcl

scan-shift-top: $(TOP_BUILD)/final.v $(PART_BUILD)/final.v
	$(call sim_env,scan_shift_tb) SCAN_BLOCK=angara_dsk SCAN_WORK=$(CHECKS)/scan_angara_dsk \
	  SCAN_NETLIST=$(TOP_BUILD)/final.v SCAN_REPORT=$(TOP_SCAN_REPORT) \
	  SCAN_PARTITION_NETLIST=$(PART_BUILD)/final.v SCAN_PARTITION_REPORT=$(PART_SCAN_REPORT) \
	  tclsh scripts/scan_shift.tcl

# A cut chain must fail, and only that chain
scan-shift-case: build/dsk_adc/3_place.odb
	$(call sim_env,scan_shift_tb) SCAN_BLOCK=dsk_adc SCAN_WORK=build/checks/scan_case \
	  SCAN_NETLIST=build/dsk_adc/3_place.v SCAN_REPORT=build/dsk_adc/place.log \
	  SCAN_CASE=tests/cases/scan_chain_cut.edit \
	  tclsh scripts/scan_shift.tcl > build/checks/scan_case.log 2>&1; \
	  test $$? -eq 1 && test `grep -c '^FAIL' build/checks/scan_case.log` -eq 1 \
	  && grep -q '^FAIL chain [0-3]: ' build/checks/scan_case.log \
	  || { cat build/checks/scan_case.log; exit 1; }

# No control output unknown after reset, from an unknown start. After a
# metal-only change, every used spare flop must come out of reset known too.
reset-x: $(PART_RESET_NETLIST)
	$(call sim_env,reset_x_tb) RESET_BLOCK=dsk_adc RESET_WORK=$(CHECKS)/reset_dsk_adc \
	  RESET_NETLIST=$(PART_RESET_NETLIST) $(call used_env,RESET_USED_SPARES,$(PART_USED_SPARES))tclsh scripts/reset_x.tcl

reset-x-top: $(TOP_RESET_NETLIST) $(PART_RESET_NETLIST)
	$(call sim_env,reset_x_tb) RESET_BLOCK=angara_dsk RESET_WORK=$(CHECKS)/reset_angara_dsk \
	  RESET_NETLIST=$(TOP_RESET_NETLIST) RESET_PARTITION_NETLIST=$(PART_RESET_NETLIST) \
	  $(call used_env,RESET_USED_SPARES,$(TOP_USED_SPARES))$(call used_env,RESET_PARTITION_USED_SPARES,$(PART_USED_SPARES))tclsh scripts/reset_x.tcl

# A fail flag without its reset must be reported, and nothing else
reset-x-case: build/dsk_adc/synth.v
	$(call sim_env,reset_x_tb) RESET_BLOCK=dsk_adc RESET_WORK=build/checks/reset_case \
	  RESET_NETLIST=build/dsk_adc/synth.v RESET_CASE=tests/cases/reset_fail_flag_unreset.edit \
	  tclsh scripts/reset_x.tcl > build/checks/reset_case.log 2>&1; \
	  test $$? -eq 1 && test `grep -c '^FAIL' build/checks/reset_case.log` -eq 1 \
	  && grep -q '^FAIL mbist_fail\[0\]: unknown' build/checks/reset_case.log \
	  || { cat build/checks/reset_case.log; exit 1; }

# After a metal-only change, a used spare flop without its reset must be
# reported, and nothing else
reset-x-used-case: $(PART_RESET_NETLIST)
	@test -n "$(PART_USED_SPARES)" || { echo "reset-x-used-case: PART_USED_SPARES names no list"; exit 1; }
	@mkdir -p $(CHECKS)
	$(call sim_env,reset_x_tb) RESET_BLOCK=dsk_adc RESET_WORK=$(CHECKS)/reset_used_case \
	  RESET_NETLIST=$(PART_RESET_NETLIST) RESET_USED_SPARES=$(PART_USED_SPARES) \
	  RESET_CASE=tests/cases/reset_used_flop_unreset.edit \
	  tclsh scripts/reset_x.tcl > $(CHECKS)/reset_used_case.log 2>&1; \
	  test $$? -eq 1 && test `grep -c '^FAIL' $(CHECKS)/reset_used_case.log` -eq 1 \
	  && grep -q '^FAIL spare_c13_flop_0/Q: unknown' $(CHECKS)/reset_used_case.log \
	  || { cat $(CHECKS)/reset_used_case.log; exit 1; }

.PHONY: mbist-final mbist-final-case

# Memory BIST through the TAP on the final netlists of both levels, clean and
# with a read-data bit of one partition's macro held from outside the design,
# at the 160 MHz grade's period. The netlist runs carry no cell delays, so
# one grade is enough.
MBIST_PERIOD_NS := 6.25
mbist_env = $(call sim_env,angara_dsk_tb) MBIST_TOP_NETLIST=$(TOP_BUILD)/final.v \
  MBIST_PARTITION_NETLIST=$(PART_BUILD)/final.v MBIST_PERIOD_NS=$(MBIST_PERIOD_NS)$(if $(MBIST_BENCH), MBIST_BENCH=$(MBIST_BENCH))

# The bench folder of a release whose bench is patched, empty for tb/
MBIST_BENCH :=

mbist-final: $(if $(MBIST_BENCH),$(MBIST_BENCH)/dsk_model_pkg.sv $(MBIST_BENCH)/angara_dsk_tb.sv)
	@mkdir -p $(CHECKS)/mbist_final $(HANDOFF)/reports
	$(mbist_env) MBIST_WORK=$(CHECKS)/mbist_final MBIST_REPORT=$(HANDOFF)/reports/mbist_final.rpt \
	  MBIST_FAULT=tests/cases/mbist_final/adc1_read_bit_stuck.fault tclsh scripts/mbist_final.tcl

# The fault run must fail when the fault is left out, and when it lands in
# another partition than the one expected. Both runs must fail on a copy of
# the bench that ignores the period it is given.
mbist-final-case:
	@mkdir -p build/checks/mbist_final/period_ignored
	@cp $(addprefix $(or $(MBIST_BENCH),tb)/,dsk_model_pkg.sv abort_tests.svh setting_tests.svh) build/checks/mbist_final/period_ignored/
	@sed -f tests/cases/mbist_final/period_ignored.sed $(or $(MBIST_BENCH),tb)/angara_dsk_tb.sv \
	  > build/checks/mbist_final/period_ignored/angara_dsk_tb.sv
	@! cmp -s $(or $(MBIST_BENCH),tb)/angara_dsk_tb.sv build/checks/mbist_final/period_ignored/angara_dsk_tb.sv
	@$(call expect_fail,$(mbist_env) MBIST_BENCH=build/checks/mbist_final/period_ignored \
	  MBIST_WORK=build/checks/mbist_final/period_ignored/work MBIST_FAULT=tests/cases/mbist_final/adc1_read_bit_stuck.fault \
	  tclsh scripts/mbist_final.tcl,build/checks/mbist_final/case_period_ignored.log,FAIL clean run: the bench ran at 7.520 ns$(comma) not at $(MBIST_PERIOD_NS) ns)
	@grep -q 'FAIL fault run: the bench ran at 7.520 ns' build/checks/mbist_final/case_period_ignored.log \
	  || { cat build/checks/mbist_final/case_period_ignored.log; exit 1; }
	@$(call expect_fail,$(mbist_env) MBIST_WORK=build/checks/mbist_final/left_out \
	  MBIST_FAULT=tests/cases/mbist_final/fault_left_out.fault tclsh scripts/mbist_final.tcl,\
	  build/checks/mbist_final/case_left_out.log,FAIL fault run: round 0 flags no macro$(comma) expected macro 3)
	@$(call expect_fail,$(mbist_env) MBIST_WORK=build/checks/mbist_final/other_partition \
	  MBIST_FAULT=tests/cases/mbist_final/other_partition.fault tclsh scripts/mbist_final.tcl,\
	  build/checks/mbist_final/case_other_partition.log,FAIL fault run: round 0 flags macro 1$(comma) expected macro 3)
	@echo "both faulty fault runs and the bench without its period failed as expected"

# Checks on the routed levels, from the sign-off runs' netlists and parasitics.
# The layout is signed off at two grades, each with its own runs: 133 MHz
# (7.52 ns) under the plain configuration names and 160 MHz (6.25 ns) under
# names ending in _160. A check whose result depends on the period runs at
# both grades, and its targets and reports carry the grade (133 or 160).
GRADES := 133 160
GRADE_PERIOD_133 := 7.52
GRADE_PERIOD_160 := 6.25
GRADE_CONFIG_133 :=
GRADE_CONFIG_160 := _160
SO_dsk_adc_133 := build/signoff/$(PART_SIGNOFF)
SO_dsk_adc_160 := build/signoff/$(PART_SIGNOFF)_160
SO_angara_dsk_133 := build/signoff/$(TOP_SIGNOFF)
SO_angara_dsk_160 := build/signoff/$(TOP_SIGNOFF)_160

# Checks that the period leaves alone read the 133 MHz runs
SO_dsk_adc := $(SO_dsk_adc_133)
SO_angara_dsk := $(SO_angara_dsk_133)
rc_slow := slow_1p08V_125C
rc_fast := fast_1p32V_m40C
STA_RUN := sta -no_init -exit -threads 4
OPENROAD_RUN := openroad -no_init -no_splash -exit -threads 4

grade_targets = $(foreach grade,$(GRADES),$(1)-$(grade))

.PHONY: own-checks own-check-cases check-flat check-insertion check-trunks check-ir-em check-link \
  check-phys-cases $(call grade_targets,check-flat) $(call grade_targets,check-ir-em) \
  $(call grade_targets,check-link)

own-checks: check-floorplan scan-shift reset-x own-checks-top

# The top's checks, on its routed layout. Scan shift runs at 25 MHz and the
# reset, trunk and insertion checks have no period in them, so they run once.
own-checks-top: top-check scan-shift-top reset-x-top check-flat check-insertion check-trunks \
  check-ir-em check-macro-supply check-link mbist-final check-power-window power-tables

own-check-cases: check-floorplan-case top-check-case spare-report-case scan-shift-case reset-x-case check-phys-cases \
  mbist-final-case handoff-read-cases handoff-sdc-case check-power-window-case power-tables-case \
  check-macro-supply-case

# Flat timing of both levels in every mode, slow and fast, at each grade
check-flat: $(call grade_targets,check-flat)

$(call grade_targets,check-flat): check-flat-%:
	@mkdir -p $(CHECKS)
	@status=0; for mode in func shift mbist; do for corner in slow fast; do \
	  rc=$$( [ $$corner = slow ] && echo $(rc_slow) || echo $(rc_fast) ); \
	  log=$(CHECKS)/flat_$*_$${mode}_$$corner.log; \
	  CORE_PERIOD_NS=$(GRADE_PERIOD_$*) \
	  TOP_NETLIST=$(SO_angara_dsk_$*)/layout/final.v PARTITION_NETLIST=$(SO_dsk_adc_$*)/layout/final.v \
	  TOP_SPEF=$(SO_angara_dsk_$*)/parasitics/$$rc.spef PARTITION_SPEF=$(SO_dsk_adc_$*)/parasitics/$$rc.spef \
	  MODE=$$mode CORNER=$$corner REPORT=$(CHECKS)/flat_$* \
	  $(STA_RUN) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)' $$log || { echo "FAIL flat_timing $$mode $$corner at $(GRADE_PERIOD_$*) ns: no verdict"; status=1; }; \
	done; done; exit $$status

# Insertion delay from block and partition clock ports
check-insertion:
	@mkdir -p build/checks $(CHECKS)
	LEVEL=dsk_adc CLOCK_PORTS="$(dsk_adc_CLOCKS)" PARTITION_NETLIST=$(SO_dsk_adc)/layout/final.v \
	  PARTITION_SPEF=$(SO_dsk_adc)/parasitics/$(rc_slow).spef REPORT=$(CHECKS)/insertion_dsk_adc.rpt \
	  $(STA_RUN) scripts/insertion.tcl
	LEVEL=angara_dsk CLOCK_PORTS="$(angara_dsk_CLOCKS)" PARTITION_CLOCK_PORTS="$(dsk_adc_CLOCKS)" \
	  TOP_NETLIST=$(SO_angara_dsk)/layout/final.v TOP_SPEF=$(SO_angara_dsk)/parasitics/$(rc_slow).spef \
	  PARTITION_NETLIST=$(SO_dsk_adc)/layout/final.v PARTITION_SPEF=$(SO_dsk_adc)/parasitics/$(rc_slow).spef \
	  REPORT=$(CHECKS)/insertion_angara_dsk.rpt $(STA_RUN) scripts/insertion.tcl

# Clock trunks at twice the minimum width on the routed layouts
check-trunks:
	@mkdir -p $(HANDOFF)/reports
	LEVEL=dsk_adc DESIGN=$(PART_BUILD)/final.def CLOCK_PORTS="$(dsk_adc_CLOCKS)" \
	  REPORT=$(HANDOFF)/reports/clock_trunks_dsk_adc.rpt $(OPENROAD_RUN) scripts/trunk_width.tcl
	LEVEL=angara_dsk DESIGN=$(TOP_BUILD)/final.def CLOCK_PORTS="$(angara_dsk_CLOCKS)" \
	  REPORT=$(HANDOFF)/reports/clock_trunks_angara_dsk.rpt $(OPENROAD_RUN) scripts/trunk_width.tcl

# IR drop and electromigration at 1.25 times each grade's workload power,
# with the hand-off reports. Another sign-off run is checked by setting its
# IR folder and its layout in IR_<level>_<grade> and IR_DEF_<level>_<grade>.
$(foreach grade,$(GRADES),$(foreach level,dsk_adc angara_dsk,\
  $(eval IR_$(level)_$(grade) = $(SO_$(level)_$(grade))/ir)\
  $(eval IR_DEF_$(level)_$(grade) = $(SO_$(level)_$(grade))/layout/final.def)))

check-ir-em: $(call grade_targets,check-ir-em)

$(call grade_targets,check-ir-em): check-ir-em-%: $(TOP_SUPPLY_TAPS)
	@mkdir -p $(CHECKS) $(HANDOFF)/reports
	python3 scripts/ir_em.py --level dsk_adc --grade "$* MHz ($(GRADE_PERIOD_$*) ns)" \
	  --ir $(IR_dsk_adc_$*) --def $(IR_DEF_dsk_adc_$*) \
	  --lef $(TECH_LEF) --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(foreach macro,$(dsk_adc_MACROS),--lef $(SRAM_VIEWS)/lef/$(macro).lef) \
	  --supply 1.2 --drop-limit 0.6 --report $(CHECKS)/ir_em_dsk_adc_$*.tsv \
	  --power-report $(IR_dsk_adc_$*)/../report.json --handoff $(HANDOFF)/reports/ir_em_dsk_adc_$*.rpt
	python3 scripts/ir_em.py --level angara_dsk --grade "$* MHz ($(GRADE_PERIOD_$*) ns)" \
	  --ir $(IR_angara_dsk_$*) --def $(IR_DEF_angara_dsk_$*) \
	  --lef $(TECH_LEF) --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(foreach macro,$(angara_dsk_MACROS),--lef $(SRAM_VIEWS)/lef/$(macro).lef) \
	  --lef $(PART_BUILD)/dsk_adc.lef --supply 1.2 --drop-limit 1.4 --report $(CHECKS)/ir_em_angara_dsk_$*.tsv \
	  --taps $(TOP_SUPPLY_TAPS) --power-report $(IR_angara_dsk_$*)/../report.json \
	  --handoff $(HANDOFF)/reports/ir_em_angara_dsk_$*.rpt

# Drop and current in the capture macros' own supply wiring, which the IR
# solver takes as one node a pin (scripts/macro_supply.py, from the kit's GDS)
.PHONY: check-macro-supply check-macro-supply-case $(call grade_targets,check-macro-supply)

CAPTURE_MACRO := RM_IHPSG13_1P_256x48_c2_bm_bist
KIT_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
macro_supply_run = python3 scripts/macro_supply.py --macro $(CAPTURE_MACRO) \
  --gds $(SRAM_VIEWS)/gds/$(CAPTURE_MACRO).gds --layers $(KIT_LAYERS) --tech-lef $(TECH_LEF) \
  --macro-lef $(SRAM_VIEWS)/lef/$(CAPTURE_MACRO).lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(filter-out $(CAPTURE_MACRO),$(angara_dsk_MACROS)),--lef $(SRAM_VIEWS)/lef/$(macro).lef) \
  --lef $(PART_BUILD)/dsk_adc.lef --supply 1.2 --drop-limit 1.4 --setup flow/angara_dsk/setup.tcl

# The span in setup.tcl is judged, and these others are reported beside it
MACRO_SUPPLY_STUDY := 100 200 300 400 596

check-macro-supply: $(call grade_targets,check-macro-supply)

$(call grade_targets,check-macro-supply): check-macro-supply-%:
	@mkdir -p $(CHECKS)
	$(macro_supply_run) --def $(IR_DEF_angara_dsk_$*) --ir $(IR_angara_dsk_$*) \
	  --power $(SO_angara_dsk_$*)/power/instances.tsv --study $(MACRO_SUPPLY_STUDY) \
	  --report $(CHECKS)/macro_supply_$*.rst --label "at $* MHz"

# Ten times the capture macros' power must fail on a net that passes at the
# real power, and a missing solver result must fail before any model is built
check-macro-supply-case:
	@mkdir -p build/checks
	@$(call expect_fail,$(macro_supply_run) --def $(IR_DEF_angara_dsk_160) --ir $(IR_angara_dsk_160) \
	  --power tests/cases/macro_supply/capture_power_x10.tsv --report build/checks/case_macro_supply.rst,\
	  build/checks/case_macro_supply.log,FAIL macro_supply: VSS! of u_capture.g_macro.1..u_sram.u_macro drops)
	@$(call expect_fail,$(macro_supply_run) --def $(IR_DEF_angara_dsk_160) --ir tests/cases/macro_supply \
	  --power tests/cases/macro_supply/capture_power_x10.tsv --report build/checks/case_macro_supply_ir.rst,\
	  build/checks/case_macro_supply_ir.log,FAIL macro_supply: no tests/cases/macro_supply/VDD.voltage.csv)

# Link capture against the link clock's edge at the port, after the clock
# tree, at each grade
check-link: $(call grade_targets,check-link)

$(call grade_targets,check-link): check-link-%:
	CORE_PERIOD_NS=$(GRADE_PERIOD_$*) LEVEL=dsk_adc DESIGN=$(PART_BUILD)/final.def \
	  SPEF_SLOW=$(SO_dsk_adc_$*)/parasitics/$(rc_slow).spef SPEF_FAST=$(SO_dsk_adc_$*)/parasitics/$(rc_fast).spef \
	  $(OPENROAD_RUN) scripts/link_check.tcl
	CORE_PERIOD_NS=$(GRADE_PERIOD_$*) $(part_views_env)LEVEL=angara_dsk DESIGN=$(TOP_BUILD)/final.def \
	  SPEF_SLOW=$(SO_angara_dsk_$*)/parasitics/$(rc_slow).spef SPEF_FAST=$(SO_angara_dsk_$*)/parasitics/$(rc_fast).spef \
	  $(OPENROAD_RUN) scripts/link_check.tcl

# Grade order. make signoff runs the 133 MHz partition after the 160 MHz top,
# so the top is then run again on its power and levels checks, which must
# give what its whole run gave. A top that read the newest partition run
# instead of its own grade's would now count the 133 MHz power.
.PHONY: check-grade-order check-grade-order-case

GRADE_ORDER_TOP := $(TOP_SIGNOFF)_160
GRADE_ORDER := $(CHECKS)/grade_order

# The 133 MHz partition run must be newer than the top's whole run, or the
# rerun would show nothing
grade_order_newer = test -f $(SO_angara_dsk_160)/report.json && test $(SO_dsk_adc_133)/report.json -nt $(SO_angara_dsk_160)/report.json \
  || { echo "FAIL grade order: $(SO_dsk_adc_133)/report.json is not newer than $(SO_angara_dsk_160)/report.json"; exit 1; }

# A rerun's verdict is PARTIAL, or FAIL when a check failed, and the compare
# judges it, so its exit status is left out. The levels check gives its
# figure only beside the size check: $(call grade_order_rerun,CONFIG,OUT)
grade_order_rerun = signoff run $(signoff_jobs) $(1) --only power,size,levels --out $(2) > $(2).log 2>&1; tail -n 1 $(2).log

check-grade-order:
	@$(grade_order_newer)
	@rm -rf $(GRADE_ORDER)/rerun && mkdir -p $(GRADE_ORDER)
	@$(call grade_order_rerun,signoff/$(GRADE_ORDER_TOP).toml,$(GRADE_ORDER)/rerun)
	python3 scripts/rerun_compare.py --whole $(SO_angara_dsk_160)/report.json --rerun $(GRADE_ORDER)/rerun/report.json

# A copy of the top's configuration without its partition's report must
# take the newer 133 MHz partition run and fail the compare on its power
check-grade-order-case:
	@$(grade_order_newer)
	@rm -rf $(GRADE_ORDER)/case && mkdir -p $(GRADE_ORDER)/case
	@sed -f tests/cases/grade_order/no_partition_report.sed signoff/$(GRADE_ORDER_TOP).toml \
	  > $(GRADE_ORDER)/case/$(GRADE_ORDER_TOP).toml
	@! cmp -s signoff/$(GRADE_ORDER_TOP).toml $(GRADE_ORDER)/case/$(GRADE_ORDER_TOP).toml \
	  || { echo "the case left the partition's report in"; exit 1; }
	@$(call grade_order_rerun,$(GRADE_ORDER)/case/$(GRADE_ORDER_TOP).toml,$(GRADE_ORDER)/case/rerun)
	@$(call expect_fail,python3 scripts/rerun_compare.py --whole $(SO_angara_dsk_160)/report.json \
	  --rerun $(GRADE_ORDER)/case/rerun/report.json,$(GRADE_ORDER)/case/compare.log,FAIL rerun_compare: dsk_adc power_mw is)
	@grep '^FAIL' $(GRADE_ORDER)/case/compare.log
	@echo "the top without its partition's report failed the grade order check as expected"

# Each bad input must fail with its own line
expect_fail = { $(1) > $(2) 2>&1; test $$? -ne 0 && grep -q '$(3)' $(2); } || { cat $(2); exit 1; }

check-phys-cases:
	@mkdir -p build/checks
	@$(call expect_fail,LEVEL=dsk_adc DESIGN=tests/cases/trunk_width/narrow_segment.def CLOCK_PORTS=core_clk \
	  $(OPENROAD_RUN) scripts/trunk_width.tcl,build/checks/case_trunk.log,FAIL trunk_width: 1 of 2)
	@$(call expect_fail,LEVEL=dsk_adc DESIGN=tests/cases/trunk_width/port_long_taper.def CLOCK_PORTS=core_clk \
	  $(OPENROAD_RUN) scripts/trunk_width.tcl,build/checks/case_trunk_port.log,beyond pin access: Metal4 18.48 um)
	@$(call expect_fail,python3 scripts/ir_em.py --ir tests/cases/ir_em/via_over_limit \
	  --def tests/cases/ir_em/grid.def --lef $(TECH_LEF) --supply 1.2 --drop-limit 0.6 \
	  --report build/checks/case_ir_em.tsv,build/checks/case_ir_em.log,over its)
	@$(call expect_fail,python3 scripts/ir_em.py --ir tests/cases/ir_em/via_over_limit \
	  --def tests/cases/ir_em/grid.def --lef $(TECH_LEF) --supply 1.2 --drop-limit 0.6 \
	  --power-report tests/cases/ir_em/power_without_span.json --handoff build/checks/case_ir_power.rpt \
	  --report build/checks/case_ir_power.tsv,build/checks/case_ir_power.log,no power and workload span)
	@$(call expect_fail,python3 scripts/ir_em.py --ir tests/cases/ir_em/unknown_layer \
	  --def tests/cases/ir_em/grid.def --lef $(TECH_LEF) --supply 1.2 --drop-limit 0.6 \
	  --report build/checks/case_ir_layer.tsv,build/checks/case_ir_layer.log,is not in the technology LEF)
	@$(call expect_fail,python3 scripts/ir_em.py --ir tests/cases/ir_em/uncovered_strap \
	  --def tests/cases/ir_em/uncovered_strap.def --lef $(TECH_LEF) --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	  --supply 1.2 --drop-limit 0.6 --report build/checks/case_ir_cover.tsv \
	  --handoff build/checks/case_ir_cover.rpt,build/checks/case_ir_cover.log,stripe segment on Metal5 .* is not covered by the analysis)
	@$(call expect_fail,python3 scripts/ir_em.py --ir tests/cases/ir_em/macro_pin_over_limit \
	  --def tests/cases/ir_em/macro_pin.def --lef $(TECH_LEF) --lef $(SRAM_VIEWS)/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef \
	  --supply 1.2 --drop-limit 0.6 --report build/checks/case_ir_macro.tsv,build/checks/case_ir_macro.log,\
	  VDD pin VDD! of u_sram (RM_IHPSG13_2P_256x16_c2_bm_bist) on Metal4 at (18.36$(comma) 40.00) carries 3.75 mA)
	@$(call expect_fail,python3 scripts/ir_em.py --level angara_dsk --ir $(IR_angara_dsk_133) --def $(IR_DEF_angara_dsk_133) \
	  --lef $(TECH_LEF) --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(foreach macro,$(angara_dsk_MACROS),--lef $(SRAM_VIEWS)/lef/$(macro).lef) --lef build/dsk_adc/dsk_adc.lef \
	  --supply 1.2 --drop-limit 1.4 --report build/checks/case_ir_tap.tsv --taps tests/cases/ir_em/tap_on_ground_strap.txt,\
	  build/checks/case_ir_tap.log,VDD tap at (700.00$(comma) 1523.78) on TopMetal2 feeds no current)
	@$(call expect_fail,python3 scripts/ir_em.py --level angara_dsk --ir $(IR_angara_dsk_160) --def $(IR_DEF_angara_dsk_160) \
	  --lef $(TECH_LEF) --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(foreach macro,$(angara_dsk_MACROS),--lef $(SRAM_VIEWS)/lef/$(macro).lef) --lef build/dsk_adc/dsk_adc.lef \
	  --supply 1.2 --drop-limit 1.4 --report build/checks/case_ir_taps.tsv --taps tests/cases/ir_em/taps_without_south_vdd.txt \
	  --power-report $(IR_angara_dsk_160)/../report.json,build/checks/case_ir_taps.log,VDD taps feed .* mA together$(comma) not the)
	@$(call expect_fail,LEVEL=dsk_adc CLOCK_PORTS="$(dsk_adc_CLOCKS)" PARTITION_NETLIST=$(SO_dsk_adc)/layout/final.v \
	  PARTITION_SPEF=$(SO_dsk_adc)/parasitics/$(rc_slow).spef REPORT=build/checks/case_insertion.rpt \
	  CASE=tests/cases/insertion/late_core_clock.tcl $(STA_RUN) scripts/insertion.tcl,build/checks/case_insertion.log,FAIL dsk_adc core_clk)
	@$(call expect_fail,TOP_NETLIST=$(SO_angara_dsk)/layout/final.v PARTITION_NETLIST=$(SO_dsk_adc)/layout/final.v \
	  TOP_SPEF=$(SO_angara_dsk)/parasitics/$(rc_slow).spef PARTITION_SPEF=tests/cases/flat_timing/partition_one_net.spef \
	  MODE=func CORNER=slow REPORT=build/checks/flat_case $(STA_RUN) scripts/flat_timing.tcl,build/checks/case_flat.log,drivers lack parasitics)
	@$(call expect_fail,LEVEL=dsk_adc DESIGN=build/dsk_adc/final.def CASE=tests/cases/link_check/late_link_clock.tcl \
	  SPEF_SLOW=$(SO_dsk_adc)/parasitics/$(rc_slow).spef SPEF_FAST=$(SO_dsk_adc)/parasitics/$(rc_fast).spef \
	  $(OPENROAD_RUN) scripts/link_check.tcl,build/checks/case_link.log,FAIL link_check)
	@echo "every bad input failed as expected"

# Power window: every core cycle inside each grade's [power] window lies in
# the workload's second calibration, with every filter on a committed row,
# the capture buffer armed and every lane valid, by the timeline probe on the
# top's RTL workload run
WINDOW_WORK := build/checks/power_window
WINDOW_RTL := $(sort $(dsk_adc_RTL) $(angara_dsk_RTL))
WINDOW_SRAM_MODELS := $(foreach macro,$(dsk_adc_MACROS) $(angara_dsk_MACROS),$(SRAM_VIEWS)/verilog/$(macro).v) \
  $(SRAM_VIEWS)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_VIEWS)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
window_bounds = $(shell python3 -c 'import sys, tomllib; \
  windows = {(power.get("from_ns"), power.get("to_ns")) for power in \
  (tomllib.load(open(f"signoff/{level}$(GRADE_CONFIG_$(1)).toml", "rb")).get("power", {}) for level in ("dsk_adc", "angara_dsk"))}; \
  print(*windows.pop()) if len(windows) == 1 else print("differ")')
# $(call window_run,PERIOD,FROM,TO,LOG)
window_run = $(call sim_rtl_run,angara_dsk_tb) $(WINDOW_WORK)/files.f --top window_probe +incdir+tb +test=workload \
  +period_ns=$(1) +from_ns=$(2) +to_ns=$(3) > $(4) 2>&1 && python3 scripts/window_judge.py $(4)

$(WINDOW_WORK)/files.f: $(WINDOW_RTL) tb/dsk_model_pkg.sv tb/angara_dsk_tb.sv scripts/window_probe.sv
	@mkdir -p $(@D)
	@ls $(WINDOW_RTL) $(WINDOW_SRAM_MODELS) tb/dsk_model_pkg.sv tb/angara_dsk_tb.sv scripts/window_probe.sv > $@

.PHONY: check-power-window check-power-window-case $(call grade_targets,check-power-window)
check-power-window: $(call grade_targets,check-power-window)

$(call grade_targets,check-power-window): check-power-window-%: $(WINDOW_WORK)/files.f
	@bounds="$(call window_bounds,$*)"; set -- $$bounds; \
	  test $$# -eq 2 || { echo "FAIL power window at $* MHz: the levels' [power] windows are missing or differ ($$bounds)"; exit 1; }; \
	  $(call window_run,$(GRADE_PERIOD_$*),$$1,$$2,$(WINDOW_WORK)/window_$*.log)

# A window that opens before the second calibration starts must fail on the
# solver alone, and the release 3.0 window, which lies in the calibration from
# reset, on the filters' rows and the calibration's count alone
check-power-window-case: $(WINDOW_WORK)/files.f
	@$(call expect_fail,$(call window_run,6.25,112000,116450,$(WINDOW_WORK)/case_early.log),\
	  $(WINDOW_WORK)/case_early.judge,cycles. solver busy [0-9]*. second calibration [0-9]*$$)
	@echo "the window opening before the second calibration failed as expected"
	@$(call expect_fail,$(call window_run,6.25,82500,85800,$(WINDOW_WORK)/case_reset.log),\
	  $(WINDOW_WORK)/case_reset.judge,cycles. second calibration 0. filters committed 0$$)
	@echo "the window in the calibration from reset failed as expected"
