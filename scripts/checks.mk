# Checks that sign-off leaves to the project: flat timing, scan shift,
# four-state control outputs, the estimate read latency of the routed
# netlists and the targets it does not measure

CHECKS_DIR ?= build/checks

.PHONY: checks check-revision check-revision-bad check-flat-timing check-scan check-scan-detector check-scan-pusch check-fourstate check-targets \
  check-targets-bad check-targets-crowded check-views check-views-bad check-latency-gates check-latency-gates-bad check-assertions-bad

checks: check-flat-timing check-scan check-fourstate check-latency-gates check-targets check-views check-revision \
  check-floorplan-pins-routed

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
    $$(FLAT_PARTITION_SPEF_$(2)) $$(PUSCH_SDC_DEPS) constraints/margins.sdc scripts/flat_timing.tcl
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

# Estimate read latency of every bank and partition pair in the routed
# netlists, from each request register to its partition's input register
LATENCY_TOP_NETLIST ?= $(PUSCH_FINAL_DIR)/pusch.v
LATENCY_PARTITION_NETLIST ?= $(DETECTOR_FINAL_DIR)/detector.v
LATENCY_CYCLES ?= 7

check-latency-gates: $(LATENCY_TOP_NETLIST) $(LATENCY_PARTITION_NETLIST)
	$(PYTHON) scripts/read_latency.py $(LATENCY_TOP_NETLIST) $(LATENCY_PARTITION_NETLIST) --expected $(LATENCY_CYCLES) \
	  --out $(CHECKS_DIR)/latency

# Hold one pair's response back a cycle, then ask six cycles of every pair:
# each run must end with a failure (not a crash) that names exactly the wrong pairs
check-latency-gates-bad: $(LATENCY_TOP_NETLIST) $(LATENCY_PARTITION_NETLIST)
	@status=0; log=$(CHECKS_DIR)/latency_late.log; mkdir -p $(CHECKS_DIR); \
	$(PYTHON) scripts/read_latency.py $(LATENCY_TOP_NETLIST) $(LATENCY_PARTITION_NETLIST) --extra-delay 2,5 \
	  --out $(CHECKS_DIR)/latency_late > $$log 2>&1 || status=$$?; cat $$log; \
	test $$status -eq 1 || { echo "check-latency-gates-bad: the late pair ended with $$status, not 1"; exit 1; }; \
	test "$$(grep -c '^FAIL u_det' $$log)" -eq 1 && grep -q '^FAIL u_det2 bank 5: valid after 8 cycles' $$log \
	  || { echo "check-latency-gates-bad: the check did not name u_det2 and bank 5 alone"; exit 1; }
	@status=0; log=$(CHECKS_DIR)/latency_six.log; \
	$(PYTHON) scripts/read_latency.py $(LATENCY_TOP_NETLIST) $(LATENCY_PARTITION_NETLIST) --expected 6 \
	  --out $(CHECKS_DIR)/latency_six > $$log 2>&1 || status=$$?; grep -E '^(FAIL|read latency: FAIL)' $$log; \
	test $$status -eq 1 || { echo "check-latency-gates-bad: six cycles ended with $$status, not 1"; exit 1; }; \
	test "$$(grep -c '^FAIL u_det' $$log)" -eq 32 || { echo "check-latency-gates-bad: six cycles did not fail every pair"; exit 1; }
	@echo "check-latency-gates-bad: the check rejected the late pair and the wrong figure, as it must"

# No control output of the top RTL unknown after reset, in four states
check-fourstate:
	FOURSTATE_DIR=$(CHECKS_DIR)/fourstate DEFINES="$(LANE_DEFINES)" tools/fourstate.sh $(RTL)

# Targets that sign-off does not measure. Clock arrival comes from the flat
# runs in func, and the read latency from the crossbar's unit test, which
# runs here. A failed unit test fails the target too, after the check has
# read its table, so that one run reports every target.
TARGETS_PARTITION_DEF ?= $(DETECTOR_FINAL_DIR)/detector.def
TARGETS_TOP_DEF ?= $(PUSCH_FINAL_DIR)/pusch.def
TARGETS_PARTITION_LEF ?= $(DETECTOR_DIR)/detector.lef

check-targets: check-targets-crowded $(TARGETS_PARTITION_DEF) $(TARGETS_TOP_DEF) $(TARGETS_PARTITION_LEF) \
    $(CHECKS_DIR)/flat/func_SS.txt $(CHECKS_DIR)/flat/func_FF.txt
	@status=0; BUILD_DIR=$(CHECKS_DIR)/unit scripts/run_unit.sh xbar_latency_tb || status=1; \
	$(PYTHON) scripts/check_targets.py --partition-def $(TARGETS_PARTITION_DEF) --top-def $(TARGETS_TOP_DEF) \
	  --lef $(TARGETS_PARTITION_LEF) --flat $(CHECKS_DIR)/flat/func_SS.txt --flat $(CHECKS_DIR)/flat/func_FF.txt \
	  --latency $(CHECKS_DIR)/unit/xbar_latency_tb/run.log || status=1; \
	test $$status -eq 0 || { echo "check-targets: FAIL, see the unit test's and the check's lines above"; exit 1; }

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

# A copy of the routed partition with a copy of every third logic cell on
# top of it, over 55% utilization, beside the top and figures of the case
# above: the check must name the partition's utilization above the ceiling
check-targets-crowded: $(TARGETS_PARTITION_DEF)
	@mkdir -p $(CHECKS_DIR)/crowded
	@cp $< $(CHECKS_DIR)/crowded/detector.def
	@$(PYTHON) tests/faults/plant.py clone-cells $(CHECKS_DIR)/crowded/detector.def 3
	@cases=tests/cases/checks/targets; log=$(CHECKS_DIR)/crowded/check_targets.log; status=0; \
	$(PYTHON) scripts/check_targets.py --partition-def $(CHECKS_DIR)/crowded/detector.def --top-def $$cases/pusch.def \
	  --lef $$cases/detector.lef --flat $$cases/flat_func_SS.txt --flat $$cases/flat_func_FF.txt \
	  --latency $$cases/xbar_latency.log > $$log || status=$$?; grep '^FAIL utilization:' $$log; \
	test $$status -eq 1 || { echo "check-targets-crowded: the check ended with $$status, not 1"; exit 1; }; \
	grep -q '^FAIL utilization: .* after routing, .* above the ceiling$$' $$log || \
	  { echo "check-targets-crowded: the check did not reject the utilization"; exit 1; }; \
	echo "check-targets-crowded: the check rejected the crowded partition, as it must"

# Hand-off views read back: each level's LEF and Liberty views by the timer,
# its GDS by the layout viewer, and every flat SDC by timing the routed
# netlist and parasitics with it and, in a session of its own, with the
# project's constraints. Each SDC is read back in the layout tool's timer and
# in OpenROAD's. A run keeps its figures and its exit status, and fails here
# only when it cannot run to its end.
VIEW_CHECKS_DIR ?= $(CHECKS_DIR)/views
VIEW_SDC_TOLERANCE_PS ?= 1
TCLSH ?= tclsh
VIEW_SDC_RUNS := $(foreach level,detector pusch,$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
  $(level)_$(mode)_$(corner))))
VIEW_CHECK_REPORTS := $(foreach level,detector pusch,$(VIEW_CHECKS_DIR)/$(level)_abstract.txt \
  $(VIEW_CHECKS_DIR)/$(level)_gds.txt) $(VIEW_SDC_RUNS:%=$(VIEW_CHECKS_DIR)/sdc_%.txt) \
  $(VIEW_SDC_RUNS:%=$(VIEW_CHECKS_DIR)/sdc_openroad_%.txt)
DETECTOR_VIEW_LEF := $(DETECTOR_DIR)/detector.lef
DETECTOR_VIEW_LIBS := $(VIEW_CORNERS:%=$(DETECTOR_DIR)/detector_%.lib)
PUSCH_VIEW_LEF := $(PUSCH_VIEWS_DIR)/pusch.lef
PUSCH_VIEW_LIBS := $(VIEW_CORNERS:%=$(PUSCH_VIEWS_DIR)/pusch_%.lib)

# $(call view_check,LOG,COMMAND)
define view_check
	@mkdir -p $(@D)
	@rm -f $@ $@.new
	@echo "Reading back $(notdir $(basename $@)), log in $(1)"
	@status=0; $(2) > $(1) 2>&1 || status=$$?; \
	grep -E '^(views|gds|view sdc):' $(1) || true; \
	test -s $@.new || { tail -20 $(1); echo "$(notdir $@): the check did not run to its end"; exit 1; }; \
	echo "status $$status" >> $@.new; mv $@.new $@
endef

# $(call view_abstract_check,LEVEL)
define view_abstract_check
$(VIEW_CHECKS_DIR)/$(1)_abstract.txt: $$($(call uppercase,$(1))_VIEW_LEF) $$($(call uppercase,$(1))_VIEW_LIBS) \
    $(call level_dir,$(1))/final/$(1).def scripts/check_views.tcl flow/pusch/arrivals.tcl
	$$(call view_check,$(VIEW_CHECKS_DIR)/$(1)_abstract.log,DESIGN_NAME=$(1) LEF_FILE=$$($(call uppercase,$(1))_VIEW_LEF) \
	  LIB_FILES="$$($(call uppercase,$(1))_VIEW_LIBS)" DEF_FILE=$(call level_dir,$(1))/final/$(1).def REPORT=$$@.new \
	  $$(call pnr,scripts/check_views.tcl))

$(VIEW_CHECKS_DIR)/$(1)_gds.txt: $(call level_dir,$(1))/final/$(1).gds $(call level_dir,$(1))/final/$(1).def scripts/check_gds.py
	$$(call view_check,$(VIEW_CHECKS_DIR)/$(1)_gds.log,$$(KLAYOUT) -zz -r scripts/check_gds.py \
	  -rd gds_file=$(call level_dir,$(1))/final/$(1).gds -rd def_file=$(call level_dir,$(1))/final/$(1).def -rd design=$(1) -rd report=$$@.new)
endef
$(foreach level,detector pusch,$(eval $(call view_abstract_check,$(level))))

# Time one SDC in one timer: $(call view_timer,TIMER,SCRIPT)
view_timer = $(if $(filter openroad,$(1)),$(OPENROAD) -no_init -exit -threads $(LAYOUT_THREADS) $(2),\
  TIMER_SETUP=$(LAYOUT_TIMING_SETUP) $(call pnr,$(2)))
# Time one SDC in a session of its own and write its slacks:
# $(call view_sdc_slacks,LEVEL,MODE,CORNER,TIMER,SDC,SLACKS)
view_sdc_slacks = DESIGN_NAME=$(1) SDC_MODE=$(2) CORNER=$(call uppercase,$(3)) NETLIST=$(call level_dir,$(1))/final/$(1).v \
  SPEF_FILE=$($(call uppercase,$(1))_SPEF_$(3)) \
  $(if $(filter pusch,$(1)),ADDITIONAL_LEFS=$(DETECTOR_DIR)/detector.lef ADDITIONAL_LIBS=$(DETECTOR_DIR)/detector_$(3).lib) \
  SDC_FILE=$(strip $(5)) FIGURES=$(strip $(6)) $(call view_timer,$(4),scripts/sdc_slacks.tcl)
# Compare two runs' slacks: $(call view_sdc_judge,FIRST_NAME,FIRST,SECOND_NAME,SECOND,JUDGED,REPORT)
view_sdc_judge = FIRST_NAME=$(1) FIRST_FIGURES=$(strip $(2)) SECOND_NAME=$(3) SECOND_FIGURES=$(strip $(4)) JUDGED=$(strip $(5)) \
  TOLERANCE_PS=$(VIEW_SDC_TOLERANCE_PS) REPORT=$(strip $(6)) $(TCLSH) scripts/check_view_sdc.tcl

# Each view against the project's SDC in the layout tool's timer, where
# both must agree
# $(call view_sdc_check,LEVEL,MODE,CORNER)
define view_sdc_check
$(VIEW_CHECKS_DIR)/sdc_$(1)_$(2)_$(3).txt: $(call level_dir,$(1))/views/$(1)_$(2)_$(3).sdc $(call level_dir,$(1))/final/$(1).v \
    $$($(call uppercase,$(1))_SPEF_$(3)) $$($(call uppercase,$(1))_SDC_DEPS) constraints/margins.sdc scripts/sdc_slacks.tcl \
    scripts/check_view_sdc.tcl $(if $(filter pusch,$(1)),$(DETECTOR_DIR)/detector.lef $(DETECTOR_DIR)/detector_$(3).lib)
	$$(call view_check,$$(basename $$@).log,{ \
	  $$(call view_sdc_slacks,$(1),$(2),$(3),layout,$$($(call uppercase,$(1))_SDC),$$(basename $$@).project) && \
	  $$(call view_sdc_slacks,$(1),$(2),$(3),layout,$$<,$$(basename $$@).view) && \
	  $$(call view_sdc_judge,project,$$(basename $$@).project,view,$$(basename $$@).view,yes,$$@.new); })
endef
$(foreach level,detector pusch,$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
  $(eval $(call view_sdc_check,$(level),$(mode),$(corner))))))

# Each view in OpenROAD's timer against the same view in the layout tool's,
# which must agree in the modes of VIEW_SDC_ALIKE_MODES. The project's SDC
# is timed there too, and its difference to the view, which comes from the
# timers' reading of its reference pins, is kept as a figure. In shift,
# OpenROAD's timer passes no rising edge through a clock gate whose test
# enable is held at 1, so it times none of the registers behind the gates
# with either file, and the comparison is not judged there.
VIEW_SDC_ALIKE_MODES ?= func

# $(call view_sdc_timers_check,LEVEL,MODE,CORNER)
define view_sdc_timers_check
$(VIEW_CHECKS_DIR)/sdc_openroad_$(1)_$(2)_$(3).txt: $(call level_dir,$(1))/views/$(1)_$(2)_$(3).sdc $(call level_dir,$(1))/final/$(1).v \
    $$($(call uppercase,$(1))_SPEF_$(3)) $$($(call uppercase,$(1))_SDC_DEPS) constraints/margins.sdc scripts/sdc_slacks.tcl \
    scripts/check_view_sdc.tcl $(if $(filter pusch,$(1)),$(DETECTOR_DIR)/detector.lef $(DETECTOR_DIR)/detector_$(3).lib)
	$$(call view_check,$$(basename $$@).log,{ \
	  $$(call view_sdc_slacks,$(1),$(2),$(3),openroad,$$($(call uppercase,$(1))_SDC),$$(basename $$@).project) && \
	  $$(call view_sdc_slacks,$(1),$(2),$(3),openroad,$$<,$$(basename $$@).view) && \
	  $$(call view_sdc_slacks,$(1),$(2),$(3),layout,$$<,$$(basename $$@).layout) && \
	  $$(call view_sdc_judge,project,$$(basename $$@).project,view,$$(basename $$@).view,no,$$(basename $$@).reading) && \
	  $$(call view_sdc_judge,layout,$$(basename $$@).layout,openroad,$$(basename $$@).view, \
	    $(if $(filter $(2),$(VIEW_SDC_ALIKE_MODES)),yes,no),$$@.new); })
endef
$(foreach level,detector pusch,$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
  $(eval $(call view_sdc_timers_check,$(level),$(mode),$(corner))))))

check-views: $(VIEW_CHECK_REPORTS)
	@failed=0; for report in $^; do \
	  name=$$(basename $$report .txt); \
	  case $$name in \
	    sdc_*) echo "$$name: $$(awk '$$1 == "compared" {first = $$2; second = $$3} $$1 == "judged" {judged = $$2} \
	      $$1 == "setup" || $$1 == "hold" {printf "%s %s %s %s %s, ", $$1, first, $$2, second, $$3} \
	      $$1 == "ports" {printf "%s port paths within %s ps, %s timed in one run only", $$2, $$4, $$8} \
	      END {if (judged != "yes") printf " (not judged)"}' $$report)";; \
	    *) echo "$$name: $$(grep -v '^status' $$report | tr '\n' ';' | cut -c1-160)";; \
	  esac; \
	  grep -qx 'status 0' $$report || { echo "$$name: FAIL, see $(VIEW_CHECKS_DIR)/$$name.log"; failed=1; }; \
	done; \
	for run in $(VIEW_SDC_RUNS); do \
	  case " $^ " in *" $(VIEW_CHECKS_DIR)/sdc_openroad_$$run.txt "*) ;; *) continue;; esac; \
	  reading=$(VIEW_CHECKS_DIR)/sdc_openroad_$$run.reading; \
	  test -s $$reading || { echo "$$run: FAIL, no reading of the project's SDC in $$reading"; failed=1; continue; }; \
	  echo "$$run in OpenROAD's timer, project / view: $$(awk '$$1 ~ /^(input|output)_(setup|hold)$$/ \
	    {printf "%s %s / %s ps, ", $$1, $$2, $$3} $$1 == "ports" {sub(/,$$/, "", $$7); printf "largest %s ps at %s %s", $$4, $$6, $$7}' \
	    $$reading)"; \
	done; \
	test $$failed -eq 0 || { echo "check-views: a view failed its read-back"; exit 1; }; \
	echo "check-views: every view read back, every flat SDC timed as the project's within $(VIEW_SDC_TOLERANCE_PS) ps," \
	  "and alike in both timers in $(VIEW_SDC_ALIKE_MODES)"

# Two broken flat SDC files. In one, an output budget is moved by 5 ps, and
# the comparison with the project's SDC must end with a failure (not a
# crash) and name the moved ports. In the other, every output budget counts
# from the reference register's pin again, as in the project's SDC, which
# the two timers read apart, and the comparison of the timers must fail and
# name those ports. The first reuses the project's slacks of the runs above.
VIEW_BAD_RUN := detector_func_ss
VIEW_BAD_DIR := $(VIEW_CHECKS_DIR)/bad
VIEW_BAD_REPORT := $(VIEW_CHECKS_DIR)/sdc_$(VIEW_BAD_RUN)
VIEW_BAD_TIMERS_REPORT := $(VIEW_CHECKS_DIR)/sdc_openroad_$(VIEW_BAD_RUN)

# Time a broken file and check the failure: $(call view_bad_run,NAME,TIMER,FIRST_NAME,FIRST_SLACKS,SECOND_NAME)
define view_bad_run
	@log=$(VIEW_BAD_DIR)/$(1).log; status=0; \
	{ $(call view_sdc_slacks,detector,func,ss,$(2),$(VIEW_BAD_DIR)/$(1).sdc,$(VIEW_BAD_DIR)/$(1).slacks) && \
	  $(call view_sdc_judge,$(3),$(4),$(5),$(VIEW_BAD_DIR)/$(1).slacks,yes,$(VIEW_BAD_DIR)/$(1).txt); } \
	  > $$log 2>&1 || status=$$?; grep '^view sdc:' $$log; \
	test $$status -eq 1 || { echo "check-views-bad: the $(1) comparison ended with $$status, not 1"; exit 1; }; \
	port=$$(sed -E 's/.*get_ports \{([^ }]+).*/\1/' $(VIEW_BAD_DIR)/$(1).changed); \
	grep -qxF "differs port $$port max" $(VIEW_BAD_DIR)/$(1).txt \
	  || { echo "check-views-bad: the $(1) comparison did not name $$port"; exit 1; }
endef

check-views-bad: $(VIEW_BAD_REPORT).txt $(VIEW_BAD_TIMERS_REPORT).txt
	@mkdir -p $(VIEW_BAD_DIR)
	@view=$(DETECTOR_DIR)/views/$(VIEW_BAD_RUN).sdc; \
	awk '!moved && $$1 == "set_output_delay" && $$5 == "-max" {$$6 = sprintf("%.4f", $$6 + 5); moved = 1; \
	  print > "/dev/stderr"} {print}' $$view > $(VIEW_BAD_DIR)/moved.sdc 2> $(VIEW_BAD_DIR)/moved.changed; \
	reference=$$(awk '$$1 == "#" && $$2 == "clk:" {sub(/,$$/, "", $$3); print $$3; exit}' $$view); \
	early=$$(awk '$$1 == "#" && $$2 == "clk:" {print $$5; exit}' $$view); \
	late=$$(awk '$$1 == "#" && $$2 == "clk:" {sub(/,$$/, "", $$7); print $$7; exit}' $$view); \
	awk -v reference="$$reference" -v early="$$early" -v late="$$late" \
	  '$$1 == "set_output_delay" && ($$5 == "-max" || $$5 == "-min") { \
	  $$6 = sprintf("%.4f -add_delay -reference_pin [get_pins {%s}]", $$6 + ($$5 == "-max" ? early : late), reference); \
	  $$7 = ""; if (!shown++) print > "/dev/stderr"} {print}' $$view > $(VIEW_BAD_DIR)/referenced.sdc 2> $(VIEW_BAD_DIR)/referenced.changed; \
	test -s $(VIEW_BAD_DIR)/moved.changed -a -s $(VIEW_BAD_DIR)/referenced.changed -a -n "$$reference" \
	  || { echo "check-views-bad: no output delay to change"; exit 1; }; \
	echo "check-views-bad: moved $$(cut -c1-100 $(VIEW_BAD_DIR)/moved.changed) ..."; \
	echo "check-views-bad: referenced $$(cut -c1-160 $(VIEW_BAD_DIR)/referenced.changed) ..."
	$(call view_bad_run,moved,layout,project,$(VIEW_BAD_REPORT).project,view)
	@$(call view_sdc_slacks,detector,func,ss,layout,$(VIEW_BAD_DIR)/referenced.sdc,$(VIEW_BAD_DIR)/referenced.layout) \
	  > $(VIEW_BAD_DIR)/referenced_layout.log 2>&1 || { tail -20 $(VIEW_BAD_DIR)/referenced_layout.log; exit 1; }
	$(call view_bad_run,referenced,openroad,layout,$(VIEW_BAD_DIR)/referenced.layout,openroad)
	@echo "check-views-bad: the comparisons rejected the moved budget and the kept reference pin, as they must"

# Each bit of the revision field from the tie cell of its level to the read
# data register, on the routed top. The bad case ties the loads of one bit's
# net to a constant, as folding in synthesis would: the trace must fail.
REVISION ?= 0x02
REVISION_BAD_DIR := $(CHECKS_DIR)/revision_bad

check-revision: check-revision-bad $(PUSCH_FINAL_DIR)/pusch.v scripts/trace_revision.py
	$(PYTHON) scripts/trace_revision.py $(PUSCH_FINAL_DIR)/pusch.v --revision $(REVISION)

check-revision-bad: $(PUSCH_FINAL_DIR)/pusch.v scripts/trace_revision.py tests/faults/plant.py
	@mkdir -p $(REVISION_BAD_DIR)
	@cp $(PUSCH_FINAL_DIR)/pusch.v $(REVISION_BAD_DIR)/pusch.v
	@$(PYTHON) tests/faults/plant.py fold-tie $(REVISION_BAD_DIR)/pusch.v 'u_regs.u_revision.tie_low[3]'
	@status=0; $(PYTHON) scripts/trace_revision.py $(REVISION_BAD_DIR)/pusch.v --revision $(REVISION) \
	  > $(REVISION_BAD_DIR)/trace.log || status=$$?; tail -2 $(REVISION_BAD_DIR)/trace.log; \
	test $$status -eq 1 || { echo "check-revision-bad: the trace ended with $$status, not 1"; exit 1; }; \
	grep -q '^revision bit 3: FAIL' $(REVISION_BAD_DIR)/trace.log || \
	  { echo "check-revision-bad: the trace missed the folded bit 3"; exit 1; }; \
	echo "check-revision-bad: the trace rejected the folded bit, as it must"

# Each FIFO and credit assertion of the RTL, broken once after a reset by a
# fault of the unit test fifo_assertions_tb: the run must stop on that
# assertion and name its instance. Its run without a fault, in make unit,
# breaks every rule before the first reset, where no assertion may fire.
ASSERTIONS_BAD_DIR := build/unit_bad
ASSERTION_FAULTS := prefetch_pop_empty prefetch_push_full port_pop_empty xbar_request_full

check-assertions-bad:
	@mkdir -p $(ASSERTIONS_BAD_DIR)
	@for fault in $(ASSERTION_FAULTS); do \
	  case $$fault in \
	    prefetch_pop_empty) expected='u_prefetch: est_prefetch: pop from an empty FIFO';; \
	    prefetch_push_full) expected='u_prefetch: est_prefetch: push into a full FIFO';; \
	    port_pop_empty) expected='u_port: xbar_port: pop from an empty FIFO';; \
	    xbar_request_full) expected='u_xbar[.a-z0-9_]*: xbar: partition 2 request into a full port FIFO';; \
	  esac; \
	  echo "check-assertions-bad: fault $$fault"; \
	  log=$(ASSERTIONS_BAD_DIR)/$$fault.log; status=0; \
	  RUN_ARGS=+fault=$$fault BUILD_DIR=$(ASSERTIONS_BAD_DIR)/$$fault scripts/run_unit.sh fifo_assertions_tb \
	    > $$log 2>&1 || status=$$?; \
	  grep -E 'Assertion|^(PASS|FAIL) fifo_assertions_tb' $$log || true; \
	  test $$status -eq 1 || { echo "check-assertions-bad: the $$fault run ended with $$status, not 1"; exit 1; }; \
	  grep -qE "$$expected" $$log || { echo "check-assertions-bad: the $$fault run did not stop on its assertion"; exit 1; }; \
	  test "$$(grep -c 'Assertion' $$log)" -eq 1 || { echo "check-assertions-bad: the $$fault run fired other assertions"; exit 1; }; \
	done; \
	echo "check-assertions-bad: every fault stopped the run on its own assertion, as it must"
