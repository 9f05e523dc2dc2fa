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
