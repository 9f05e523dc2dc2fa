# Checks run on every landing

.PHONY: ci ci-lock ci-bench ci-part-bench ci-part-bench-case ci-setting-bench-case ci-mbist-length-case ci-early \
  ci-top-check

ci: ci-lock ci-bench ci-flow equiv check-floorplan-case ci-early ci-top-check top-check-case \
  check-power-window check-power-window-case power-tables-case

# The locked bench, pending list and limits of both grades, and each sign-off
# configuration on its own grade's locked limits
ci-lock:
	signoff lock
	@mkdir -p build/ci
	@for name in $(SIGNOFF_RUNS); do \
	  signoff run signoff/$$name.toml --only lock --out build/ci/lock_$$name > build/ci/lock_$$name.log 2>&1; status=$$?; \
	  tail -n 1 build/ci/lock_$$name.log; test $$status -eq 0 || exit 1; \
	done

# CI takes the top only through placement
ci-top-check: top-check

# The partition is tested where it stands, so its bench is the top's.
# Mutants and coverage run on the top alone, since one mutant run of the top
# takes about ten minutes.
ci-bench: ci-part-bench ci-part-bench-case ci-setting-bench-case ci-mbist-length-case
	signoff run signoff/angara_dsk_160.toml --only lock,design,bench,mutants,coverage --out build/ci/angara_dsk_bench
	signoff run signoff/dsk_adc_160.toml --only lock,design,bench --out build/ci/dsk_adc_bench

# Every run of the partition's own bench on the simulator, at the periods of
# both grades, 7.52 and 6.25 ns. The sign-off's bench check
# leaves this bench out, and it alone holds the FIFO flags' same-cycle
# cases. A run counts as passed only when it exits 0 and its last line is
# BENCH PASS. The runs are those of the partition's [[extra_bench]].
PART_BENCH_DIR ?= tb
PART_BENCH_WORK ?= build/ci/part_bench
PART_BENCH_PERIODS := 7.52 6.25
PART_BENCH_TIMEOUT := 300
part_bench_runs = $(shell python3 -c 'import tomllib; \
  print(" ".join(run.replace(" ", ",") for bench in tomllib.load(open("signoff/common/dsk_adc.toml", "rb"))["extra_bench"] \
  if bench["top"] == "dsk_adc_tb" for run in bench["plusargs"]))')

ci-part-bench:
	@mkdir -p $(PART_BENCH_WORK)
	@runs="$(part_bench_runs)"; test -n "$$runs" || { echo "FAIL partition bench: no runs in signoff/common/dsk_adc.toml"; exit 1; }; \
	ls rtl/common/*.sv rtl/adc/*.sv > $(PART_BENCH_WORK)/files.f && \
	echo $(SRAM_VIEWS)/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v >> $(PART_BENCH_WORK)/files.f && \
	echo $(SRAM_VIEWS)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v >> $(PART_BENCH_WORK)/files.f && \
	echo $(PART_BENCH_DIR)/dsk_model_pkg.sv >> $(PART_BENCH_WORK)/files.f && \
	echo $(PART_BENCH_DIR)/dsk_adc_tb.sv >> $(PART_BENCH_WORK)/files.f || exit 1; \
	status=0; for period in $(PART_BENCH_PERIODS); do for run in $$runs; do \
	  plusargs=`echo $$run | tr , ' '`; log=$(PART_BENCH_WORK)/`echo $$run | tr -d + | tr ,= __`_$$period.log; \
	  start=`date +%s%N`; \
	  timeout $(PART_BENCH_TIMEOUT) $(call sim_rtl_run,dsk_adc_tb) $(PART_BENCH_WORK)/files.f $$plusargs +period_ns=$$period \
	    > $$log 2>&1; code=$$?; \
	  ms=$$(( (`date +%s%N` - start) / 1000000 )); \
	  if [ $$code -eq 0 ] && [ "`tail -n 1 $$log`" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    printf "PASS %s at %s ns, %s ms\n" "$$plusargs" $$period $$ms; \
	  else \
	    printf "FAIL %s at %s ns, exit %s, log %s\n" "$$plusargs" $$period $$code $$log; status=1; \
	  fi; \
	done; done; exit $$status

# The runs must fail on a copy of the bench whose model lets a clearing
# write win over an error in its own cycle, in the overflow run alone
ci-part-bench-case:
	@rm -rf build/ci/part_bench_case && mkdir -p build/ci/part_bench_case/tb
	@cp tb/dsk_model_pkg.sv tb/dsk_adc_tb.sv build/ci/part_bench_case/tb/
	@patch -s -d build/ci/part_bench_case -p1 < tests/cases/part_bench/clear_beats_error.patch
	@$(call expect_fail,$(MAKE) -s ci-part-bench PART_BENCH_DIR=build/ci/part_bench_case/tb \
	  PART_BENCH_WORK=build/ci/part_bench_case/work,build/ci/part_bench_case/case.log,FAIL +test=overflow at 7.52 ns)
	@grep -q '^FAIL +test=overflow at 6.25 ns' build/ci/part_bench_case/case.log \
	  && test `grep -c '^PASS' build/ci/part_bench_case/case.log` -eq 4 \
	  && test `grep -c '^FAIL' build/ci/part_bench_case/case.log` -eq 2 \
	  || { cat build/ci/part_bench_case/case.log; exit 1; }
	@echo "the partition bench failed as expected on the broken flag model"

# The quiet watches of the TAP resets and the setting writes must fail on a
# bench that starts a BIST run itself after each TAP reset and follows the
# loaded delays one cycle off. Both runs must end BENCH FAIL with those
# messages, at 7.52 ns, on the RTL of the tree.
SETTING_CASE := build/ci/setting_bench_case

ci-setting-bench-case:
	@rm -rf $(SETTING_CASE) && mkdir -p $(SETTING_CASE)/tb
	@cp tb/dsk_model_pkg.sv tb/angara_dsk_tb.sv tb/abort_tests.svh tb/setting_tests.svh $(SETTING_CASE)/tb/
	@patch -s -d $(SETTING_CASE) -p1 < tests/cases/setting_bench/unasked_run.patch
	@ls $(WINDOW_RTL) $(WINDOW_SRAM_MODELS) $(SETTING_CASE)/tb/dsk_model_pkg.sv $(SETTING_CASE)/tb/angara_dsk_tb.sv \
	  > $(SETTING_CASE)/files.f
	@for test in mbist testmode; do \
	  $(call sim_rtl_run,angara_dsk_tb) $(SETTING_CASE)/files.f +incdir+$(SETTING_CASE)/tb +test=$$test \
	    +period_ns=7.52 > $(SETTING_CASE)/$$test.log 2>&1; \
	  tail -n 4 $(SETTING_CASE)/$$test.log | grep -q '^BENCH FAIL' \
	    || { echo "FAIL setting bench case: +test=$$test did not fail, log $(SETTING_CASE)/$$test.log"; exit 1; }; \
	done
	@grep -q 'ERROR TAP reset after one BIST start: MBIST_STATUS 0x0001' $(SETTING_CASE)/mbist.log \
	  && grep -q 'ERROR TAP reset after one BIST start, east port: the east port left the model' $(SETTING_CASE)/testmode.log \
	  && grep -q 'ERROR BASE_DELAY 76 written in r + 80 (.*): the east port left the model' $(SETTING_CASE)/testmode.log \
	  || { grep -h ERROR $(SETTING_CASE)/mbist.log $(SETTING_CASE)/testmode.log; exit 1; }
	@echo "the TAP-reset and setting-write watches failed as expected on the broken bench"

# The memory BIST run-length bounds of the mbist run must fail on RTL whose
# march takes its two descending elements over address 0 alone (a run 2,040
# cycles short) and on RTL whose march adds a seventh element (1,024 cycles
# long). Each run must end BENCH FAIL with the bound's message in round 0, at
# 7.52 ns, with the bench of the tree.
MBIST_LENGTH_CASE := build/ci/mbist_length_case

ci-mbist-length-case:
	@rm -rf $(MBIST_LENGTH_CASE) && mkdir -p $(MBIST_LENGTH_CASE)
	@for fault in descending_never extra_element; do \
	  mkdir -p $(MBIST_LENGTH_CASE)/$$fault/rtl/top && cp rtl/top/dsk_mbist.sv $(MBIST_LENGTH_CASE)/$$fault/rtl/top/ && \
	  patch -s -d $(MBIST_LENGTH_CASE)/$$fault -p1 < tests/cases/mbist_length/$$fault.patch && \
	  ls $(filter-out rtl/top/dsk_mbist.sv,$(WINDOW_RTL)) $(MBIST_LENGTH_CASE)/$$fault/rtl/top/dsk_mbist.sv \
	    $(WINDOW_SRAM_MODELS) tb/dsk_model_pkg.sv tb/angara_dsk_tb.sv > $(MBIST_LENGTH_CASE)/$$fault/files.f || exit 1; \
	  $(call sim_rtl_run,angara_dsk_tb) $(MBIST_LENGTH_CASE)/$$fault/files.f +incdir+tb +test=mbist +period_ns=7.52 \
	    > $(MBIST_LENGTH_CASE)/$$fault/mbist.log 2>&1; \
	  tail -n 4 $(MBIST_LENGTH_CASE)/$$fault/mbist.log | grep -q '^BENCH FAIL' \
	    || { echo "FAIL mbist length case: +test=mbist passed with $$fault, log $(MBIST_LENGTH_CASE)/$$fault/mbist.log"; exit 1; }; \
	done
	@grep -q 'ERROR BIST round 0: MBIST_STATUS 0x0006 done [0-9]* core cycles after the start, before the 5120 accesses' \
	  $(MBIST_LENGTH_CASE)/descending_never/mbist.log \
	  && grep -q 'ERROR BIST round 0: MBIST_STATUS 0x0001 still busy 5400 core cycles after the start, expected done by 5400' \
	  $(MBIST_LENGTH_CASE)/extra_element/mbist.log \
	  || { grep ERROR $(MBIST_LENGTH_CASE)/*/mbist.log; exit 1; }
	@echo "the memory BIST run-length bounds failed as expected on the short and the long march"

# The top's early run times the partition through its views, so the
# partition is taken to its routed views first
ci-early: build/dsk_adc/3_place.odb build/angara_dsk/synth.v \
  build/dsk_adc/dsk_adc.lef $(foreach corner,$(CORNERS),build/dsk_adc/dsk_adc_$(corner).lib)
	signoff run signoff/dsk_adc_160.toml --early build/dsk_adc/3_place.def --out build/ci/dsk_adc_early
	signoff run signoff/angara_dsk_160.toml --early build/angara_dsk/synth.v --out build/ci/angara_dsk_early
