# Timing by path class of a level at global route (estimated wires) and
# after the final stage (extracted), each mode at the slow corner and hold at
# the fast one, in one table a stage: make classes

.PHONY: classes

CLASS_MODES := func mbist shift
CLASS_CORNERS := slow fast

# $(call class_rules,LEVEL,STAGE,DATABASE)
define class_rules
build/$(1)/reports/classes_$(2).tsv: $(3) $(call abstract_views,$(1)) $(call sdc_files,$(1)) \
  $(call flow_lib,$(1)) flow/scripts/class_report.tcl
	for mode in $(CLASS_MODES); do for corner in $(CLASS_CORNERS); do \
	  CLASS_STAGE=$(2) CLASS_MODE=$$$$mode CLASS_CORNER=$$$$corner $$(call pnr_run,$(1),\
	    flow/scripts/class_report.tcl,build/$(1)/class_$(2)_$$$${mode}_$$$$corner.log) || exit 1; \
	done; done
	{ head -1 build/$(1)/reports/class_$(2)_func_slow.tsv; for mode in $(CLASS_MODES); do \
	  for corner in $(CLASS_CORNERS); do tail -n +2 build/$(1)/reports/class_$(2)_$$$${mode}_$$$$corner.tsv; \
	done; done; } > $$@
endef

$(foreach level,dsk_adc angara_dsk,$(eval $(call class_rules,$(level),5_1_global_route,build/$(level)/5_route.odb)))
$(foreach level,dsk_adc angara_dsk,$(eval $(call class_rules,$(level),6_final,build/$(level)/6_final.odb)))

classes: $(foreach level,dsk_adc angara_dsk,$(foreach stage,5_1_global_route 6_final,build/$(level)/reports/classes_$(stage).tsv))
