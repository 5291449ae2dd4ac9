LAYOUT_DIR := $(GRADE_DIR)/layout
LAYOUT_THREADS ?= 8
LAYOUT_CPUS ?= 0-7
LAYOUT_TOOL := laypnr

LAYOUT_ENV = LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(FLOW_SDC) SDC_PREFIX=$(SDC_PREFIX)

# One stage script in a session of its own, pinned to LAYOUT_CPUS, its log beside the database.
run_layout_stage = $(LAYOUT_ENV) taskset -c $(LAYOUT_CPUS) $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) \
	-exit flow/$(1).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 || { tail -n 40 $(LAYOUT_DIR)/$(1).log; exit 1; }

# HAND-OFF VIEWS
# One view script in a session of its own, for the revision in VIEWS_LAYOUT_DIR; the second
# argument adds to the environment, the third names the log.
run_views_session = LAYOUT_DIR=$(VIEWS_LAYOUT_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) VIEWS_DIR=$(VIEWS_DIR) SDC_PREFIX=$(SDC_PREFIX) \
	VIEWS_MODEL_SDC=$(VIEWS_MODEL_SDC) $(2) taskset -c $(LAYOUT_CPUS) $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) \
	-exit flow/$(1).tcl > $(VIEWS_DIR)/$(3).log 2>&1 || { tail -n 40 $(VIEWS_DIR)/$(3).log; exit 1; }

# ECO REVISION
# The ECO stage reads the routed base and the patched RTL's netlist, and writes its own folder.
run_eco_stage = LAYOUT_DIR=$(ECO_LAYOUT_DIR) BASE_LAYOUT_DIR=$(LAYOUT_DIR) ECO_NETLIST=$(ECO_SYNTH_NETLIST) \
	LAYOUT_THREADS=$(LAYOUT_THREADS) FLOW_SDC=$(FLOW_SDC) taskset -c $(LAYOUT_CPUS) $(LAYOUT_TOOL) \
	-threads $(LAYOUT_THREADS) -exit flow/eco.tcl > $(ECO_LAYOUT_DIR)/eco.log 2>&1 \
	|| { tail -n 40 $(ECO_LAYOUT_DIR)/eco.log; exit 1; }
