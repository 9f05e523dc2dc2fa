# Simulator command lines for the gate-level checks and the partition
# bench's RTL runs. The check scripts add the file list as the last argument.

SIM_TOOL := poppy
SIM_THREADS ?= 4
SIM_SEED ?= 1

SIM_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

# Netlist run from an unknown start, with the cells' specify blocks off:
# $(call sim_netlist_run,TOP)
sim_netlist_run = $(SIM_TOOL) sim --threads $(SIM_THREADS) --seed $(SIM_SEED) \
  -nospecify +define+FUNCTIONAL --top $(1) -f

# Workload run on netlists with a VCD of the whole design, for power:
# $(call sim_workload_run,TOP,VCD)
sim_workload_run = $(SIM_TOOL) sim --threads $(SIM_THREADS) --seed $(SIM_SEED) --timescale 1ns/1ps \
  -nospecify +define+FUNCTIONAL -vcd $(2) --top $(1) -f

# RTL bench run with the kit's cells as a library, one thread, the cells'
# specify blocks off: $(call sim_rtl_run,TOP) FILES.f PLUSARGS
sim_rtl_run = $(SIM_TOOL) sim --threads 1 --seed $(SIM_SEED) -nospecify +define+FUNCTIONAL \
  --timescale 1ns/1ps $(foreach model,$(SIM_CELL_MODELS),-v $(model)) --top $(1) -f
