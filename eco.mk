# Release 1.1: calibration abort, as an ECO on the routed 1.0 top
#
# The 1.0 RTL and bench stay as they are. The patches in eco/ are applied to
# copies under build/eco1, and the ECO stage starts from the routed 1.0 top.

ECO := angara_dsk_eco1
ECO_SRC := build/eco1/src
ECO_RTL := $(patsubst %,$(ECO_SRC)/%,$(angara_dsk_RTL))
ECO_BENCH := $(ECO_SRC)/tb/dsk_model_pkg.sv $(ECO_SRC)/tb/angara_dsk_tb.sv

.PHONY: eco1-src

# Patched copies, remade when the frozen files or a patch change. A patch
# that needs fuzz to apply fails.
$(eval $(call stage_key,eco1,rtl,$(sort $(wildcard rtl/*/*.sv)) eco/rtl.patch))
$(eval $(call stage_key,eco1,tb,$(sort $(wildcard tb/*.sv)) eco/tb.patch))

$(ECO_SRC)/rtl.done: build/eco1/rtl.key
	rm -rf $(ECO_SRC)/rtl && mkdir -p $(ECO_SRC) && cp -r rtl $(ECO_SRC)/rtl
	patch -d $(ECO_SRC) -p1 -F0 --no-backup-if-mismatch < eco/rtl.patch
	touch $@

$(ECO_SRC)/tb.done: build/eco1/tb.key
	rm -rf $(ECO_SRC)/tb && mkdir -p $(ECO_SRC) && cp -r tb $(ECO_SRC)/tb
	patch -d $(ECO_SRC) -p1 -F0 --no-backup-if-mismatch < eco/tb.patch
	touch $@

$(ECO_RTL): $(ECO_SRC)/rtl.done
$(ECO_BENCH): $(ECO_SRC)/tb.done

eco1-src: $(ECO_SRC)/rtl.done $(ECO_SRC)/tb.done

# Synthesis of the patched RTL with the 1.0 script and settings
$(eval $(call stage_key,$(ECO),synth,$(ECO_RTL) $(call sdc_files,angara_dsk) \
  tools/synth.tcl tools/tools.mk $(call libs_slow,angara_dsk)))

build/$(ECO)/synth.v: build/$(ECO)/synth.key
	$(call synth_run,angara_dsk,$(angara_dsk_SDC),$@,$(call libs_slow,angara_dsk),$(ECO_RTL))
	$(call synth_check,$@)

# The routed 1.0 top and its parasitics are the ECO's start
ECO_BUILD := build/$(ECO)

$(ECO_BUILD)/0_start.odb: build/angara_dsk/6_final.odb $(foreach corner,$(CORNERS),build/angara_dsk/final_$(corner).spef)
	@mkdir -p $(ECO_BUILD)/reports
	cp build/angara_dsk/6_final.odb $@
	$(foreach corner,$(CORNERS),cp build/angara_dsk/final_$(corner).spef $(ECO_BUILD)/0_start_$(corner).spef &&) true

# The patched netlist takes on the 1.0 scan structure (scan flops, their
# sources, lockup latches and scan outputs) before it is matched to the
# database, and its new registers become scan flops
$(ECO_BUILD)/synth_scan.v $(ECO_BUILD)/new_flops.txt &: $(ECO_BUILD)/synth.v $(ECO_BUILD)/0_start.odb \
  flow/scripts/eco_scan_export.tcl flow/scripts/eco_scan_netlist.tcl $(call flow_lib,angara_dsk)
	ECO_START_ODB=$(ECO_BUILD)/0_start.odb ECO_SCAN_FILE=$(ECO_BUILD)/scan_structure.txt \
	  $(call pnr_run_in,angara_dsk,$(ECO_BUILD),flow/scripts/eco_scan_export.tcl,$(ECO_BUILD)/scan_export.log)
	ECO_NETLIST=$(ECO_BUILD)/synth.v ECO_SCAN_FILE=$(ECO_BUILD)/scan_structure.txt \
	  ECO_NEW_FLOPS=$(ECO_BUILD)/new_flops.txt ECO_SCAN_NETLIST=$(ECO_BUILD)/synth_scan.v \
	  $(call pnr_run_in,angara_dsk,$(ECO_BUILD),flow/scripts/eco_scan_netlist.tcl,$(ECO_BUILD)/scan_netlist.log)

# ECO stage
$(eval $(call stage_key,$(ECO),eco,$(ECO_BUILD)/synth_scan.v $(ECO_BUILD)/new_flops.txt $(ECO_BUILD)/0_start.odb \
  $(call sdc_files,angara_dsk) $(call flow_lib,angara_dsk) $(call abstract_views,angara_dsk) \
  flow/scripts/eco_functional.tcl $(ECO_HOOKS) flow/scripts/hold_margins.tcl flow/scripts/timing_reports.tcl))

$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v \
  $(foreach corner,$(CORNERS),$(ECO_BUILD)/final_$(corner).spef) &: $(ECO_BUILD)/eco.key
	ECO_HOOKS=$(ECO_HOOKS) ECO_SCAN_NETLIST=$(ECO_BUILD)/synth_scan.v ECO_NEW_FLOPS=$(ECO_BUILD)/new_flops.txt \
	  $(call pnr_run_in,angara_dsk,$(ECO_BUILD),flow/scripts/eco_functional.tcl,$(ECO_BUILD)/eco.log)

# GDS and picture of the ECO layout, with the same cells, macros and
# partition layouts as 1.0
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def flow/scripts/gds.py $(call gds_cells,angara_dsk)
	klayout -zz -rd def_file=$(ECO_BUILD)/final.def -rd out_file=$@ \
	  -rd top=angara_dsk -rd tech=$(PLATFORM)/sg13g2.lyt -rd map_file=$(PLATFORM)/sg13g2.map \
	  -rd lefs="$(call gds_lefs,angara_dsk)" -rd gds_files="$(call gds_cells,angara_dsk)" -r flow/scripts/gds.py \
	  > $(ECO_BUILD)/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/gds.log; exit 1; }

$(ECO_BUILD)/final.png: $(ECO_BUILD)/final.def flow/scripts/picture.tcl
	FLOW_BLOCK=angara_dsk PICTURE_DEF=$< PICTURE_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/scripts/picture.tcl \
	  > $(ECO_BUILD)/picture.log 2>&1 || { tail -20 $(ECO_BUILD)/picture.log; exit 1; }

.PHONY: $(ECO)
$(ECO): angara_dsk $(ECO_SRC)/tb.done $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.v $(ECO_BUILD)/final.png \
  $(ECO_BUILD)/eco_cells.png \
  $(ECO_BUILD)/angara_dsk.lef $(foreach corner,$(CORNERS),$(ECO_BUILD)/angara_dsk_$(corner).lib)

# LEF and Liberty of the ECO top, one session a corner
$(eval $(call stage_key,$(ECO),abstract,$(ECO_BUILD)/6_final.odb $(call sdc_files,angara_dsk) \
  $(call flow_lib,angara_dsk) $(call abstract_views,angara_dsk) flow/scripts/abstract.tcl))

$(ECO_BUILD)/angara_dsk_%.lib: $(ECO_BUILD)/abstract.key
	@mkdir -p $(ECO_BUILD)/abstract
	FLOW_CORNER=$* $(call pnr_run_in,angara_dsk,$(ECO_BUILD),flow/scripts/abstract.tcl,$(ECO_BUILD)/abstract_$*.log)

$(ECO_BUILD)/angara_dsk.lef: $(ECO_BUILD)/angara_dsk_slow.lib

# The new cells among the 1.0 cells, in the corridor beside the solver
$(ECO_BUILD)/eco_cells.png: $(ECO_BUILD)/final.def flow/scripts/picture_cells.tcl
	FLOW_BLOCK=angara_dsk PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_CELLS=$(ECO_BUILD)/reports/eco_cells.txt \
	  PICTURE_AREA="1090 1650 1340 1990" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -exit flow/scripts/picture_cells.tcl \
	  > $(ECO_BUILD)/picture_cells.log 2>&1 || { tail -20 $(ECO_BUILD)/picture_cells.log; exit 1; }
