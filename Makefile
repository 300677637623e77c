# Semporna-PUSCH build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
# Threads of synthesis, proofs and sign-off, and of the layout steps; pinned
# so that every run repeats exactly
THREADS := 4
LAYOUT_THREADS := 8
export THREADS LAYOUT_THREADS

PACKAGES := rtl/pusch_pkg.sv rtl/pusch_tables_pkg.sv
RTL := $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*.sv)))
MODEL := $(sort $(wildcard model/*.py))

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk

# Results of the layout flow that CI and sign-off read
DETECTOR_PLACED ?= $(DETECTOR_DIR)/2_place.def
DETECTOR_PLACED_NETLIST ?= $(DETECTOR_DIR)/2_place.v
DETECTOR_FINAL ?= build/detector/final/detector.def build/detector/final/detector.gds
PUSCH_FINAL ?= build/pusch/final/pusch.def build/pusch/final/pusch.gds

.PHONY: all cases synth-detector synth-pusch count-lanes2 unit equiv-detector \
  signoff signoff-detector signoff-pusch ci ci-function ci-early ci-floorplan FORCE

all: synth-detector synth-pusch detector-abstract detector-gds pusch-gds views checks layout-images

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

# synthesis: $(call synthesis,TOP,FOLDER,PARAMETERS)
define synthesis
build/$(1)/$(2)/inputs.sha256: FORCE
	$$(call stamp,$$(RTL) constraints/$(1).sdc constraints/margins.sdc tools/synth.tcl,$$(synth_version) $(3))

build/$(1)/$(2)/$(1).v: build/$(1)/$(2)/inputs.sha256
	$$(call synthesize,$(1),$$(@D),$(3))
endef

$(eval $(call synthesis,detector,synth,))
$(eval $(call synthesis,pusch,synth,))
synth-detector: build/detector/synth/detector.v
synth-pusch: build/pusch/synth/pusch.v

# Hand the netlists to the layout flow.
build/detector/synth.v: build/detector/synth/detector.v
	cp $< $@

build/pusch/synth.v: build/pusch/synth/pusch.v
	cp $< $@

# Count the partition's cells at two lanes; this netlist goes no further.
$(eval $(call synthesis,detector,lanes2,LANES=2))
count-lanes2: build/detector/lanes2/detector.v
	cat build/detector/lanes2/summary.txt

# unit tests
unit: cases
	scripts/run_unit.sh

# equivalence of the placed partition with the RTL
equiv-detector: build/detector/equiv/passed

build/detector/equiv/inputs.sha256: FORCE
	$(call stamp,$(RTL) $(DETECTOR_PLACED_NETLIST) tools/equiv.sh,$(equiv_version))

build/detector/equiv/passed: build/detector/equiv/inputs.sha256 build/detector/synth/detector.v $(DETECTOR_PLACED_NETLIST)
	rm -f $@
	$(call equivalence,detector,clk,rst_n,$(DETECTOR_PLACED_NETLIST),build/detector/synth,$(@D))
	touch $@

# sign-off, partition first since the top's run reads its report; a
# recorded release run is make signoff SIGNOFF_FLAGS="--release --record"
SIGNOFF_FLAGS ?=

signoff: signoff-detector signoff-pusch

signoff-detector: cases synth-detector $(DETECTOR_FINAL)
	signoff run signoff/detector.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/detector

signoff-pusch: cases synth-pusch $(PUSCH_FINAL) signoff-detector
	signoff run signoff/pusch.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/pusch

# continuous integration
ci: ci-function ci-early equiv-detector ci-floorplan

# Mutants run at the top alone, where they are drawn over the partition's RTL too, to keep CI near 20 minutes.
ci-function: cases
	signoff run signoff/detector.toml --only lock,design,bench -j $(THREADS) --out build/signoff/ci/detector
	signoff run signoff/pusch.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci/pusch

ci-early: $(DETECTOR_PLACED) synth-pusch
	signoff run signoff/detector.toml --early $(DETECTOR_PLACED) -j $(THREADS) --out build/signoff/early/detector
	signoff run signoff/pusch.toml --early build/pusch/synth/pusch.v -j $(THREADS) --out build/signoff/early/pusch

ci-floorplan: check-floorplan check-floorplan-pins

FORCE:
