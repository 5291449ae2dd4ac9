# DERIVATIVE HEADER QUEUE
# The compact derivative gives the base's result beats in the same cycles on every run of the
# locked testbench and of our own bench, at four and two lanes. The DR-21 run on a copy whose
# header queue lets writes go first must fail on the head flag assertion, and copies with a
# port-equivalent fault in the header queue, in lane 3's peak tracker or in lane 1's FFT must
# fail our bench's queue and lane rules. The macro read rules run in Verilator too, where the DR-21
# run must count the same reads and the copy that reads once after reset must fail as well.
.PHONY: vduc-compare vduc-flag-fails vduc-compare-fails

VDUC_VERIFY_DIR := build/vduc/verify
VDUC_GOOD_LOG := $(VDUC_VERIFY_DIR)/base-lanes4/workload.beats
VDUC_BAD_DIR := $(VDUC_VERIFY_DIR)/bad_logs

vduc-compare:
	tools/compare_beats.sh compare

vduc-flag-fails:
	tools/compare_beats.sh flag-fails

# Copies of a good log one cycle late, one beat short, cut before its end, empty and missing must
# each fail the comparison with its own reason.
vduc-compare-fails:
	@test -s $(VDUC_GOOD_LOG) || { echo "no $(VDUC_GOOD_LOG), run make vduc-compare"; exit 1; }
	@rm -rf $(VDUC_BAD_DIR) && mkdir -p $(VDUC_BAD_DIR)
	awk '!late && $$2 == "R" { $$1++; late = 1 } 1' $(VDUC_GOOD_LOG) > $(VDUC_BAD_DIR)/late.beats
	awk '$$2 == "R" { last = NR } { line[NR] = $$0 } END { for (i = 1; i <= NR; i++) if (i != last) print line[i] }' \
	  $(VDUC_GOOD_LOG) > $(VDUC_BAD_DIR)/short.beats
	grep -v ' END$$' $(VDUC_GOOD_LOG) > $(VDUC_BAD_DIR)/cut.beats
	: > $(VDUC_BAD_DIR)/empty.beats
	@for bad in late:differs short:differs cut:"no END line" empty:empty missing:"cannot read"; do \
	  name=$${bad%%:*}; reason=$${bad#*:}; \
	  if python3 tests/vduc/compare_beats.py --name $$name $(VDUC_GOOD_LOG) $(VDUC_BAD_DIR)/$$name.beats \
	      > $(VDUC_BAD_DIR)/$$name.log; then \
	    echo "the comparison passed the $$name log"; exit 1; fi; \
	  grep "^FAIL" $(VDUC_BAD_DIR)/$$name.log; \
	  grep -q "^FAIL $$name: .*$$reason" $(VDUC_BAD_DIR)/$$name.log || { echo "wrong reason for $$name"; exit 1; }; \
	done
	@echo "the comparison failed on all five bad logs, as it must"
