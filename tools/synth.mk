SYNTH_NETLIST := $(GRADE_DIR)/synth/vdu.v
SDC_PREFIX ?= vdu
FLOW_SDC := constraints/$(SDC_PREFIX)_flow.sdc

SYNTH_DIR := $(GRADE_DIR)/synth
SYNTH_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_STDCELL_LIB := $(SYNTH_LIB_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SYNTH_SRAM_LIB := $(SYNTH_LIB_DIR)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
SYNTH_RTL := $(sort $(wildcard rtl/*.sv))

.PHONY: synth equiv

synth: $(SYNTH_NETLIST)

# Synthesis reruns when the content of its inputs changes, not their dates.
$(SYNTH_DIR)/synth.stamp: FORCE
	$(call stamp,$(SYNTH_RTL) $(wildcard constraints/*.sdc) tools/synth.tcl tools/synth.mk,)

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.stamp
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	SYNTH_SDC=$(FLOW_SDC) SYNTH_DEFINES="$(RTL_DEFINES)" SYNTH_OUT_DIR=$(SYNTH_DIR) gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

# The equivalence check refuses paths through symbolic links and inputs in
# its working folder, so it runs in the real synthesis folder with its
# inputs in equiv/. The scan outputs are taken off both designs because
# the chains are stitched after synthesis.
EQUIV_JOB := $(SYNTH_DIR)/equiv.yaml
EQUIV_NETLIST ?= $(SYNTH_NETLIST)

equiv: $(EQUIV_NETLIST)
	rm -rf $(SYNTH_DIR)/equiv
	mkdir -p $(SYNTH_DIR)/equiv
	gatesyn ref --top vdu -G LANES=4 $(RTL_DEFINES:%=-D %) --lib $(SYNTH_STDCELL_LIB) --lib $(SYNTH_SRAM_LIB) --remove-port scan_out \
	    --findings $(SYNTH_DIR)/equiv/ref.findings -o $(SYNTH_DIR)/equiv/ref.v $(SYNTH_RTL)
	perl -0777 -pe 's/,\s*scan_out(\s*[,)])/$$1/; s/^(\s*)output\s+\[15:0\]\s+scan_out;/$$1wire [15:0] scan_out;/m' \
	    $(EQUIV_NETLIST) > $(SYNTH_DIR)/equiv/vdu.v
	! grep -qE "^\s*output\s[^;]*\bscan_out;" $(SYNTH_DIR)/equiv/vdu.v
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['equiv/ref.v', 'equiv/ref.v.boxes']" \
	    "  - ['equiv/vdu.v', 'equiv/ref.v.boxes']" \
	    "verilog_design1_top: 'vdu'" \
	    "verilog_design2_top: 'vdu'" \
	    "liberty_files: ['$(SYNTH_STDCELL_LIB)', '$(SYNTH_SRAM_LIB)']" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk', 'cfg_clk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['stages']" \
	    "threads: 4" \
	    "budget_wall_s: 3600" \
	    "report_json: 'equiv/report.json'" \
	    "log_file: 'equiv/eqcheck.log'" \
	    > $(EQUIV_JOB)
	cd $(realpath $(SYNTH_DIR)) && eqcheck --config equiv.yaml

# ECO REVISION
# The patched RTL is synthesized with the same script, so that the ECO's hand-made flops can take
# the names that synthesis gives them and the equivalence check can pair them.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/vdu.v
ECO_SYNTH_RTL = $(sort $(wildcard $(ECO_DIR)/rtl/*.sv))

.PHONY: eco-synth eco-equiv

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_DIR)/synth.stamp: $(ECO_DIR)/rtl.done FORCE
	$(call stamp,$(ECO_SYNTH_RTL) $(wildcard constraints/*.sdc) tools/synth.tcl tools/synth.mk,)

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/synth.stamp
	rm -rf $(ECO_SYNTH_DIR)/stages
	mkdir -p $(ECO_SYNTH_DIR)
	SYNTH_SDC=$(FLOW_SDC) SYNTH_DEFINES="$(RTL_DEFINES)" SYNTH_RTL_DIR=$(ECO_DIR)/rtl SYNTH_OUT_DIR=$(ECO_SYNTH_DIR) gatesyn tools/synth.tcl \
	  > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040" $(ECO_SYNTH_DIR)/synth.log

# The ECO's final netlist against the patched RTL, as the base's against its own.
eco-equiv: $(ECO_SYNTH_NETLIST)
	$(MAKE) equiv SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_RTL="$(ECO_SYNTH_RTL)" \
	  EQUIV_NETLIST=$(or $(ECO_EQUIV_NETLIST),$(ECO_DIR)/layout/final.v)
