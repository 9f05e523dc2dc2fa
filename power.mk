# Power by unit and class, and idle registers, from each grade's sign-off
# runs. Another run is read by setting its sign-off folder and netlist in
# POWER_SO_<level>_<grade> and POWER_NETLIST_<level>_<grade>, and POWER_OUT
# keeps its tables apart from those of the default runs.
.PHONY: power-tables power-tables-case $(call grade_targets,power-tables)

POWER_OUT ?= $(CHECKS)
POWER_LIBERTY := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
$(foreach grade,$(GRADES),$(foreach level,dsk_adc angara_dsk,\
  $(eval POWER_SO_$(level)_$(grade) = $(SO_$(level)_$(grade)))\
  $(eval POWER_NETLIST_$(level)_$(grade) = build/$(level)/final.v)))

# $(call power_run,LEVEL,GRADE,OPTIONS)
power_run = python3 scripts/power_units.py --level $(1) --grade $(2) --signoff $(POWER_SO_$(1)_$(2)) \
  --netlist $(POWER_NETLIST_$(1)_$(2)) --liberty $(POWER_LIBERTY) --clocks "$($(1)_CLOCKS)" $(3) \
  --tsv $(POWER_OUT)/power_$(1)_$(2).tsv --text $(POWER_OUT)/power_$(1)_$(2).txt

power-tables: $(call grade_targets,power-tables)

# The top counts each partition with the partition's table of its own grade
$(call grade_targets,power-tables): power-tables-%:
	@mkdir -p $(POWER_OUT)
	$(call power_run,dsk_adc,$*)
	$(call power_run,angara_dsk,$*,--partition $(POWER_OUT)/power_dsk_adc_$*.tsv)

# Bad inputs
# The two small designs must pass, and each broken copy of the partition's
# must fail with its own line.
POWER_CASES := tests/cases/power_units
POWER_CASE_OUT := $(CHECKS)/power_case
power_case = python3 scripts/power_units.py --level $(1) --grade 160 --signoff $(POWER_CASES)/$(2) \
  --netlist $(POWER_CASES)/$(2)/case.v --liberty $(POWER_LIBERTY) --clocks "$(3)" $(4) \
  --tsv $(POWER_CASE_OUT)/$(2).tsv --text $(POWER_CASE_OUT)/$(2).txt
power_case_adc = $(call power_case,dsk_adc,$(1),$(dsk_adc_CLOCKS))

power-tables-case:
	@mkdir -p $(POWER_CASE_OUT)
	@$(call power_case_adc,good) > $(POWER_CASE_OUT)/good.log 2>&1 || { cat $(POWER_CASE_OUT)/good.log; exit 1; }
	@$(call power_case,angara_dsk,top_good,core_clk ring_clk,--partition $(POWER_CASE_OUT)/good.tsv) \
	  > $(POWER_CASE_OUT)/top_good.log 2>&1 || { cat $(POWER_CASE_OUT)/top_good.log; exit 1; }
	@echo "the good partition and top cases passed"
	@$(call expect_fail,$(call power_case_adc,unknown_instance),\
	  $(POWER_CASE_OUT)/unknown_instance.log,FAIL power_units: mystery_7 (sg13g2_inv_1) matches no unit rule)
	@$(call expect_fail,$(call power_case_adc,unparsed_power),\
	  $(POWER_CASE_OUT)/unparsed_power.log,instances.tsv:6: .3e-07 W. is not a number)
	@$(call expect_fail,$(call power_case_adc,unparsed_activity),\
	  $(POWER_CASE_OUT)/unparsed_activity.log,activity.tcl:4: unparsed line)
	@$(call expect_fail,$(call power_case_adc,total_off),\
	  $(POWER_CASE_OUT)/total_off.log,FAIL power_units: the unit total 0.0488 mW is not within 0.1%)
	@$(call expect_fail,$(call power_case_adc,netlist_mismatch),\
	  $(POWER_CASE_OUT)/netlist_mismatch.log,FAIL power_units: DECAP_0_1 is not in the netlist)
	@$(call expect_fail,$(call power_case_adc,unclocked_register),\
	  $(POWER_CASE_OUT)/unclocked_register.log,clock ports core_clk link_clk ring_clk: u_link_fifo.running\$$_DFF_PN0_)
	@echo "every broken power case failed as expected"
