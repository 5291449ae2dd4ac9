SCAN_DIR := $(GRADE_DIR)/scan
XCHECK_DIR := $(GRADE_DIR)/xcheck
PLACED_NETLIST := $(LAYOUT_DIR)/detail_place.v
CHECK_SIM_THREADS ?= 2

CHECK_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CHECK_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CHECK_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_DESIGN)"))["files"]))')

.PHONY: scan-shift scan-shift-fails scan-spares-fails x-check x-check-rtl x-check-placed x-check-fails

# design files, testbench, top, cache, log, more options
check_sim = poppy sim -v $(CHECK_CELL_MODELS)/sg13g2_udp.v -v $(CHECK_CELL_MODELS)/sg13g2_stdcell.v \
	-v $(CHECK_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	-v $(CHECK_SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	-DFUNCTIONAL $(RTL_DEFINES:%=-D%) -nospecify --timescale 1ns/1ps --top $(3) $(6) \
	--threads $(CHECK_SIM_THREADS) --build-threads $(CHECK_SIM_THREADS) --cache $(4) \
	$(1) $(2) > $(5) 2>&1

need_placed_netlist = @test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }; \
	test -f $(PLACED_NETLIST) || { echo "no placed netlist $(PLACED_NETLIST), run make place"; exit 1; }

# SCAN SHIFT
# Chain lengths are traced from the placed netlist, and the shift is simulated on it from X.
scan_shift = $(call check_sim,$(1),tests/scan/vdu_scan_tb.sv,vdu_scan_tb,$(SCAN_DIR)/cache,$(2),+incdir+$(SCAN_DIR))

scan-shift:
	$(need_placed_netlist)
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py $(PLACED_NETLIST) --header $(SCAN_DIR)/chains.svh > $(SCAN_DIR)/chains.log \
	  || { cat $(SCAN_DIR)/chains.log; exit 1; }
	@cat $(SCAN_DIR)/chains.log
	$(call scan_shift,$(PLACED_NETLIST),$(SCAN_DIR)/shift.log) || { tail -n 40 $(SCAN_DIR)/shift.log; exit 1; }
	@grep "^PASS\|^FAIL" $(SCAN_DIR)/shift.log
	@grep -q "^SCAN SHIFT PASS" $(SCAN_DIR)/shift.log

# A copy in which the middle flop of chain 4 takes its scan data from two flops back must fail
# the trace, and the shift against the lengths of the placed netlist.
scan-shift-fails: scan-spares-fails
	$(need_placed_netlist)
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py $(PLACED_NETLIST) --header $(SCAN_DIR)/chains.svh \
	  --cut 4 --out $(SCAN_DIR)/cut_chain.v > $(SCAN_DIR)/cut_chain.log || { cat $(SCAN_DIR)/cut_chain.log; exit 1; }
	@grep "^cut" $(SCAN_DIR)/cut_chain.log
	@if python3 scripts/scan_chains.py $(SCAN_DIR)/cut_chain.v > $(SCAN_DIR)/cut_trace.log; then \
	  echo "the chain trace passed a netlist with a cut chain"; exit 1; fi
	@grep "^FAIL" $(SCAN_DIR)/cut_trace.log
	@if $(call scan_shift,$(SCAN_DIR)/cut_chain.v,$(SCAN_DIR)/cut_shift.log); then \
	  echo "the scan shift passed a netlist with a cut chain"; exit 1; fi
	@grep "^FAIL" $(SCAN_DIR)/cut_shift.log
	@grep -q "^FAIL chain 4: length [0-9]*, marker after" $(SCAN_DIR)/cut_shift.log
	@test "$$(grep -c '^FAIL chain' $(SCAN_DIR)/cut_shift.log)" = 1
	@echo "the scan shift failed on the cut chain, as it must"

# SPARE FLOPS
# A copy of the placed netlist with tied spare cells, one spare flop used in the middle of chain 15,
# must pass the trace. Two copies of it must then fail with exactly one FAIL line each: one with a
# tied spare flop's SCE on scan_en, and one with the middle flop of chain 9 bypassed and its SCD
# tied low.
SPARE_DIR := $(SCAN_DIR)/spares

scan-spares-fails:
	$(need_placed_netlist)
	@mkdir -p $(SPARE_DIR)
	python3 tests/scan/add_spares.py $(PLACED_NETLIST) $(SPARE_DIR)/spares.v --use 15
	python3 scripts/scan_chains.py $(SPARE_DIR)/spares.v > $(SPARE_DIR)/spares.log \
	  || { cat $(SPARE_DIR)/spares.log; exit 1; }
	@grep "^spare flops tied: [1-9][0-9]*, in chains: [1-9]" $(SPARE_DIR)/spares.log

	python3 scripts/scan_chains.py $(SPARE_DIR)/spares.v --spare-scan-en --out $(SPARE_DIR)/spare_scan_en.v \
	  > $(SPARE_DIR)/spare_scan_en.log || { cat $(SPARE_DIR)/spare_scan_en.log; exit 1; }
	@grep "^spare on scan_en" $(SPARE_DIR)/spare_scan_en.log
	@if python3 scripts/scan_chains.py $(SPARE_DIR)/spare_scan_en.v > $(SPARE_DIR)/spare_scan_en_trace.log; then \
	  echo "the chain trace passed a spare flop on scan_en outside every chain"; exit 1; fi
	@grep "^FAIL" $(SPARE_DIR)/spare_scan_en_trace.log
	@flop=$$(sed -n 's/^spare on scan_en: \([^ ]*\) takes .*/\1/p' $(SPARE_DIR)/spare_scan_en.log); \
	  test -n "$$flop" && grep -qxF "FAIL spare flop $$flop in no chain, SCE not tied low" $(SPARE_DIR)/spare_scan_en_trace.log
	@test "$$(grep -c '^FAIL' $(SPARE_DIR)/spare_scan_en_trace.log)" = 1

	python3 scripts/scan_chains.py $(SPARE_DIR)/spares.v --unchain 9 --out $(SPARE_DIR)/unchained.v \
	  > $(SPARE_DIR)/unchained.log || { cat $(SPARE_DIR)/unchained.log; exit 1; }
	@grep "^unchain" $(SPARE_DIR)/unchained.log
	@if python3 scripts/scan_chains.py $(SPARE_DIR)/unchained.v > $(SPARE_DIR)/unchained_trace.log; then \
	  echo "the chain trace passed a design flop outside every chain"; exit 1; fi
	@grep "^FAIL" $(SPARE_DIR)/unchained_trace.log
	@flop=$$(sed -n 's/^unchain: \(.*\) leaves chain 9, .*/\1/p' $(SPARE_DIR)/unchained.log); \
	  test -n "$$flop" && grep -qxF "FAIL 1 scan flops in no chain, such as $$flop" $(SPARE_DIR)/unchained_trace.log
	@test "$$(grep -c '^FAIL' $(SPARE_DIR)/unchained_trace.log)" = 1
	@echo "the chain trace failed on both spare copies, as it must"

# UNKNOWNS AFTER RESET
xcheck_sim = $(call check_sim,$(1),tests/xcheck/vdu_xcheck_tb.sv,vdu_xcheck_tb,$(XCHECK_DIR)/cache-$(2),$(XCHECK_DIR)/$(2).log,)

# The log's summary is shown in either case; only exit 0 with the pass line passes.
xcheck_report = status=$$?; grep "^UNKNOWN\|XCHECK" $(XCHECK_DIR)/$(1).log || tail -n 20 $(XCHECK_DIR)/$(1).log; \
	test $$status = 0 && grep -q "^XCHECK PASS" $(XCHECK_DIR)/$(1).log

x-check: x-check-rtl x-check-placed

x-check-rtl:
	@mkdir -p $(XCHECK_DIR)
	$(call xcheck_sim,$(CHECK_RTL),rtl); $(call xcheck_report,rtl)

x-check-placed:
	$(need_placed_netlist)
	@mkdir -p $(XCHECK_DIR)
	$(call xcheck_sim,$(PLACED_NETLIST),placed); $(call xcheck_report,placed)

# Copies of the RTL with one control register's reset removed must fail: the result FIFO's
# not-empty flag on res_valid, and the memory enable on the macros' A_MEN pins.
# RTL file, name of the copy, register, report pattern
define xcheck_mutant
	@mkdir -p $(XCHECK_DIR)/$(2)
	perl -0777 -pe 's/^\s*$(3)\s*<=\s*1.b0;\n//m or die "no reset of $(3) found\n"' rtl/$(1).sv > $(XCHECK_DIR)/$(2)/$(1).sv
	@if $(call xcheck_sim,$(patsubst rtl/$(1).sv,$(XCHECK_DIR)/$(2)/$(1).sv,$(CHECK_RTL)),$(2)); then \
	  echo "the unknown check passed $(1) without the reset of $(3)"; exit 1; fi
	@grep "^UNKNOWN\|XCHECK" $(XCHECK_DIR)/$(2).log
	@grep -q "^UNKNOWN $(4)" $(XCHECK_DIR)/$(2).log
endef

x-check-fails:
	$(call xcheck_mutant,vdu_egress,no_reset_egress,not_empty,res_valid )
	$(call xcheck_mutant,vdu_channel_store,no_reset_men,macro_men\[channel\],.*u_macro.u_xcheck_probe.A_MEN )
	@echo "the unknown check failed on both copies, as it must"
