# Tool command lines for the Makefile. Nothing outside tools/ names a tool.

THREADS ?= 8

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIV_TOOL := eqcheck

# Every run gets the speed grade's period, which the constraints need.
# Synthesis: $(call synth_run,TOP,SDC,NETLIST,LIBS,FILES)
synth_run = CORE_PERIOD_NS=$(CORE_PERIOD_NS) $(SYNTH_TOOL) tools/synth.tcl top $(1) sdc $(2) sdc_dir $(SDC_PROCS_DIR) out $(3) \
  stages $(3:.v=_stages) threads $(THREADS) lef $(TECH_LEF) \
  libs "$(4)" files "$(5)" > $(3:.v=.log) 2>&1 \
  || { tail -20 $(3:.v=.log); exit 1; }

# Constraint lines that fail or match nothing, as synthesis and the layout
# tool report them. gatesyn only warns (SDC-002) where an SDC line fails, a
# missing CORE_PERIOD_NS among them, so this check is what stops the run.
SYNTH_SDC_FAULTS := SDC-002
PNR_SDC_FAULTS := WARNING STA-[0-9]+\].*(not found|is left out)

synth_check = ! grep -E '$(SYNTH_SDC_FAULTS)' $(1:.v=.log) \
  || { echo "constraints: lines that fail or match nothing in $(1:.v=.log)"; exit 1; }

# Layout stage: $(call pnr_run,BLOCK,SCRIPT,LOG)
pnr_run = FLOW_BLOCK=$(1) FLOW_BUILD=build/$(1) FLOW_SDC=$($(1)_SDC) CORE_PERIOD_NS=$(CORE_PERIOD_NS) \
  FLOW_THREADS=$(THREADS) $(PNR_TOOL) -exit $(2) > $(3) 2>&1 \
  || { tail -30 $(3); exit 1; }; \
  ! grep -E '$(PNR_SDC_FAULTS)' $(3) \
  || { echo "constraints: lines that match nothing in $(3)"; exit 1; }

# Layout stage in another build folder: $(call pnr_run_in,BLOCK,FOLDER,SCRIPT,LOG)
pnr_run_in = FLOW_BLOCK=$(1) FLOW_BUILD=$(2) FLOW_SDC=$($(1)_SDC) CORE_PERIOD_NS=$(CORE_PERIOD_NS) \
  FLOW_THREADS=$(THREADS) $(PNR_TOOL) -exit $(3) > $(4) 2>&1 \
  || { tail -30 $(4); exit 1; }; \
  ! grep -E '$(PNR_SDC_FAULTS)' $(4) \
  || { echo "constraints: lines that match nothing in $(4)"; exit 1; }

# Equivalence of the placed netlist with the RTL: $(call equiv_run,BLOCK)
# or, for another netlist and RTL, $(call equiv_run,BLOCK,FOLDER,NETLIST,RTL)
# The checker refuses paths through a symbolic link, so it runs in the real
# folder behind build/, with its inputs one folder below.
equiv_folder = $(if $(2),$(2),build/$(1))
equiv_dir = $(realpath build)/$(patsubst build/%,%,$(call equiv_folder,$(1),$(2)))/equiv
equiv_run = rm -rf $(call equiv_dir,$(1),$(2)) && mkdir -p $(call equiv_dir,$(1),$(2))/in && \
  $(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(call libs_slow,$(1)),--lib $(abspath $(lib))) \
    --remove-port scan_out -o $(call equiv_dir,$(1),$(2))/in/ref.v \
    --findings $(call equiv_dir,$(1),$(2))/findings.txt $(if $(4),$(4),$($(1)_RTL)) && \
  cp $(if $(3),$(3),build/$(1)/3_place_equiv.v) $(call equiv_dir,$(1),$(2))/in/net.v && \
  { echo "input_paths:"; \
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
    echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
    echo "verilog_design1_top: '$(1)'"; \
    echo "verilog_design2_top: '$(1)'"; \
    echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(call libs_slow,$(1)),'$(abspath $(lib))'))]"; \
    echo "mode: replace"; \
    echo "golden_x: free"; \
    echo "coarse_cells: true"; \
    echo "clock: [$(subst $(space),$(comma) ,$($(1)_CLOCKS))]"; \
    echo "control_rule: off"; \
    echo "constants: {$(SCAN_ENABLE): 0}"; \
    echo "hints: ['$(realpath build)/$(patsubst build/%,%,$(call equiv_folder,$(1),$(2)))/synth_stages']"; \
    echo "budget_wall_s: $(EQUIV_BUDGET)"; \
    echo "threads: $(THREADS)"; \
    echo "report_json: 'report.json'"; \
  } > $(call equiv_dir,$(1),$(2))/job.yaml && \
  cd $(call equiv_dir,$(1),$(2)) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; \
  status=$$?; tail -5 $(call equiv_dir,$(1),$(2))/equiv.log; exit $$status

comma := ,
space := $(empty) $(empty)
EQUIV_BUDGET ?= 1200
