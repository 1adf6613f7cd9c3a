# Simulator commands of the scan flush and reset checks

POPPY ?= poppy
SIM_CHECK_THREADS ?= 4

# A netlist runs from unknown flop states, with the cells' timing off.
# Arguments: file list, top, include folder, log.
sim_check_netlist = $(POPPY) sim -f $(1) --top $(2) -I $(3) --timescale 1ns/1ps -nospecify \
  --threads $(SIM_CHECK_THREADS) > $(4) 2>&1

# The RTL runs in four states from unknown register values.
# Arguments: file list, top, log.
sim_check_rtl = $(POPPY) sim -f $(1) --top $(2) --timescale 1ns/1ps --seed 1 \
  --threads $(SIM_CHECK_THREADS) > $(3) 2>&1
