# Checks that sign-off leaves to the project: flat timing, scan shift,
# four-state control outputs and the targets it does not measure

CHECKS_DIR ?= build/checks

.PHONY: checks check-flat-timing check-scan check-scan-detector check-scan-pusch check-fourstate check-targets \
  check-targets-bad

checks: check-flat-timing check-scan check-fourstate check-targets

# Flat timing of both levels on the routed netlists and each corner's
# extracted SPEF. The placed levels can be timed instead, with parasitics
# estimated from the placement, by naming the placed netlists and the
# estimated SPEF files below.
FLAT_TOP_NETLIST ?= $(PUSCH_FINAL_DIR)/pusch.v
FLAT_PARTITION_NETLIST ?= $(DETECTOR_FINAL_DIR)/detector.v
FLAT_TOP_SPEF_SS ?= $(PUSCH_FINAL_DIR)/pusch_ss.spef
FLAT_TOP_SPEF_FF ?= $(PUSCH_FINAL_DIR)/pusch_ff.spef
FLAT_PARTITION_SPEF_SS ?= $(DETECTOR_FINAL_DIR)/detector_ss.spef
FLAT_PARTITION_SPEF_FF ?= $(DETECTOR_FINAL_DIR)/detector_ff.spef
FLAT_RUNS := func_SS func_FF shift_SS shift_FF

$(CHECKS_DIR)/flat/detector_estimated.spef: $(DETECTOR_DIR)/2_place.def scripts/flat_timing.tcl
	@mkdir -p $(@D)
	ESTIMATE_DEF=$< ESTIMATE_SPEF=$@ $(call pnr,scripts/flat_timing.tcl) > $(@D)/detector_estimate.log 2>&1 \
	  || { tail -20 $(@D)/detector_estimate.log; exit 1; }

$(CHECKS_DIR)/flat/pusch_estimated.spef: $(PUSCH_DIR)/2_place.def $(DETECTOR_DIR)/detector.lef scripts/flat_timing.tcl
	@mkdir -p $(@D)
	ADDITIONAL_LEFS=$(DETECTOR_DIR)/detector.lef ESTIMATE_DEF=$< ESTIMATE_SPEF=$@ $(call pnr,scripts/flat_timing.tcl) \
	  > $(@D)/pusch_estimate.log 2>&1 || { tail -20 $(@D)/pusch_estimate.log; exit 1; }

# A run keeps its figures and its exit status. It fails here only when it
# cannot time the design; check-flat-timing judges the slack.
# $(call flat_run,MODE,CORNER)
define flat_run
$(CHECKS_DIR)/flat/$(1)_$(2).txt: $$(FLAT_TOP_NETLIST) $$(FLAT_PARTITION_NETLIST) $$(FLAT_TOP_SPEF_$(2)) \
    $$(FLAT_PARTITION_SPEF_$(2)) $$(PUSCH_SDC) constraints/margins.sdc scripts/flat_timing.tcl
	@mkdir -p $$(@D)
	@rm -f $$@ $$@.new
	@echo "Timing both levels flat in $(1) at $(2), log in $$(@D)/$(1)_$(2).log"
	@status=0; TOP=pusch SDC_MODE=$(1) CORNER=$(2) REPORT=$$@.new TOP_NETLIST=$$(FLAT_TOP_NETLIST) \
	  PARTITION_NETLIST=$$(FLAT_PARTITION_NETLIST) TOP_SPEF=$$(FLAT_TOP_SPEF_$(2)) \
	  PARTITION_SPEF=$$(FLAT_PARTITION_SPEF_$(2)) SDC_FILE=$$(PUSCH_SDC) \
	  $$(call pnr,scripts/flat_timing.tcl) > $$(@D)/$(1)_$(2).log 2>&1 || status=$$$$?; \
	grep '^flat timing' $$(@D)/$(1)_$(2).log || true; \
	test -s $$@.new || { tail -20 $$(@D)/$(1)_$(2).log; exit 1; }; \
	echo "status $$$$status" >> $$@.new; mv $$@.new $$@
endef
$(foreach run,$(FLAT_RUNS),$(eval $(call flat_run,$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))))))

check-flat-timing: $(FLAT_RUNS:%=$(CHECKS_DIR)/flat/%.txt)
	@failed=0; for run in $(FLAT_RUNS); do \
	  report=$(CHECKS_DIR)/flat/$$run.txt; \
	  echo "$$run: $$(grep -E '_slack_ps' $$report | tr '\n' ' ')"; \
	  grep -qx 'status 0' $$report || failed=1; \
	done; \
	test $$failed -eq 0 || { echo "check-flat-timing: negative slack, see $(CHECKS_DIR)/flat/*.log"; exit 1; }; \
	echo "check-flat-timing: setup and hold met in every mode"

# Scan shift through every chain of the scan-stitched netlists
SCAN_TOP_NETLIST ?= $(PUSCH_FINAL_DIR)/pusch.v
SCAN_PARTITION_NETLIST ?= $(DETECTOR_FINAL_DIR)/detector.v

check-scan: check-scan-detector check-scan-pusch

check-scan-detector: $(SCAN_PARTITION_NETLIST)
	$(PYTHON) scripts/scan_shift.py detector $(SCAN_PARTITION_NETLIST) --out $(CHECKS_DIR)/scan/detector

check-scan-pusch: $(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST)
	$(PYTHON) scripts/scan_shift.py pusch $(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST) --out $(CHECKS_DIR)/scan/pusch

# No control output of the top RTL unknown after reset, in four states
check-fourstate:
	FOURSTATE_DIR=$(CHECKS_DIR)/fourstate tools/fourstate.sh $(RTL)

# Targets that sign-off does not measure. Clock arrival comes from the flat
# runs in func, and the read latency from the crossbar's unit test, which
# runs here; the check reads its table whatever the test's own verdict.
TARGETS_PARTITION_DEF ?= $(DETECTOR_FINAL_DIR)/detector.def
TARGETS_TOP_DEF ?= $(PUSCH_FINAL_DIR)/pusch.def
TARGETS_PARTITION_LEF ?= $(DETECTOR_DIR)/detector.lef

check-targets: $(TARGETS_PARTITION_DEF) $(TARGETS_TOP_DEF) $(TARGETS_PARTITION_LEF) \
    $(CHECKS_DIR)/flat/func_SS.txt $(CHECKS_DIR)/flat/func_FF.txt
	BUILD_DIR=$(CHECKS_DIR)/unit scripts/run_unit.sh xbar_latency_tb || true
	$(PYTHON) scripts/check_targets.py --partition-def $(TARGETS_PARTITION_DEF) --top-def $(TARGETS_TOP_DEF) \
	  --lef $(TARGETS_PARTITION_LEF) --flat $(CHECKS_DIR)/flat/func_SS.txt --flat $(CHECKS_DIR)/flat/func_FF.txt \
	  --latency $(CHECKS_DIR)/unit/xbar_latency_tb/run.log

# The cases under tests/cases/checks/targets break every target on purpose:
# the check must end with a failure (not a crash) and name each of them
check-targets-bad:
	@mkdir -p $(CHECKS_DIR)
	@cases=tests/cases/checks/targets; log=$(CHECKS_DIR)/check_targets_bad.log; status=0; \
	$(PYTHON) scripts/check_targets.py --partition-def $$cases/detector.def --top-def $$cases/pusch.def \
	  --lef $$cases/detector.lef --flat $$cases/flat_func_SS.txt --flat $$cases/flat_func_FF.txt \
	  --latency $$cases/xbar_latency.log > $$log || status=$$?; cat $$log; \
	test $$status -eq 1 || { echo "check-targets-bad: the check ended with $$status, not 1"; exit 1; }; \
	while read -r check; do \
	  grep -q "^FAIL $$check:" $$log || { echo "check-targets-bad: the check missed the broken $$check"; exit 1; }; \
	done < $$cases/bad.expected; \
	echo "check-targets-bad: the check rejected every broken target, as it must"
