# SPEED GRADE AND DERIVATIVE
# GRADE=175 builds the 175 MHz grade VDU-175: its constraints, the define that selects its RTL
# structure, its sign-off configuration and build folders of its own under build/vdu175.
# GRADE=vduc builds the compact derivative VDU-C at 150 MHz: the 150 MHz constraints, the define
# that puts the header queue into a thirteenth macro, its own floorplan settings, its sign-off
# configuration and build/vduc. The default builds the 150 MHz grade in build/.
GRADE ?= 150
ifeq ($(GRADE),150)
GRADE_NAME := vdu
GRADE_DIR := build
RTL_DEFINES :=
GRADE_DESIGN := design.json
ECO_DESIGN := eco/design.json
else ifeq ($(GRADE),175)
GRADE_NAME := vdu175
GRADE_DIR := build/vdu175
SDC_PREFIX := vdu175
RTL_DEFINES := VDU_175
GRADE_DESIGN := design175.json
ECO_DESIGN := eco/design175.json
else ifeq ($(GRADE),vduc)
GRADE_NAME := vduc
GRADE_DIR := build/vduc
RTL_DEFINES := VDU_HQ_MACRO
GRADE_DESIGN := designc.json
ECO_DESIGN := eco/designc.json
else
$(error GRADE is 150, 175 or vduc)
endif
# The layout scripts take their level's settings (vdu, vdu175 or vduc) from FLOW_LEVEL.
export FLOW_LEVEL := $(GRADE_NAME)
SIGNOFF_CONFIG := signoff/$(GRADE_NAME).toml
ECO_DIR := $(GRADE_DIR)/eco

include tools/synth.mk
include tools/layout.mk
include tools/check_sim.mk
include tests/vduc/compare.mk

OPENROAD ?= openroad
SIGNOFF_EARLY_DIR := $(GRADE_DIR)/signoff_early
CHECK_DIR := $(LAYOUT_DIR)/check
FLOW_SETTINGS := flow/settings.tcl
SDC_FILES := $(FLOW_SDC) $(wildcard constraints/*.sdc)

.PHONY: floorplan place early check-floorplan check-floorplan-fails picture clean FORCE ci function eco-function docs check-slack equiv-placed check-route equiv-routed signoff

floorplan: $(LAYOUT_DIR)/grid.odb

place: $(LAYOUT_DIR)/detail_place_timing.rpt $(LAYOUT_DIR)/detail_place_shift.rpt

# CONTENT STAMPS
# A stage's stamp holds the hash of its scripts, its inputs and the stamp of the stage before.
# The stamp file is rewritten only when that hash changes, so a fresh checkout with new file
# dates reruns nothing.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); cat $(2) /dev/null; } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

$(LAYOUT_DIR)/floorplan.stamp: FORCE | $(SYNTH_NETLIST)
	$(call stamp,$(FLOW_SETTINGS) flow/floorplan.tcl tools/layout.mk $(SYNTH_NETLIST),)

$(LAYOUT_DIR)/floorplan.odb: $(LAYOUT_DIR)/floorplan.stamp
	$(call run_layout_stage,floorplan)

# stage, stage before, inputs beyond the scripts
define layout_stage
$(LAYOUT_DIR)/$(1).stamp: $(LAYOUT_DIR)/$(2).stamp FORCE
	$$(call stamp,$(FLOW_SETTINGS) flow/$(1).tcl tools/layout.mk $(3),$(LAYOUT_DIR)/$(2).stamp)

$(LAYOUT_DIR)/$(4): $(LAYOUT_DIR)/$(1).stamp | $(LAYOUT_DIR)/$(2).odb
	$$(call run_layout_stage,$(1))
endef

$(eval $(call layout_stage,macros,floorplan,,macros.odb))
$(eval $(call layout_stage,pins,macros,flow/pins_release.tcl,pins.odb))
$(eval $(call layout_stage,scan_swap,pins,,scan_swap.odb))
$(eval $(call layout_stage,grid,scan_swap,,grid.odb))
$(eval $(call layout_stage,global_place,grid,$(SDC_FILES),global_place.odb))
$(eval $(call layout_stage,spares,global_place,,spares.odb))
$(eval $(call layout_stage,scan_stitch,spares,$(SDC_FILES),scan_stitch.odb))
$(eval $(call layout_stage,detail_place,scan_stitch,$(SDC_FILES),detail_place.odb))
$(eval $(call layout_stage,report_timing,detail_place,$(SDC_FILES),detail_place_timing.rpt))
$(eval $(call layout_stage,report_shift,detail_place,$(SDC_FILES),detail_place_shift.rpt))

# EARLY SIGN-OFF
# Its stamp and mark stay beside the layout: the sign-off folder takes no other files.
$(LAYOUT_DIR)/early.stamp: $(LAYOUT_DIR)/detail_place.stamp FORCE
	$(call stamp,$(SIGNOFF_CONFIG) $(SDC_FILES),$(LAYOUT_DIR)/detail_place.stamp)

$(LAYOUT_DIR)/early.done: $(LAYOUT_DIR)/early.stamp | $(LAYOUT_DIR)/detail_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(LAYOUT_THREADS) --early $(LAYOUT_DIR)/detail_place.def --out $(SIGNOFF_EARLY_DIR)
	touch $@

early: $(LAYOUT_DIR)/early.done

# FLOORPLAN CHECK
# The check reads the placed DEF in a fresh session and exits non-zero on any miss.
check_floorplan = LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) CHECK_DEF=$(1) \
	$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

check-floorplan: $(LAYOUT_DIR)/detail_place.odb
	$(call check_floorplan,$(LAYOUT_DIR)/detail_place.def)

# A copy of the placed DEF with det_valid moved to the middle of the south edge must fail. The
# derivative places its pins one by one, so they are FIXED where the grades' are PLACED.
check-floorplan-fails: $(LAYOUT_DIR)/detail_place.odb
	@mkdir -p $(CHECK_DIR)
	awk '/^ *- det_valid /{pin = 1} pin && /PLACED|FIXED/{sub(/\( [0-9-]+ [0-9-]+ \)/, "( 1000000 360 )"); pin = 0} {print}' \
	  $(LAYOUT_DIR)/detail_place.def > $(CHECK_DIR)/pin_south.def
	@if $(call check_floorplan,$(CHECK_DIR)/pin_south.def) > $(CHECK_DIR)/pin_south.log 2>&1; then \
	  echo "the floorplan check passed a DEF with a pin on the south edge"; exit 1; fi
	@grep "^FAIL" $(CHECK_DIR)/pin_south.log
	@grep -q "^FAIL no pin on the south edge (1 there)" $(CHECK_DIR)/pin_south.log
	@echo "the floorplan check failed on the pin moved south, as it must"

# PICTURE
# The routed layout, the cells by unit with the fences' utilization, and the gcell usage of the
# flow's own global route, which the layout tool reads from global_route.odb. Each step fails
# on its own log, and a picture left from an earlier run is removed first.
PICTURE_CPUS ?= 12-14
PICTURE_THREADS ?= 3
PICTURES := vdu_routed vdu_units vdu_congestion
run_picture = LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_THREADS=$(PICTURE_THREADS) QT_QPA_PLATFORM=offscreen \
	taskset -c $(PICTURE_CPUS) $(1) > $(LAYOUT_DIR)/$(2).log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/$(2).log; exit 1; }

picture: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/global_route.odb
	rm -f $(PICTURES:%=$(LAYOUT_DIR)/%.png) $(LAYOUT_DIR)/global_route_gcells.txt
	$(call run_picture,$(OPENROAD) -no_init -exit scripts/picture.tcl,picture)
	$(call run_picture,$(OPENROAD) -no_init -exit scripts/picture_units.tcl,picture_units)
	$(call run_picture,python3 scripts/picture_units.py,picture_units_draw)
	$(call run_picture,$(LAYOUT_TOOL) -threads $(PICTURE_THREADS) -exit scripts/dump_gcells.tcl,dump_gcells)
	$(call run_picture,$(OPENROAD) -no_init -exit scripts/picture_congestion.tcl,picture_congestion)
	@for name in $(PICTURES); do \
	  test -s $(LAYOUT_DIR)/$$name.png || { echo "no picture $(LAYOUT_DIR)/$$name.png"; exit 1; }; \
	done

# PLACED SLACK
# Each mode's placed slack below its allowance fails unless signoff/pending lists the key; a report
# with negative slack, and one beyond its allowance, must fail.
check-slack: $(LAYOUT_DIR)/detail_place_timing.rpt $(LAYOUT_DIR)/detail_place_shift.rpt
	python3 scripts/check_slack.py $(LAYOUT_DIR)/detail_place_timing.rpt signoff/pending placed_setup
	python3 scripts/check_slack.py $(LAYOUT_DIR)/detail_place_shift.rpt signoff/pending placed_setup
	@for report in tests/cases/negative_slack.rpt tests/cases/placed_beyond_allowance.rpt; do \
	  if python3 scripts/check_slack.py $$report /dev/null placed_setup; then \
	    echo "the slack check passed $$report"; exit 1; fi; done

# FUNCTION
# The sign-off's bench, coverage and mutants on the RTL, the model's self-test, the FFT unit test
# and the bench at two lanes. The 175 MHz grade runs the sign-off's bench on its own structure at
# its own period, and the FFT unit test and the bench at two lanes with its define; its coverage
# and mutants run in its whole sign-off (make signoff), which would take CI past its time.
FUNCTION_GROUPS_150 := lock,design,bench,coverage,mutants
FUNCTION_GROUPS_175 := lock,design,bench
FUNCTION_GROUPS_vduc := lock,design,bench,coverage,mutants
GRADE_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(GRADE_DESIGN)"))["clocks"][0]["period_ns"])')

function:
	signoff run $(SIGNOFF_CONFIG) -j 8 --only $(FUNCTION_GROUPS_$(GRADE)) --out $(GRADE_DIR)/ci/function
	python3 model/vdu_model.py --selftest
	DEFINES="$(RTL_DEFINES)" tests/fft/run.sh
	LANES=2 DESIGN=$(GRADE_DESIGN) DEFINES="$(RTL_DEFINES)" PERIOD_NS=$(GRADE_PERIOD_NS) tools/sim_bench.sh

# DOCUMENTS
# The ECO revision's RTL with the base testbench, in the sign-off's checks.
eco-function: $(ECO_DIR)/rtl.done
	signoff run $(SIGNOFF_CONFIG) -D variant=eco -j 8 --only lock,design,bench --out $(GRADE_DIR)/ci/eco-function

docs:
	@mkdir -p build/doc
	for file in $(wildcard doc/*.rst runs/*.rst); do \
	  rst2html --halt=warning "$$file" "build/doc/$$(basename "$$file" .rst).html" || exit 1; \
	done

# RELEASED OUTLINE
# Both grades' bases keep release 1.2's die, rows and pins, which the sign-off's frozen check
# reads from signoff/release12_outline.def. The file is written from that release's routed base
# (final.def of a build of its commit) by this target.
RELEASE12_DEF ?=

.PHONY: release12-outline

release12-outline:
	@test -f "$(RELEASE12_DEF)" || { echo "give RELEASE12_DEF, the routed base DEF of release 1.2"; exit 1; }
	python3 scripts/outline_from_def.py $(RELEASE12_DEF) signoff/release12_outline.def "release 1.2's routed base"

# CONTINUOUS INTEGRATION
# The placed netlist, with its scan chains, is proved equal to the RTL with scan_en held at 0.
equiv-placed: $(LAYOUT_DIR)/detail_place.odb
	$(MAKE) equiv EQUIV_NETLIST=$(LAYOUT_DIR)/detail_place.v

# ROUTED CHECKS
# Router markers and negative routed slack fail unless signoff/pending lists them; a report with a
# marker must fail.
check-route: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/detail_route_timing.rpt
	python3 scripts/check_router.py $(LAYOUT_DIR)/detail_route_drc.rpt signoff/pending
	@if [ -e $(LAYOUT_DIR)/route_repair_drc.rpt ]; then \
	  python3 scripts/check_router.py $(LAYOUT_DIR)/route_repair_drc.rpt signoff/pending; fi
	@if python3 scripts/check_router.py tests/cases/router_drc.rpt /dev/null; then \
	  echo "the router check passed a report with a marker"; exit 1; fi
	python3 scripts/check_slack.py $(LAYOUT_DIR)/detail_route_timing.rpt signoff/pending routed_slack

# The routed netlist, without fill, is proved equal to the RTL with scan_en held at 0.
equiv-routed: $(LAYOUT_DIR)/final.odb
	$(MAKE) equiv EQUIV_NETLIST=$(LAYOUT_DIR)/final.v

# SIGN-OFF
# The whole sign-off of each revision of each grade and of the derivative, one after the other,
# each followed by our own checks and by its hand-off views with their checks: vdu-base, vdu-eco,
# vdu175-base, vdu175-eco, vduc-base and vduc-eco. Every step runs, and the target fails if any
# of them failed. signoff-grade does one of them (GRADE=150, 175 or vduc).
# Each step is a line of its own that leaves a mark on failure. make runs every line that calls
# $(MAKE) even under -n, so a step in one shell with the sign-off would start it on a dry run.
SIGNOFF_JOBS ?= 12
SIGNOFF_ARGS ?=
SIGNOFF_FAILED := $(GRADE_DIR)/signoff.failed

.PHONY: signoff-grade

signoff:
	@status=0; \
	$(MAKE) signoff-grade GRADE=150 || status=1; \
	$(MAKE) signoff-grade GRADE=175 || status=1; \
	$(MAKE) signoff-grade GRADE=vduc || status=1; \
	if [ $$status != 0 ]; then echo "make signoff: a grade above failed"; fi; exit $$status

signoff-grade: gds eco-gds
	@rm -f $(SIGNOFF_FAILED)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || touch $(SIGNOFF_FAILED)
	$(MAKE) check-slack check-clock check-clock-fails check-route scan-shift x-check x-check-fails \
	  $(LAYOUT_DIR)/detail_route_shift.tsv || touch $(SIGNOFF_FAILED)
	$(MAKE) -j 3 views VARIANT=base LAYOUT_THREADS=4 || touch $(SIGNOFF_FAILED)
	$(MAKE) check-views check-views-fails check-views-timing-fails \
	  $(if $(filter 175 vduc,$(GRADE)),check-views-hidden-fails) VARIANT=base || touch $(SIGNOFF_FAILED)
	signoff run $(SIGNOFF_CONFIG) -D variant=eco -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || touch $(SIGNOFF_FAILED)
	$(MAKE) eco-checks || touch $(SIGNOFF_FAILED)
	$(MAKE) -j 3 views VARIANT=eco LAYOUT_THREADS=4 || touch $(SIGNOFF_FAILED)
	$(MAKE) check-views VARIANT=eco || touch $(SIGNOFF_FAILED)
	@if [ -e $(SIGNOFF_FAILED) ]; then echo "make signoff: a step above failed"; exit 1; fi

# CONTINUOUS INTEGRATION
# The 150 MHz grade to GDS with its ECO and then its function checks, and beside it, on cores of
# its own, the 175 MHz grade's function checks, the ECO's RTL and blanking runs on it, and its
# flow through placement with the placed checks and the early sign-off, then the derivative's
# function checks and flow through placement. Each half's targets run in order.
CI_150 := eco-function docs place check-slack check-floorplan check-floorplan-fails scan-shift \
	scan-shift-fails x-check x-check-fails early gds check-route equiv-routed eco-bench eco \
	eco-check-route eco-gds
CI_150_LAST := eco-equiv-routed eco-scan-shift check-masks
CI_175 := function eco-function place check-slack check-floorplan early eco-bench
CI_175_CPUS ?= 8-14
CI_150_MASK_CPUS ?= 4-7
CI_VDUC := function vduc-compare vduc-flag-fails vduc-compare-fails place check-slack check-floorplan \
	check-floorplan-fails early

.PHONY: ci-150 ci-175

ci:
	$(MAKE) -j 2 ci-150 ci-175

# The ECO's last checks run side by side at the end, the mask comparison on this half's cores,
# and then the 150 MHz grade's function checks.
ci-150:
	$(MAKE) -j 1 GRADE=150 $(CI_150)
	$(MAKE) -j 3 GRADE=150 MASK_CPUS=$(CI_150_MASK_CPUS) MASK_THREADS=4 $(CI_150_LAST)
	$(MAKE) -j 1 GRADE=150 function

# The derivative follows the 175 MHz grade on the same cores: its function checks with its
# comparison runs and failing copies, and its flow through placement with the placed checks and
# the early sign-off.
ci-175:
	$(MAKE) -j 1 GRADE=175 LAYOUT_CPUS=$(CI_175_CPUS) LAYOUT_THREADS=6 $(CI_175)
	$(MAKE) -j 1 GRADE=vduc LAYOUT_CPUS=$(CI_175_CPUS) LAYOUT_THREADS=6 $(CI_VDUC)

clean:
	rm -rf $(LAYOUT_DIR) $(SIGNOFF_EARLY_DIR)

FORCE:

# CLOCK TREE, ROUTING AND FINISH
.PHONY: cts route final gds check-clock check-clock-fails

$(eval $(call layout_stage,cts,detail_place,$(SDC_FILES),cts.odb))
$(eval $(call layout_stage,cts_repair,cts,$(SDC_FILES),cts_repair.odb))
$(eval $(call layout_stage,global_route,cts_repair,$(SDC_FILES),global_route.odb))

# The detailed route ends with a repair of the endpoints that the extracted routes leave short,
# which changes nothing on a layout that meets timing.
$(LAYOUT_DIR)/detail_route.stamp: $(LAYOUT_DIR)/global_route.stamp FORCE
	$(call stamp,$(FLOW_SETTINGS) flow/detail_route.tcl flow/route_repair.tcl flow/extract.tcl tools/layout.mk \
	  $(SDC_FILES),$(LAYOUT_DIR)/global_route.stamp)

$(LAYOUT_DIR)/detail_route.odb: $(LAYOUT_DIR)/detail_route.stamp | $(LAYOUT_DIR)/global_route.odb
	rm -f $(LAYOUT_DIR)/route_repair.rpt $(LAYOUT_DIR)/route_repair_drc.rpt
	$(call run_layout_stage,detail_route)
	$(call extract_layout,$(LAYOUT_DIR)/detail_route.def,$(LAYOUT_DIR)/route_repair_input.spef)
	$(call run_layout_stage,route_repair)
	@cat $(LAYOUT_DIR)/route_repair.rpt
$(eval $(call layout_stage,finish,detail_route,$(SDC_FILES),final.odb))

# ROUTED TIMING
# The routed DEF is extracted in a session of its own, as the sign-off extracts it, and timed
# in one session for each mode and corner with that corner's scaled copy of the extraction.
extract_layout = LAYOUT_DIR=$(dir $(1)) LAYOUT_THREADS=$(LAYOUT_THREADS) EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) \
	taskset -c $(LAYOUT_CPUS) $(OPENROAD) -no_init -threads $(LAYOUT_THREADS) -exit flow/extract.tcl \
	> $(basename $(2))_extract.log 2>&1 || { tail -n 20 $(basename $(2))_extract.log; exit 1; }

$(LAYOUT_DIR)/route_timing.stamp: $(LAYOUT_DIR)/detail_route.stamp FORCE
	$(call stamp,$(FLOW_SETTINGS) flow/extract.tcl flow/route_timing.tcl tools/layout.mk $(SDC_FILES), \
	  $(LAYOUT_DIR)/detail_route.stamp)

ROUTE_CORNERS := slow typ fast
ROUTE_THREADS ?= 4
ROUTE_SESSIONS = $(foreach corner,$(ROUTE_CORNERS),$(LAYOUT_DIR)/route_timing_$(1)_$(corner).rpt)

$(LAYOUT_DIR)/detail_route.spef: $(LAYOUT_DIR)/route_timing.stamp | $(LAYOUT_DIR)/detail_route.odb
	$(call extract_layout,$(LAYOUT_DIR)/detail_route.def,$@)

# route_timing_MODE_CORNER.rpt, with its table of endpoints beside it
$(LAYOUT_DIR)/route_timing_%.rpt: $(LAYOUT_DIR)/detail_route.spef
	LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) FLOW_SDC=$(FLOW_SDC) SDC_PREFIX=$(SDC_PREFIX) \
	  ROUTE_MODE=$(word 1,$(subst _, ,$*)) ROUTE_CORNER=$(word 2,$(subst _, ,$*)) taskset -c $(LAYOUT_CPUS) \
	  $(OPENROAD) -no_init -threads $(LAYOUT_THREADS) -exit flow/route_timing.tcl \
	  > $(LAYOUT_DIR)/route_timing_$*.log 2>&1 || { tail -n 40 $(LAYOUT_DIR)/route_timing_$*.log; exit 1; }

# The functional corners are judged; the shift mode's tables serve the records. Three sessions
# run side by side.
$(LAYOUT_DIR)/detail_route_timing.rpt: $(LAYOUT_DIR)/detail_route.spef
	$(MAKE) --no-print-directory -j 3 LAYOUT_THREADS=$(ROUTE_THREADS) $(call ROUTE_SESSIONS,func)
	cat $(call ROUTE_SESSIONS,func) > $@
	cat $(patsubst %.rpt,%.tsv,$(call ROUTE_SESSIONS,func)) > $(LAYOUT_DIR)/detail_route_func.tsv

$(LAYOUT_DIR)/detail_route_shift.tsv: $(LAYOUT_DIR)/detail_route.spef
	$(MAKE) --no-print-directory -j 3 LAYOUT_THREADS=$(ROUTE_THREADS) $(call ROUTE_SESSIONS,shift)
	cat $(patsubst %.rpt,%.tsv,$(call ROUTE_SESSIONS,shift)) > $@

cts: $(LAYOUT_DIR)/cts_repair.odb

route: $(LAYOUT_DIR)/detail_route.odb $(LAYOUT_DIR)/detail_route_timing.rpt $(LAYOUT_DIR)/detail_route_shift.tsv

final: $(LAYOUT_DIR)/final.odb

# GDS
# The merge runs in KLayout from the final DEF with the cells' and the macros' layouts.
$(LAYOUT_DIR)/gds.stamp: $(LAYOUT_DIR)/finish.stamp FORCE
	$(call stamp,scripts/gds.py,$(LAYOUT_DIR)/finish.stamp)

$(LAYOUT_DIR)/vdu.gds: $(LAYOUT_DIR)/gds.stamp | $(LAYOUT_DIR)/final.odb
	klayout -b -r scripts/gds.py -rd def=$(LAYOUT_DIR)/final.def -rd out=$@ \
	  > $(LAYOUT_DIR)/gds.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/gds.log; exit 1; }

gds: $(LAYOUT_DIR)/vdu.gds $(LAYOUT_DIR)/power.toml

# Feed points of the drop analysis, compared by the sign-off with signoff/vdu.power.toml.
$(LAYOUT_DIR)/power.toml: $(LAYOUT_DIR)/finish.stamp scripts/power_sources.py | $(LAYOUT_DIR)/final.odb
	python3 scripts/power_sources.py $(LAYOUT_DIR)/final.def $@

# CLOCK CHECK
# Skew, insertion delay, leaf sizes and the macro lead at both corners, from the final DEF.
check_clock = CHECK_DEF=$(1) LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	FLOW_SDC=$(FLOW_SDC) SDC_PREFIX=$(SDC_PREFIX) $(OPENROAD) -no_init -exit scripts/check_clock.tcl

check-clock: $(LAYOUT_DIR)/final.odb
	$(call check_clock,$(LAYOUT_DIR)/final.def)

# The placed DEF has no tree, so the macros have no lead, and each clock gate drives all its
# registers, which leaves no free slot for the ECO's flops: the check must fail on both.
check-clock-fails: $(LAYOUT_DIR)/detail_place.odb
	@mkdir -p $(CHECK_DIR)
	@if $(call check_clock,$(LAYOUT_DIR)/detail_place.def) > $(CHECK_DIR)/clock_placed.log 2>&1; then \
	  echo "the clock check passed the placed layout, which has no tree"; exit 1; fi
	@grep "^FAIL" $(CHECK_DIR)/clock_placed.log
	@grep -q "^FAIL macro lead" $(CHECK_DIR)/clock_placed.log
	@grep -q "^FAIL below u_cfg_port.u_hold_gate.u_cell" $(CHECK_DIR)/clock_placed.log
	@echo "the clock check failed on the placed layout, as it must"

# ECO REVISION
# The blanking ECO's RTL is a patched copy of the frozen RTL. A hunk that needs an offset or fuzz
# means that the base has moved under the patch, so it fails like a rejected one.
.PHONY: eco-rtl

ECO_BASE_RTL := $(sort $(wildcard rtl/*.sv))

$(ECO_DIR)/rtl.stamp: FORCE
	$(call stamp,$(ECO_BASE_RTL) eco/blanking.patch,)

$(ECO_DIR)/rtl.done: $(ECO_DIR)/rtl.stamp
	rm -rf $(ECO_DIR)/rtl $@
	mkdir -p $(ECO_DIR)/rtl
	cp $(ECO_BASE_RTL) $(ECO_DIR)/rtl/
	patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -r - -d $(ECO_DIR) \
	  -i $(CURDIR)/eco/blanking.patch > $(ECO_DIR)/patch.log 2>&1 || { cat $(ECO_DIR)/patch.log; exit 1; }
	@if grep -i "offset\|fuzz" $(ECO_DIR)/patch.log; then exit 1; fi
	touch $@

eco-rtl: $(ECO_DIR)/rtl.done

# ECO BENCH
# The testbench's blanking runs, on the patched RTL in the simulator, at four and two lanes.
# They are left out of the sign-off's bench, whose build they would slow by about 45 minutes.
.PHONY: eco-bench

ECO_BLANK_RUNS := blank_single:12 blank_all:13 blank_write_slot:14 blank_queue_full:15 \
	blank_reset:16 blank_cases:17

$(ECO_DIR)/blank_design.json: $(ECO_DESIGN) Makefile
	@mkdir -p $(@D)
	python3 -c 'import json, sys; d = json.load(open("$(ECO_DESIGN)")); \
	  d["bench"]["files"] = ["eco/blank_runs.sv"] + d["bench"]["files"]; \
	  d["bench"]["plusargs"] = ["+test=%s +seed=%s" % tuple(r.split(":")) for r in sys.argv[1:]]; \
	  json.dump(d, open("$@", "w"), indent=2)' $(ECO_BLANK_RUNS)

ECO_BENCH_ENV = DESIGN=$(ECO_DIR)/blank_design.json DEFINES="$(RTL_DEFINES)" PERIOD_NS=$(GRADE_PERIOD_NS)

eco-bench: $(ECO_DIR)/rtl.done $(ECO_DIR)/blank_design.json
	$(ECO_BENCH_ENV) tools/sim_bench.sh
	$(ECO_BENCH_ENV) LANES=2 tools/sim_bench.sh

# ECO LAYOUT
# The metal-only ECO stage takes spares of the routed base. It reruns when the base's stamp or the
# script, settings, constraints or the patched RTL's netlist changes.
.PHONY: eco eco-gds eco-check-clock eco-check-route eco-scan-shift eco-x-check eco-equiv-routed eco-checks

ECO_LAYOUT_DIR := $(ECO_DIR)/layout

$(ECO_LAYOUT_DIR)/eco.stamp: $(LAYOUT_DIR)/finish.stamp $(ECO_SYNTH_DIR)/synth.stamp FORCE
	$(call stamp,$(FLOW_SETTINGS) flow/eco.tcl tools/layout.mk $(SDC_FILES) $(ECO_SYNTH_NETLIST),$(LAYOUT_DIR)/finish.stamp)

$(ECO_LAYOUT_DIR)/final.odb: $(ECO_LAYOUT_DIR)/eco.stamp | $(LAYOUT_DIR)/final.odb $(ECO_SYNTH_NETLIST)
	$(call run_eco_stage)
	@cat $(ECO_LAYOUT_DIR)/eco_cells.rpt

eco: $(ECO_LAYOUT_DIR)/final.odb

$(ECO_LAYOUT_DIR)/vdu.gds: $(ECO_LAYOUT_DIR)/final.odb scripts/gds.py
	klayout -b -r scripts/gds.py -rd def=$(ECO_LAYOUT_DIR)/final.def -rd out=$@ \
	  > $(ECO_LAYOUT_DIR)/gds.log 2>&1 || { tail -n 20 $(ECO_LAYOUT_DIR)/gds.log; exit 1; }

$(ECO_LAYOUT_DIR)/power.toml: $(ECO_LAYOUT_DIR)/final.odb scripts/power_sources.py
	python3 scripts/power_sources.py $(ECO_LAYOUT_DIR)/final.def $@

eco-gds: $(ECO_LAYOUT_DIR)/vdu.gds $(ECO_LAYOUT_DIR)/power.toml

# The ECO's own checks: clock leaves within the limit, scan shift and four-state reset on its
# netlist, its netlist proved equal to the patched RTL, and its GDS compared with the base's
# layer by layer.
eco-check-clock: $(ECO_LAYOUT_DIR)/final.odb
	ECO_APPLIED=1 CHECK_DEF=$(ECO_LAYOUT_DIR)/final.def LAYOUT_DIR=$(ECO_LAYOUT_DIR) \
	  LAYOUT_THREADS=$(LAYOUT_THREADS) FLOW_SDC=$(FLOW_SDC) SDC_PREFIX=$(SDC_PREFIX) $(OPENROAD) -no_init -exit scripts/check_clock.tcl

eco-scan-shift: $(ECO_LAYOUT_DIR)/final.odb
	$(MAKE) scan-shift PLACED_NETLIST=$(ECO_LAYOUT_DIR)/final.v SCAN_DIR=$(ECO_DIR)/scan

eco-x-check: $(ECO_LAYOUT_DIR)/final.odb
	$(MAKE) x-check-placed PLACED_NETLIST=$(ECO_LAYOUT_DIR)/final.v XCHECK_DIR=$(ECO_DIR)/xcheck

eco-equiv-routed: $(ECO_LAYOUT_DIR)/final.odb
	$(MAKE) eco-equiv ECO_EQUIV_NETLIST=$(ECO_LAYOUT_DIR)/final.v

eco-check-route: $(ECO_LAYOUT_DIR)/final.odb
	python3 scripts/check_router.py $(ECO_LAYOUT_DIR)/eco_route_drc.rpt signoff/pending

eco-checks: eco-check-clock eco-check-route eco-scan-shift eco-x-check eco-equiv-routed check-masks check-masks-fails

# MASK COMPARISON
# The ECO is a change of metal and vias: every GDS layer but the wiring and vias from Metal1 to
# Metal5 must match the base's. A copy of the base GDS with one logic cell moved by a site must
# fail on a front-end layer.
PYTHON_EXE ?= python3
MASK_CPUS ?= 12-14
MASK_THREADS ?= 3
compare_masks = taskset -c $(MASK_CPUS) timeout 3600 $(PYTHON_EXE) scripts/compare_masks.py $(1) $(2) \
	--out $(3).rpt --threads $(MASK_THREADS) > $(3).log 2>&1

.PHONY: check-masks check-masks-fails

check-masks: $(LAYOUT_DIR)/vdu.gds $(ECO_LAYOUT_DIR)/vdu.gds
	$(call compare_masks,$(LAYOUT_DIR)/vdu.gds,$(ECO_LAYOUT_DIR)/vdu.gds,$(ECO_LAYOUT_DIR)/masks) \
	  || { tail -n 20 $(ECO_LAYOUT_DIR)/masks.log; exit 1; }
	@tail -n 1 $(ECO_LAYOUT_DIR)/masks.log

check-masks-fails: $(LAYOUT_DIR)/vdu.gds
	@mkdir -p $(CHECK_DIR)
	taskset -c $(MASK_CPUS) $(PYTHON_EXE) scripts/move_cell.py $(LAYOUT_DIR)/vdu.gds $(CHECK_DIR)/cell_moved.gds
	@if $(call compare_masks,$(LAYOUT_DIR)/vdu.gds,$(CHECK_DIR)/cell_moved.gds,$(CHECK_DIR)/cell_moved); then \
	  echo "the mask comparison passed a GDS with a cell moved"; exit 1; fi
	@grep "^FAIL" $(CHECK_DIR)/cell_moved.log
	@grep -Eq "^FAIL [0-9]+/[0-9]+ (Activ|GatPoly|Cont)\.drawing changed" $(CHECK_DIR)/cell_moved.log
	@echo "the mask comparison failed on the moved cell, as it must"

# HAND-OFF VIEWS
# The views of one revision from its finished layout, as in 'make views VARIANT=eco'. They are
# rebuilt when the layout, the view scripts or the constraints change, and never start the
# layout itself.
.PHONY: views check-views check-views-fails check-views-timing-fails check-views-hidden-fails

VARIANT ?= base
VIEWS_LAYOUT_DIR_base = $(LAYOUT_DIR)
VIEWS_LAYOUT_DIR_eco = $(ECO_DIR)/layout
VIEWS_LAYOUT_DIR ?= $(VIEWS_LAYOUT_DIR_$(VARIANT))
VIEWS_DIR := $(GRADE_DIR)/views/$(VARIANT)
VIEWS_BROKEN_DIR := $(GRADE_DIR)/views/$(VARIANT)-broken
VIEWS_CORNERS := slow typ fast
VIEWS_MODES := func shift
VIEWS_SOURCE = $(addprefix $(VIEWS_LAYOUT_DIR)/,final.odb final.def final.v vdu.gds)
VIEWS_MODEL_SDC := $(VIEWS_DIR)/model_sdc/$(SDC_PREFIX)_func.sdc
VIEWS := $(addprefix $(VIEWS_DIR)/vdu,.gds .lef .v $(VIEWS_CORNERS:%=_%.lib) $(VIEWS_CORNERS:%=_%.spef) \
	$(VIEWS_MODES:%=_%.sdc))

$(VIEWS_DIR)/views.stamp: FORCE
	@test -n "$(VIEWS_LAYOUT_DIR)" || { echo "VARIANT is base or eco, or give VIEWS_LAYOUT_DIR"; exit 1; }
	@for file in $(VIEWS_SOURCE); do \
	  test -f $$file || { echo "$$file is missing: finish the $(VARIANT) layout first"; exit 1; }; done
	$(call stamp,$(VIEWS_SOURCE) $(FLOW_SETTINGS) $(wildcard flow/views_*.tcl) flow/extract.tcl tools/layout.mk \
	  $(wildcard constraints/*.sdc),)

$(VIEWS_DIR)/vdu.gds: $(VIEWS_DIR)/views.stamp
	cp $(VIEWS_LAYOUT_DIR)/vdu.gds $@

$(VIEWS_DIR)/vdu.lef $(VIEWS_DIR)/vdu.v &: $(VIEWS_DIR)/views.stamp
	$(call run_views_session,views_abstract,,abstract)

# The timing models' constraints are the committed ones without set_driving_cell.
$(VIEWS_MODEL_SDC): $(VIEWS_DIR)/views.stamp
	rm -rf $(@D)
	mkdir -p $(@D)
	for file in constraints/*.sdc; do \
	  grep -v "^[[:space:]]*set_driving_cell" $$file > $(@D)/$$(basename $$file) || exit 1; done
	! grep -n "set_driving_cell" $(@D)/*.sdc

# One extraction of the final DEF, as for the routed timing; each corner scales it.
$(VIEWS_DIR)/nominal/vdu.spef: $(VIEWS_DIR)/views.stamp
	mkdir -p $(@D)
	$(call extract_layout,$(VIEWS_LAYOUT_DIR)/final.def,$@)

$(VIEWS_DIR)/vdu_%.lib $(VIEWS_DIR)/vdu_%.spef: $(VIEWS_MODEL_SDC) $(VIEWS_DIR)/nominal/vdu.spef
	$(call run_views_session,views_corner,VIEWS_CORNER=$*,corner_$*)

$(VIEWS_DIR)/vdu_%.sdc: $(VIEWS_DIR)/vdu_slow.spef $(VIEWS_DIR)/vdu_fast.spef
	$(call run_views_session,views_sdc,VIEWS_MODE=$*,sdc_$*)

views: $(VIEWS)

# VIEWS CHECK
# The views read back against the DEF and the netlist, then each mode's SDC on the netlist.
check_views = taskset -c $(LAYOUT_CPUS) python3 scripts/check_views.py check $(1) $(VIEWS_LAYOUT_DIR)
check_views_sdc = VIEWS_DIR=$(1) VIEWS_MODE=$(2) LAYOUT_DIR=$(VIEWS_LAYOUT_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	taskset -c $(LAYOUT_CPUS) $(OPENROAD) -no_init -exit scripts/check_views.tcl

# Each corner's views are then timed flat and as a model against the sign-off's figures of the same
# layout (its run in VIEWS_SIGNOFF_DIR).
VIEWS_SIGNOFF_DIR ?= build/signoff/$(GRADE_NAME)-$(VARIANT)
check_views_timing = SDC_PREFIX=$(SDC_PREFIX) taskset -c $(LAYOUT_CPUS) python3 scripts/check_views_timing.py $(1) $(VIEWS_LAYOUT_DIR) \
	$(VIEWS_SIGNOFF_DIR) $(1)/timing

check-views: $(VIEWS)
	$(call check_views,$(VIEWS_DIR))
	for mode in $(VIEWS_MODES); do $(call check_views_sdc,$(VIEWS_DIR),$$mode) || exit 1; done
	$(call check_views_timing,$(VIEWS_DIR))

# The slow corner's views extracted as release 1.1 extracted them must fail the timing check.
VIEWS_OLD_DIR := $(GRADE_DIR)/views/$(VARIANT)-old

check-views-timing-fails: $(VIEWS)
	rm -rf $(VIEWS_OLD_DIR)
	mkdir -p $(VIEWS_OLD_DIR)
	for file in $(filter-out %_slow.lib %_slow.spef,$(VIEWS)); do ln -s $(abspath $$file) $(VIEWS_OLD_DIR)/; done
	$(call run_views_session,../tests/views/old_corner,OLD_VIEWS_DIR=$(VIEWS_OLD_DIR),old_slow)
	@if VIEWS_TIMING_CORNERS=slow $(call check_views_timing,$(VIEWS_OLD_DIR)) > $(VIEWS_OLD_DIR)/check.log 2>&1; then \
	  echo "the views' timing check passed views extracted as release 1.1 extracted them"; exit 1; fi
	@grep "^FAIL" $(VIEWS_OLD_DIR)/check.log
	@grep -q "^FAIL flat slow: clock insertion" $(VIEWS_OLD_DIR)/check.log
	@echo "the views' timing check failed on the old extraction, as it must"

# In the grade's base the sign-off's table keeps, at u_ingress.commit_reg, an internal path worse
# than det_valid's, so the timing check takes the flat views' det input setup from between the two
# and times the model against it there. It must fail on a slow model that asks 0.1 ns more setup of
# det_valid (model against the flat views), and on slow parasitics that load det_valid with 0.03 pF
# more (the flat figure below the internal path).
# The derivative has no commit register, and its table holds det_valid's own path at both of its
# endpoints, so there the same two copies must fail against the sign-off's figure directly.
VIEWS_HIDDEN_DIR := $(GRADE_DIR)/views/$(VARIANT)-hidden
VIEWS_DET_PATH_vduc := own
VIEWS_DET_PATH := $(or $(VIEWS_DET_PATH_$(GRADE)),hidden)

check-views-hidden-fails: $(VIEWS)
	rm -rf $(VIEWS_HIDDEN_DIR)
	for copy in model flat; do mkdir -p $(VIEWS_HIDDEN_DIR)/$$copy; \
	  for file in $(VIEWS); do ln -s $(abspath $$file) $(VIEWS_HIDDEN_DIR)/$$copy/; done; done
	rm $(VIEWS_HIDDEN_DIR)/model/vdu_slow.lib $(VIEWS_HIDDEN_DIR)/flat/vdu_slow.spef
	python3 scripts/views_bad_port.py lib det_valid 0.1 $(VIEWS_DIR)/vdu_slow.lib $(VIEWS_HIDDEN_DIR)/model/vdu_slow.lib
	python3 scripts/views_bad_port.py spef det_valid 0.03 $(VIEWS_DIR)/vdu_slow.spef $(VIEWS_HIDDEN_DIR)/flat/vdu_slow.spef
	@for copy in model flat; do \
	  if VIEWS_TIMING_CORNERS=slow $(call check_views_timing,$(VIEWS_HIDDEN_DIR)/$$copy) \
	    > $(VIEWS_HIDDEN_DIR)/$$copy/check.log 2>&1; then \
	    echo "the views' timing check passed the $$copy copy with det_valid changed"; exit 1; fi; \
	  grep "^FAIL" $(VIEWS_HIDDEN_DIR)/$$copy/check.log; done
ifeq ($(VIEWS_DET_PATH),own)
	@grep -q "^PASS flat slow: det input setup slack [0-9.-]* ns, sign-off " $(VIEWS_HIDDEN_DIR)/model/check.log
	@grep -q "^FAIL model slow: det input setup slack [0-9.-]* ns, sign-off " $(VIEWS_HIDDEN_DIR)/model/check.log
	@grep -q "^FAIL flat slow: det input setup slack .* sign-off " $(VIEWS_HIDDEN_DIR)/flat/check.log
	@echo "the views' timing check failed on det_valid's own path in the sign-off's table, as it must"
else
	@grep -q "^PASS flat slow: det input setup slack .* where the sign-off's table holds only an internal path" \
	  $(VIEWS_HIDDEN_DIR)/model/check.log
	@grep -q "^FAIL model slow: det input setup slack .*, flat views .* where the sign-off's table hides the port path" \
	  $(VIEWS_HIDDEN_DIR)/model/check.log
	@grep -q "^FAIL flat slow: det input setup slack .* sign-off " $(VIEWS_HIDDEN_DIR)/flat/check.log
	@echo "the views' timing check failed on det_valid's path hidden in the sign-off's table, as it must"
endif

# A copy without the LEF pin det_valid, without the fast model's arcs of res_valid, with a
# port in the shift SDC renamed and with a spare flop renamed out of the spares must fail. The
# base's other spare flops stay tied: 96 on the grades, 80 on the derivative.
VIEWS_TIED_SPARES_150 := 96
VIEWS_TIED_SPARES_175 := 96
VIEWS_TIED_SPARES_vduc := 80

check-views-fails: $(VIEWS)
	rm -rf $(VIEWS_BROKEN_DIR)
	python3 scripts/check_views.py broken $(VIEWS_DIR) $(VIEWS_BROKEN_DIR)
	rm $(VIEWS_BROKEN_DIR)/vdu.v
	sed 's/^\( *sg13g2_sdfrbpq_1 \)spare_fold0_flop0 /\1fold0_flop0 /' $(VIEWS_DIR)/vdu.v > $(VIEWS_BROKEN_DIR)/vdu.v
	grep -q "^ *sg13g2_sdfrbpq_1 fold0_flop0 " $(VIEWS_BROKEN_DIR)/vdu.v
	@if $(call check_views,$(VIEWS_BROKEN_DIR)) > $(VIEWS_BROKEN_DIR)/check.log 2>&1; then \
	  echo "the views check passed views without a pin and an arc"; exit 1; fi
	@grep "^FAIL" $(VIEWS_BROKEN_DIR)/check.log
	@grep -q "^FAIL lef: no pin det_valid$$" $(VIEWS_BROKEN_DIR)/check.log
	@grep -q "^FAIL lib fast: res_valid has no clock-to-output arc" $(VIEWS_BROKEN_DIR)/check.log
	@if $(call check_views_sdc,$(VIEWS_BROKEN_DIR),shift) > $(VIEWS_BROKEN_DIR)/check_shift.log 2>&1; then \
	  echo "the SDC check passed a shift SDC with an unknown port"; exit 1; fi
	@grep "^FAIL" $(VIEWS_BROKEN_DIR)/check_shift.log
	@grep -q "^FAIL shift: vdu_shift.sdc reads without a message: .*det_first_x" $(VIEWS_BROKEN_DIR)/check_shift.log
	@grep -q "^FAIL shift: unclocked register pins: $(VIEWS_TIED_SPARES_$(GRADE)) tied spare flop clocks, and fold0_flop0/CLK" \
	  $(VIEWS_BROKEN_DIR)/check_shift.log
	@echo "the views check failed on the missing pin and arc, the unknown port and the unclocked flop, as it must"
