# Simulator and layout-tool command lines of the project's own checks, included by mk/checks.mk

CHECKS_TIMEOUT ?= 1500

# Four-state RTL simulation: $(call checks_rtl_sim,TOP,FILES,LOG)
checks_rtl_sim = timeout $(CHECKS_TIMEOUT) $(SIM) --timescale 1ps/1ps --threads $(THREADS) $(2) --top $(1) > $(3) 2>&1

# Netlist simulation with zero-delay cell models: $(call checks_gate_sim,TOP,FILES,LOG)
checks_gate_sim = timeout $(CHECKS_TIMEOUT) $(SIM) --timescale 1ps/1ps --threads $(THREADS) -nospecify $(2) --top $(1) > $(3) 2>&1

# Timing queries on layouts: $(call checks_timing,SCRIPT,LOG)
checks_timing = timeout $(CHECKS_TIMEOUT) $(PNR) $(1) > $(2) 2>&1
