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
VARIANT :=
LANE_DEFINES :=
else ifeq ($(LANES),2)
VARIANT := _l2
LANE_DEFINES := PUSCH_LANES=2
else
$(error LANES must be 1 or 2)
endif
DETECTOR_NAME := detector$(VARIANT)
PUSCH_NAME := pusch$(VARIANT)
DETECTOR_DIR := build/detector$(VARIANT)
PUSCH_DIR := build/pusch$(VARIANT)
CHECKS_DIR := build/checks$(VARIANT)
PINS_DIR := build/pins$(VARIANT)
PIN_TABLE := flow/pins$(VARIANT).tsv
IMAGES := doc/images
export LANES VARIANT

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

.PHONY: all release derivative build cases synth-detector synth-pusch unit equiv-detector equiv-pusch \
  signoff signoff-levels signoff-detector signoff-pusch ci ci-derivative ci-function ci-early ci-floorplan FORCE

# Both builds, each from synthesis to GDS with its views, checks and pictures
all: release derivative

release:
	$(MAKE) LANES=1 build

derivative:
	$(MAKE) LANES=2 build

build: synth-detector synth-pusch detector-abstract detector-gds pusch-gds views checks layout-images check-images
ifeq ($(LANES),1)
build: check-release check-release-bad
endif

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
	$$(call stamp,$$(RTL) constraints/$(1).sdc constraints/margins.sdc tools/synth.tcl,$$(synth_version) $(3))

$(2)/$(1).v: $(2)/inputs.sha256
	$$(call synthesize,$(1),$$(@D),$(3))
endef

$(eval $(call synthesis,detector,$(DETECTOR_DIR)/synth,$(LANE_DEFINES)))
$(eval $(call synthesis,pusch,$(PUSCH_DIR)/synth,$(LANE_DEFINES)))
synth-detector: $(DETECTOR_DIR)/synth/detector.v
synth-pusch: $(PUSCH_DIR)/synth/pusch.v

# Hand the netlists to the layout flow.
$(DETECTOR_DIR)/synth.v: $(DETECTOR_DIR)/synth/detector.v
	cp $< $@

$(PUSCH_DIR)/synth.v: $(PUSCH_DIR)/synth/pusch.v
	cp $< $@

# The one-lane build equals release 1.0: its netlists, routed layouts and
# partition views by their sums, its GDS files by their sums without dates
.PHONY: check-release check-release-bad
RELEASE_FILES := tests/release/files_1.0.sha256
RELEASE_GDS := tests/release/gds_1.0.sha256

check-release: $(shell cut -d' ' -f3 $(RELEASE_FILES) $(RELEASE_GDS)) scripts/gds_digest.py
	sha256sum --check --strict $(RELEASE_FILES)
	$(PYTHON) scripts/gds_digest.py $$(cut -d' ' -f3 $(RELEASE_GDS)) > build/release_gds.sha256
	diff $(RELEASE_GDS) build/release_gds.sha256
	@echo "check-release: the one-lane build equals release 1.0"

# Change one character of a copy of the top's netlist and one byte of a copy
# of the partition's GDS: both comparisons must fail
check-release-bad: build/pusch/synth/pusch.v build/detector/final/detector.gds scripts/gds_digest.py
	@rm -rf build/release_bad && mkdir -p build/release_bad/pusch/synth build/release_bad/detector/final
	@sed '2s/./#/' build/pusch/synth/pusch.v > build/release_bad/pusch/synth/pusch.v
	@$(PYTHON) -c 'import sys; d = bytearray(open(sys.argv[1], "rb").read()); d[len(d) // 2] ^= 1; \
	  open(sys.argv[2], "wb").write(d)' build/detector/final/detector.gds build/release_bad/detector/final/detector.gds
	@grep ' build/pusch/synth/pusch.v$$' $(RELEASE_FILES) | sed 's# build/# build/release_bad/#' > build/release_bad/files.sha256
	@status=0; sha256sum --check --strict build/release_bad/files.sha256 > build/release_bad/files.log 2>&1 || status=$$?; \
	cat build/release_bad/files.log; test $$status -eq 1 || \
	  { echo "check-release-bad: the changed netlist passed the comparison"; exit 1; }
	@$(PYTHON) scripts/gds_digest.py build/release_bad/detector/final/detector.gds | sed 's# build/release_bad/# build/#' \
	  > build/release_bad/gds.sha256
	@if grep -qF -f build/release_bad/gds.sha256 $(RELEASE_GDS); then \
	  echo "check-release-bad: the changed GDS gave release 1.0's sum"; exit 1; fi
	@echo "check-release-bad: the comparison rejected the changed netlist and GDS, as it must"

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

# sign-off, partition first since the top's run reads its report; a
# recorded release run is make signoff SIGNOFF_FLAGS="--release --record"
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) LANES=1 signoff-levels
	$(MAKE) LANES=2 signoff-levels

signoff-levels: signoff-detector signoff-pusch

signoff-detector: cases synth-detector $(DETECTOR_FINAL)
	signoff run signoff/$(DETECTOR_NAME).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(DETECTOR_NAME)

signoff-pusch: cases synth-pusch $(PUSCH_FINAL) signoff-detector
	signoff run signoff/$(PUSCH_NAME).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(PUSCH_NAME)

# continuous integration: the release's checks, then the derivative's
# sources, bench and frozen floorplan
ci: ci-function ci-early equiv-detector equiv-pusch ci-floorplan
	$(MAKE) LANES=2 ci-derivative

ci-derivative: cases ci-floorplan equiv-detector equiv-pusch
	signoff run signoff/pusch_l2.toml --only lock,design,bench -j $(THREADS) --out build/signoff/ci/pusch_l2

# Mutants run at the top alone, where they are drawn over the partition's RTL too, to keep CI near 20 minutes.
ci-function: cases
	signoff run signoff/detector.toml --only lock,design,bench -j $(THREADS) --out build/signoff/ci/detector
	signoff run signoff/pusch.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci/pusch

ci-early: $(DETECTOR_PLACED) synth-pusch
	signoff run signoff/detector.toml --early $(DETECTOR_PLACED) -j $(THREADS) --out build/signoff/early/detector
	signoff run signoff/pusch.toml --early $(PUSCH_DIR)/synth/pusch.v -j $(THREADS) --out build/signoff/early/pusch

ci-floorplan: check-floorplan check-floorplan-pins

FORCE:
