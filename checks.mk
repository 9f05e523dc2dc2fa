# The project's own checks

include tools/sim.mk

.PHONY: scan-shift scan-shift-top scan-shift-case reset-x reset-x-top reset-x-case

# Gate-level checks: $(call sim_env,BENCH)
sim_env = SIM_RUN="$(call sim_netlist_run,$(1))" SIM_CELL_MODELS="$(SIM_CELL_MODELS)"

# Scan shift through every chain of the placed netlists
scan-shift: build/dsk_adc/3_place.odb
	$(call sim_env,scan_shift_tb) SCAN_BLOCK=dsk_adc SCAN_WORK=build/checks/scan_dsk_adc \
	  SCAN_NETLIST=build/dsk_adc/3_place.v SCAN_REPORT=build/dsk_adc/place.log \
	  tclsh scripts/scan_shift.tcl

scan-shift-top: build/angara_dsk/3_place.odb build/dsk_adc/3_place.odb
	$(call sim_env,scan_shift_tb) SCAN_BLOCK=angara_dsk SCAN_WORK=build/checks/scan_angara_dsk \
	  SCAN_NETLIST=build/angara_dsk/3_place.v SCAN_REPORT=build/angara_dsk/place.log \
	  SCAN_PARTITION_NETLIST=build/dsk_adc/3_place.v SCAN_PARTITION_REPORT=build/dsk_adc/place.log \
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

# No control output unknown after reset, from an unknown start
reset-x: build/dsk_adc/synth.v
	$(call sim_env,reset_x_tb) RESET_BLOCK=dsk_adc RESET_WORK=build/checks/reset_dsk_adc \
	  RESET_NETLIST=build/dsk_adc/synth.v tclsh scripts/reset_x.tcl

reset-x-top: build/angara_dsk/synth.v build/dsk_adc/synth.v
	$(call sim_env,reset_x_tb) RESET_BLOCK=angara_dsk RESET_WORK=build/checks/reset_angara_dsk \
	  RESET_NETLIST=build/angara_dsk/synth.v RESET_PARTITION_NETLIST=build/dsk_adc/synth.v \
	  tclsh scripts/reset_x.tcl

# A fail flag without its reset must be reported, and nothing else
reset-x-case: build/dsk_adc/synth.v
	$(call sim_env,reset_x_tb) RESET_BLOCK=dsk_adc RESET_WORK=build/checks/reset_case \
	  RESET_NETLIST=build/dsk_adc/synth.v RESET_CASE=tests/cases/reset_fail_flag_unreset.edit \
	  tclsh scripts/reset_x.tcl > build/checks/reset_case.log 2>&1; \
	  test $$? -eq 1 && test `grep -c '^FAIL' build/checks/reset_case.log` -eq 1 \
	  && grep -q '^FAIL mbist_fail\[0\]: unknown' build/checks/reset_case.log \
	  || { cat build/checks/reset_case.log; exit 1; }
