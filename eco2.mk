# Release 2.1: FIFO overflow flag and revision, as a metal-only change of the
# routed 2.0 databases
#
# The 2.0 RTL and bench stay as they are. The patches in eco/ are applied to
# copies under build/eco2/src, and each level's change starts from its routed
# 2.0 database once the rebuilt 2.0 GDS has matched the committed digest.

ECO2_SRC := build/eco2/src
dsk_adc_eco2_RTL := $(patsubst %,$(ECO2_SRC)/%,$(dsk_adc_RTL))
angara_dsk_eco2_RTL := $(patsubst %,$(ECO2_SRC)/%,$(angara_dsk_RTL))
ECO2_BENCH := $(ECO2_SRC)/tb/dsk_model_pkg.sv $(ECO2_SRC)/tb/angara_dsk_tb.sv $(ECO2_SRC)/tb/dsk_adc_tb.sv

.PHONY: eco2-src

# Patched copies, remade when the 2.0 files or a patch change. A patch that
# needs fuzz to apply fails.
$(eval $(call stage_key,eco2,rtl,$(sort $(wildcard rtl/*/*.sv)) eco/rtl.patch))
$(eval $(call stage_key,eco2,tb,$(sort $(wildcard tb/*)) eco/tb.patch))

$(ECO2_SRC)/rtl.done: build/eco2/rtl.key
	rm -rf $(ECO2_SRC)/rtl && mkdir -p $(ECO2_SRC) && cp -r rtl $(ECO2_SRC)/rtl
	patch -d $(ECO2_SRC) -p1 -F0 --no-backup-if-mismatch < eco/rtl.patch
	touch $@

$(ECO2_SRC)/tb.done: build/eco2/tb.key
	rm -rf $(ECO2_SRC)/tb && mkdir -p $(ECO2_SRC) && cp -r tb $(ECO2_SRC)/tb
	patch -d $(ECO2_SRC) -p1 -F0 --no-backup-if-mismatch < eco/tb.patch
	touch $@

$(dsk_adc_eco2_RTL) $(angara_dsk_eco2_RTL): $(ECO2_SRC)/rtl.done
$(ECO2_BENCH): $(ECO2_SRC)/tb.done

eco2-src: $(ECO2_SRC)/rtl.done $(ECO2_SRC)/tb.done

# Synthesis of the patched RTL with the 2.0 script and settings, only as the
# reference for equivalence. Its cells are not copied into the layout.
define eco2_synth_rules
$(call stage_key,$(1)_eco2,synth,$($(1)_eco2_RTL) $(call sdc_files,$(1)) \
  tools/synth.tcl tools/tools.mk $(call libs_slow,$(1)))

build/$(1)_eco2/synth.v: build/$(1)_eco2/synth.key
	$$(call synth_run,$(1),$($(1)_SDC),$$@,$(call libs_slow,$(1)),$($(1)_eco2_RTL))
	$$(call synth_check,$$@)
endef
$(eval $(call eco2_synth_rules,dsk_adc))
$(eval $(call eco2_synth_rules,angara_dsk))

# The rebuilt 2.0 must match the digest of the 2.0 layouts before either
# level is changed
ECO2_BASE_OK := $(BASE_OK)

$(ECO2_BASE_OK): build/dsk_adc/final.gds build/angara_dsk/final.gds $(BASE_DIGEST) scripts/gds_digest.py
	$(MAKE) base-digest

# Layout change of one level: the routed 2.0 database and its parasitics are
# the start, the edit comes first, equivalence runs on the edited netlist,
# and only then are the new branches routed. PARTITION_VIEWS names the folder
# of the partition views that the level reads.
define eco2_layout_rules
$(1)_ECO2 := build/$(1)_eco2

$$($(1)_ECO2)/0_start.odb: build/$(1)/6_final.odb $(foreach corner,$(CORNERS),build/$(1)/final_$(corner).spef) $(ECO2_BASE_OK)
	@mkdir -p $$($(1)_ECO2)/reports
	cp build/$(1)/6_final.odb $$@
	$(foreach corner,$(CORNERS),cp build/$(1)/final_$(corner).spef $$($(1)_ECO2)/0_start_$(corner).spef &&) true

$(call stage_key,$(1)_eco2,edit,$$($(1)_ECO2)/0_start.odb $(call sdc_files,$(1)) $(call flow_lib,$(1)) \
  $(2) flow/$(1)/eco2.tcl flow/scripts/metal_eco.tcl flow/scripts/eco2_edit.tcl flow/scripts/timing_reports.tcl)

$$($(1)_ECO2)/1_edit.odb $$($(1)_ECO2)/1_edit.v $$($(1)_ECO2)/1_edit_equiv.v $$($(1)_ECO2)/1_edit_nets.tcl &: \
  $$($(1)_ECO2)/edit.key
	FLOW_PARTITION_BUILD=$(3) $$(call pnr_run_in,$(1),$$($(1)_ECO2),flow/scripts/eco2_edit.tcl,$$($(1)_ECO2)/edit.log)

# Equivalence of the edited netlist with the patched RTL, before routing
$$($(1)_ECO2)/equiv.ok: $$($(1)_ECO2)/1_edit_equiv.v $$($(1)_ECO2)/synth.v $($(1)_eco2_RTL)
	$$(call equiv_run,$(1),$$($(1)_ECO2),$$($(1)_ECO2)/1_edit_equiv.v,$($(1)_eco2_RTL))
	touch $$@

$(call stage_key,$(1)_eco2,route,$$($(1)_ECO2)/1_edit.odb $$($(1)_ECO2)/1_edit_nets.tcl $$($(1)_ECO2)/equiv.ok \
  $(call sdc_files,$(1)) $(call flow_lib,$(1)) $(2) flow/scripts/metal_eco.tcl flow/scripts/eco2_route.tcl \
  flow/scripts/timing_reports.tcl)

$$($(1)_ECO2)/6_final.odb $$($(1)_ECO2)/final.def $$($(1)_ECO2)/final.v \
  $(foreach corner,$(CORNERS),$$($(1)_ECO2)/final_$(corner).spef) &: $$($(1)_ECO2)/route.key
	FLOW_PARTITION_BUILD=$(3) $$(call pnr_run_in,$(1),$$($(1)_ECO2),flow/scripts/eco2_route.tcl,$$($(1)_ECO2)/route.log)

# Views of the changed level, one session a corner
$(call stage_key,$(1)_eco2,abstract,$$($(1)_ECO2)/6_final.odb $(call sdc_files,$(1)) \
  $(call flow_lib,$(1)) $(2) flow/scripts/abstract.tcl)

$$($(1)_ECO2)/$(1)_%.lib: $$($(1)_ECO2)/abstract.key
	@mkdir -p $$($(1)_ECO2)/abstract
	FLOW_CORNER=$$* FLOW_PARTITION_BUILD=$(3) $$(call pnr_run_in,$(1),$$($(1)_ECO2),flow/scripts/abstract.tcl,$$($(1)_ECO2)/abstract_$$*.log)

$$($(1)_ECO2)/$(1).lef: $$($(1)_ECO2)/$(1)_slow.lib

# GDS with the same cells, macros and partition layouts as 2.0 but the
# partition of the change
$$($(1)_ECO2)/final.gds: $$($(1)_ECO2)/final.def flow/scripts/gds.py $(4)
	klayout -zz -rd def_file=$$($(1)_ECO2)/final.def -rd out_file=$$@ \
	  -rd top=$(1) -rd tech=$(PLATFORM)/sg13g2.lyt -rd map_file=$(PLATFORM)/sg13g2.map \
	  -rd lefs="$(5)" -rd gds_files="$(4)" -r flow/scripts/gds.py \
	  > $$($(1)_ECO2)/gds.log 2>&1 || { tail -20 $$($(1)_ECO2)/gds.log; exit 1; }
endef

ECO2_PART_VIEWS := build/dsk_adc_eco2/dsk_adc.lef \
  $(foreach corner,$(CORNERS),build/dsk_adc_eco2/dsk_adc_$(corner).lib)
ECO2_TOP_GDS_CELLS := $(CELL_GDS) $(foreach macro,$(angara_dsk_MACROS),$(SRAM_VIEWS)/gds/$(macro).gds) \
  build/dsk_adc_eco2/final.gds
ECO2_TOP_GDS_LEFS := $(TECH_LEF) $(PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(angara_dsk_MACROS),$(SRAM_VIEWS)/lef/$(macro).lef) build/dsk_adc_eco2/dsk_adc.lef

$(eval $(call eco2_layout_rules,dsk_adc,,build/dsk_adc,$(call gds_cells,dsk_adc),$(call gds_lefs,dsk_adc)))
$(eval $(call eco2_layout_rules,angara_dsk,$(ECO2_PART_VIEWS) build/eco2/abstract_equal.ok,build/dsk_adc_eco2,$(ECO2_TOP_GDS_CELLS),$(ECO2_TOP_GDS_LEFS)))

# The partition's abstract after the change must equal 2.0's, since the top
# keeps its wires to the partition pins
build/eco2/abstract_equal.ok: build/dsk_adc/dsk_adc.lef build/dsk_adc_eco2/dsk_adc.lef
	@mkdir -p $(@D)
	diff -I '^#' build/dsk_adc/dsk_adc.lef build/dsk_adc_eco2/dsk_adc.lef
	touch $@

.PHONY: dsk_adc_eco2 angara_dsk_eco2
dsk_adc_eco2: build/dsk_adc_eco2/final.gds build/dsk_adc_eco2/final.v $(ECO2_PART_VIEWS)
angara_dsk_eco2: dsk_adc_eco2 build/angara_dsk_eco2/final.gds build/angara_dsk_eco2/final.v \
  build/angara_dsk_eco2/angara_dsk.lef $(foreach corner,$(CORNERS),build/angara_dsk_eco2/angara_dsk_$(corner).lib)

# Project checks and hand-off of release 2.1, on the changed layouts. The
# change keeps the 2.0 scan chains, so the 2.0 placement logs describe them.
# The floorplan check reads the 2.0 floorplan DEF, which the change keeps,
# and memory BIST runs the patched bench.
ECO2_RUN := TOP_BUILD=build/angara_dsk_eco2 TOP_SIGNOFF=angara_dsk_eco2 TOP_TARGET=angara_dsk_eco2 \
  TOP_SCAN_REPORT=build/angara_dsk/place.log TOP_CHECK_DEF=build/angara_dsk_eco2/final.def \
  TOP_CHECK_MADE=build/angara_dsk_eco2/final.def TOP_SUPPLY_TAPS=build/angara_dsk_eco2/supply_taps.txt \
  TOP_RESET_NETLIST=build/angara_dsk_eco2/final.v TOP_USED_SPARES=build/angara_dsk_eco2/1_edit_nets.tcl \
  PART_BUILD=build/dsk_adc_eco2 PART_SIGNOFF=dsk_adc_eco2 PART_SCAN_REPORT=build/dsk_adc/place.log \
  PART_CHECK_DEF=build/dsk_adc_eco2/final.def PART_CHECK_MADE=build/dsk_adc_eco2/final.def \
  PART_RESET_NETLIST=build/dsk_adc_eco2/final.v PART_USED_SPARES=build/dsk_adc_eco2/1_edit_nets.tcl \
  MBIST_BENCH=$(ECO2_SRC)/tb HANDOFF=build/handoff CHECKS=build/checks21 RELEASE=2.1 \
  MASK_LEVELS="dsk_adc angara_dsk"

.PHONY: eco2-checks eco2-check-cases handoff21

eco2-checks:
	$(MAKE) $(ECO2_RUN) own-checks

eco2-check-cases:
	$(MAKE) $(ECO2_RUN) check-floorplan-used-case spare-report-used-case reset-x-used-case mask-list-case

handoff21:
	$(MAKE) $(ECO2_RUN) handoff

# Supply taps of the changed top, for its IR-drop check
build/angara_dsk_eco2/supply_taps.txt: build/angara_dsk_eco2/6_final.odb flow/scripts/supply_taps.tcl
	FLOW_PARTITION_BUILD=build/dsk_adc_eco2 \
	  $(call pnr_run_in,angara_dsk,build/angara_dsk_eco2,flow/scripts/supply_taps.tcl,build/angara_dsk_eco2/supply_taps.log)

# Pictures of the change: the shapes that 2.1 adds (red) and removes (blue)
# against the 2.0 GDS, around the partition's cluster c13 and the FIFO, and
# around the top's two revision pairs
ECO2_PICTURES := build/eco2/change_dsk_adc.png build/eco2/change_angara_dsk_regs.png \
  build/eco2/change_angara_dsk_tap.png

build/eco2/change_dsk_adc.png: build/dsk_adc/final.gds build/dsk_adc_eco2/final.gds scripts/eco_picture.py
	python3 scripts/eco_picture.py --old build/dsk_adc/final.gds --new build/dsk_adc_eco2/final.gds \
	  --area 220 340 430 500 --out $@

build/eco2/change_angara_dsk_regs.png: build/angara_dsk/final.gds build/angara_dsk_eco2/final.gds scripts/eco_picture.py
	python3 scripts/eco_picture.py --old build/angara_dsk/final.gds --new build/angara_dsk_eco2/final.gds \
	  --area 1236 1852 1256 1866 --width 500 --out $@

build/eco2/change_angara_dsk_tap.png: build/angara_dsk/final.gds build/angara_dsk_eco2/final.gds scripts/eco_picture.py
	python3 scripts/eco_picture.py --old build/angara_dsk/final.gds --new build/angara_dsk_eco2/final.gds \
	  --area 1214 1070 1236 1083 --width 500 --out $@

eco2-pictures: $(ECO2_PICTURES)
.PHONY: eco2-pictures
