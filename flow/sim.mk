# SIMULATION
# Neither target depends on its netlist, so that a missing netlist fails the check and never
# starts the flow.
.PHONY: scan-sim four-state

NETLIST ?= build/$(VARIANT)/6_final.v
CHAINS ?= build/$(VARIANT)/reports/scan_chains.txt
SYNTH_NETLIST ?= build/$(VARIANT)/1_synth.v
SIM_DIR ?= build/$(VARIANT)/sim
SCAN_SIM ?= verilator
FOUR_STATE_SOURCE ?= netlist

scan-sim:
	NETLIST=$(NETLIST) CHAINS=$(CHAINS) SIM=$(SCAN_SIM) WORK=$(SIM_DIR)/scan \
	  bash scripts/scan_shift.sh

# Icarus cannot compile the RTL (array parameters, named struct patterns), so the synthesized
# netlist is the default.
four-state:
	SOURCE=$(FOUR_STATE_SOURCE) NETLIST=$(SYNTH_NETLIST) WORK=$(SIM_DIR)/four_state \
	  bash scripts/four_state.sh
