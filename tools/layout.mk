LAYOUT_DIR := build/layout
LAYOUT_THREADS ?= 8
LAYOUT_CPUS ?= 0-7
LAYOUT_TOOL := laypnr

LAYOUT_ENV = LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(FLOW_SDC)

# One stage script in a session of its own, pinned to LAYOUT_CPUS, its log beside the database.
run_layout_stage = $(LAYOUT_ENV) taskset -c $(LAYOUT_CPUS) $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) \
	-exit flow/$(1).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 || { tail -n 40 $(LAYOUT_DIR)/$(1).log; exit 1; }
