# Semporna-PUSCH build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
# Threads of synthesis, proofs and sign-off, and of the layout steps; pinned
# so that every run repeats exactly
THREADS := 4
LAYOUT_THREADS := 8
export THREADS LAYOUT_THREADS

# The build: LANES=1 is the release (pusch, detector), LANES=2 the two-lane
# derivative (pusch_l2, detector_l2). The lane count reaches the RTL as the
# define PUSCH_LANES, as each build's design description names it, and each
# build has folders, frozen table, settings and pictures of its own.
LANES ?= 1
ifeq ($(LANES),1)
LANE_VARIANT :=
LANE_DEFINES :=
else ifeq ($(LANES),2)
LANE_VARIANT := _l2
LANE_DEFINES := PUSCH_LANES=2
else
$(error LANES must be 1 or 2)
endif
# The speed grade: GRADE=fast is the one-lane release timed at 0.888 ns
# (pusch_fast, detector_fast), with the release's outline and pins. Its
# constraints set the period and the partition's port budgets and read the
# release's; its layout settings come over the release's.
GRADE ?= base
ifeq ($(GRADE),fast)
ifneq ($(LANES),1)
$(error the speed grade has one lane: GRADE=fast takes LANES=1)
endif
VARIANT := _fast
GRADE_VARIANT := _fast
else ifeq ($(GRADE),base)
VARIANT := $(LANE_VARIANT)
GRADE_VARIANT :=
else
$(error GRADE must be base or fast)
endif
DETECTOR_NAME := detector$(VARIANT)
PUSCH_NAME := pusch$(VARIANT)
DETECTOR_DIR := build/detector$(VARIANT)
PUSCH_DIR := build/pusch$(VARIANT)
CHECKS_DIR := build/checks$(VARIANT)
PINS_DIR := build/pins$(VARIANT)
PIN_TABLE := flow/pins$(LANE_VARIANT).tsv
DETECTOR_SDC := constraints/detector$(GRADE_VARIANT).sdc
PUSCH_SDC := constraints/pusch$(GRADE_VARIANT).sdc
IMAGES := doc/images
export LANES GRADE VARIANT

PACKAGES := rtl/pusch_pkg.sv rtl/pusch_tables_pkg.sv
RTL := $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*.sv)))
MODEL := $(sort $(wildcard model/*.py))

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk

# Results of the layout flow that CI and sign-off read
DETECTOR_PLACED ?= $(DETECTOR_DIR)/2_place.def
DETECTOR_PLACED_NETLIST ?= $(DETECTOR_DIR)/2_place.v
DETECTOR_FINAL ?= $(DETECTOR_DIR)/final/detector.def $(DETECTOR_DIR)/final/detector.gds
PUSCH_FINAL ?= $(PUSCH_DIR)/final/pusch.def $(PUSCH_DIR)/final/pusch.gds

.PHONY: all release derivative grade build cases synth-detector synth-pusch unit equiv-detector equiv-pusch \
  signoff signoff-levels signoff-detector signoff-pusch ci ci-build ci-function ci-early ci-floorplan FORCE

# The three builds, each from synthesis to GDS with its views, checks and pictures
all: release derivative grade

release:
	$(MAKE) LANES=1 build

derivative:
	$(MAKE) LANES=2 build

grade:
	$(MAKE) GRADE=fast build

build: synth-detector synth-pusch detector-abstract detector-gds pusch-gds views checks layout-images check-images \
  check-release check-release-bad

# Rewrite a stage's stamp only when the sums of its inputs change, so that make goes by content.
# $(call stamp,FILES,SETTINGS)
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# testbench cases
cases: build/cases/generated

build/cases/inputs.sha256: FORCE
	$(call stamp,$(MODEL),)

build/cases/generated: build/cases/inputs.sha256
	python3 model/gen_cases.py
	touch $@

# synthesis: $(call synthesis,TOP,FOLDER,DEFINES)
define synthesis
$(2)/inputs.sha256: FORCE
	$$(call stamp,$$(RTL) $$(sort constraints/$(1).sdc $$($(call uppercase,$(1))_SDC)) constraints/margins.sdc \
	  tools/synth.tcl,$$(synth_version) $(3))

$(2)/$(1).v: $(2)/inputs.sha256
	$$(call synthesize,$(1),$$(@D),$(3),$$($(call uppercase,$(1))_SDC))
endef

$(eval $(call synthesis,detector,$(DETECTOR_DIR)/synth,$(LANE_DEFINES)))
$(eval $(call synthesis,pusch,$(PUSCH_DIR)/synth,$(LANE_DEFINES)))
synth-detector: $(DETECTOR_DIR)/synth/detector.v
synth-pusch: $(PUSCH_DIR)/synth/pusch.v

# Hand the netlists to the layout flow.
# A netlist that synthesis wrote again unchanged keeps its date, so that the
# layout stages after it stand.
$(DETECTOR_DIR)/synth.v: $(DETECTOR_DIR)/synth/detector.v
	cmp -s $< $@ || cp $< $@

$(PUSCH_DIR)/synth.v: $(PUSCH_DIR)/synth/pusch.v
	cmp -s $< $@ || cp $< $@

# Each build equals release 1.4: netlists, routed layouts and partition
# views by their sums, GDS files by their sums without dates
.PHONY: check-release check-release-bad release-sums
RELEASE_FILES := tests/release/files_1.4$(VARIANT).sha256
RELEASE_GDS := tests/release/gds_1.4$(VARIANT).sha256
RELEASE_BAD := build/release_bad$(VARIANT)
RELEASE_CHECK := build/release_check$(VARIANT)
RELEASE_SUMMED := $(DETECTOR_DIR)/synth/detector.v $(PUSCH_DIR)/synth/pusch.v $(DETECTOR_DIR)/final/detector.def \
  $(DETECTOR_DIR)/final/detector.v $(PUSCH_DIR)/final/pusch.def $(PUSCH_DIR)/final/pusch.v $(DETECTOR_DIR)/detector.lef \
  $(DETECTOR_DIR)/detector_ss.lib $(DETECTOR_DIR)/detector_tt.lib $(DETECTOR_DIR)/detector_ff.lib
RELEASE_GDS_SUMMED := $(DETECTOR_DIR)/final/detector.gds $(PUSCH_DIR)/final/pusch.gds

check-release: $(RELEASE_SUMMED) $(RELEASE_GDS_SUMMED) scripts/gds_digest.py
	@mkdir -p $(RELEASE_CHECK)
	sha256sum --check --strict $(RELEASE_FILES)
	$(PYTHON) scripts/gds_digest.py $(RELEASE_GDS_SUMMED) > $(RELEASE_CHECK)/gds_built.sha256
	diff $(RELEASE_GDS) $(RELEASE_CHECK)/gds_built.sha256
	@echo "check-release: $(DETECTOR_NAME) and $(PUSCH_NAME) equal release 1.4"

# Change one character of a copy of the top's netlist and one byte of a copy
# of the partition's GDS: both comparisons must fail
check-release-bad: $(PUSCH_DIR)/synth/pusch.v $(DETECTOR_DIR)/final/detector.gds scripts/gds_digest.py
	@rm -rf $(RELEASE_BAD) && mkdir -p $(RELEASE_BAD)/$(PUSCH_DIR)/synth $(RELEASE_BAD)/$(DETECTOR_DIR)/final
	@sed '2s/./#/' $(PUSCH_DIR)/synth/pusch.v > $(RELEASE_BAD)/$(PUSCH_DIR)/synth/pusch.v
	@$(PYTHON) -c 'import sys; d = bytearray(open(sys.argv[1], "rb").read()); d[len(d) // 2] ^= 1; \
	  open(sys.argv[2], "wb").write(d)' $(DETECTOR_DIR)/final/detector.gds $(RELEASE_BAD)/$(DETECTOR_DIR)/final/detector.gds
	@grep ' $(PUSCH_DIR)/synth/pusch.v$$' $(RELEASE_FILES) | sed 's# build/# $(RELEASE_BAD)/build/#' > $(RELEASE_BAD)/files.sha256
	@test -s $(RELEASE_BAD)/files.sha256 || { echo "check-release-bad: $(RELEASE_FILES) has no sum of the top's netlist"; exit 1; }
	@status=0; sha256sum --check --strict $(RELEASE_BAD)/files.sha256 > $(RELEASE_BAD)/files.log 2>&1 || status=$$?; \
	cat $(RELEASE_BAD)/files.log; test $$status -eq 1 || \
	  { echo "check-release-bad: the changed netlist passed the comparison"; exit 1; }
	@$(PYTHON) scripts/gds_digest.py $(RELEASE_BAD)/$(DETECTOR_DIR)/final/detector.gds | sed 's# $(RELEASE_BAD)/build/# build/#' \
	  > $(RELEASE_BAD)/gds.sha256
	@if grep -qF -f $(RELEASE_BAD)/gds.sha256 $(RELEASE_GDS); then \
	  echo "check-release-bad: the changed GDS gave release 1.4's sum"; exit 1; fi
	@echo "check-release-bad: the comparison rejected the changed netlist and GDS, as it must"

# Sums of the build as released, written once from the build that is signed
# off (tests/release/README.rst says from which)
release-sums: $(RELEASE_SUMMED) $(RELEASE_GDS_SUMMED) scripts/gds_digest.py
	sha256sum $(RELEASE_SUMMED) > $(RELEASE_FILES)
	$(PYTHON) scripts/gds_digest.py $(RELEASE_GDS_SUMMED) > $(RELEASE_GDS)

# unit tests
unit: cases
	scripts/run_unit.sh

# equivalence of the placed partition with the RTL
equiv-detector: $(DETECTOR_DIR)/equiv/passed

$(DETECTOR_DIR)/equiv/inputs.sha256: FORCE
	$(call stamp,$(RTL) $(DETECTOR_PLACED_NETLIST) tools/equiv.sh,$(equiv_version) $(LANE_DEFINES))

$(DETECTOR_DIR)/equiv/passed: $(DETECTOR_DIR)/equiv/inputs.sha256 $(DETECTOR_DIR)/synth/detector.v $(DETECTOR_PLACED_NETLIST)
	rm -f $@
	$(call equivalence,detector,clk,rst_n,$(DETECTOR_PLACED_NETLIST),$(DETECTOR_DIR)/synth,$(@D),$(LANE_DEFINES))
	touch $@

# equivalence of the synthesized top with the RTL, the partitions compared at their pins
comma := ,
equiv-pusch: $(PUSCH_DIR)/equiv/passed

$(PUSCH_DIR)/equiv/inputs.sha256: FORCE
	$(call stamp,$(RTL) $(PUSCH_DIR)/synth/pusch.v tools/equiv.sh,$(equiv_version) $(LANE_DEFINES))

$(PUSCH_DIR)/equiv/passed: $(PUSCH_DIR)/equiv/inputs.sha256 $(PUSCH_DIR)/synth/pusch.v
	rm -f $@
	$(call equivalence,pusch,clk$(comma)axil_clk,rst_n$(comma)axil_rst_n,$(PUSCH_DIR)/synth/pusch.v,$(PUSCH_DIR)/synth,$(@D),$(LANE_DEFINES),--blackbox detector)
	touch $@

# sign-off, partition first since the top's run reads its report; each
# level's run reads its layout and hand-off views, which are made first; a
# recorded run is make signoff SIGNOFF_FLAGS=--record, and a release run
# SIGNOFF_FLAGS=--release at a commit that holds that record (sign-off
# takes the two flags only in separate runs)
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) LANES=1 signoff-levels
	$(MAKE) LANES=2 signoff-levels
	$(MAKE) GRADE=fast signoff-levels

signoff-levels: signoff-detector signoff-pusch

signoff-detector: cases synth-detector $(DETECTOR_FINAL) $(DETECTOR_HANDOFF)
	signoff run signoff/$(DETECTOR_NAME).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(DETECTOR_NAME)

signoff-pusch: cases synth-pusch $(PUSCH_FINAL) $(PUSCH_HANDOFF) signoff-detector
	signoff run signoff/$(PUSCH_NAME).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(PUSCH_NAME)

# continuous integration: the unit tests and the assertions' bad case,
# then the same checks of each build in turn (release, derivative, speed
# grade)
ci: unit check-assertions-bad ci-build
	$(MAKE) LANES=2 ci-build
	$(MAKE) GRADE=fast ci-build

ci-build: ci-function ci-early equiv-detector equiv-pusch ci-floorplan

# Coverage and mutants run at the release's top alone, where mutants are
# drawn over the partition's RTL too, to keep CI short.
CI_PUSCH_CHECKS := lock,design,bench$(if $(VARIANT),,$(comma)coverage$(comma)mutants)

ci-function: cases
	signoff run signoff/$(DETECTOR_NAME).toml --only lock,design,bench -j $(THREADS) --out build/signoff/ci/$(DETECTOR_NAME)
	signoff run signoff/$(PUSCH_NAME).toml --only $(CI_PUSCH_CHECKS) -j $(THREADS) --out build/signoff/ci/$(PUSCH_NAME)

# The partition on its placed DEF, the top on its synthesized netlist
ci-early: $(DETECTOR_PLACED) synth-pusch
	signoff run signoff/$(DETECTOR_NAME).toml --early $(DETECTOR_PLACED) -j $(THREADS) \
	  --out build/signoff/early/$(DETECTOR_NAME)
	signoff run signoff/$(PUSCH_NAME).toml --early $(PUSCH_DIR)/synth/pusch.v -j $(THREADS) \
	  --out build/signoff/early/$(PUSCH_NAME)

ci-floorplan: check-floorplan check-floorplan-pins

FORCE:
