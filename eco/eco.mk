# Metal-only ECO of the top

# The frozen base's sources stay as they are. The change is a patch, applied
# to a copy that is made again only when the patch or a source changes by
# content.
ECO_PATCH := eco/errors_stale.patch
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_BASE := $(sort $(shell find rtl tb model -type f -not -path '*/__pycache__/*' -not -name '*.pyc'))
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))
PUSCH_ECO_DIR := build/pusch$(VARIANT)_eco

.PHONY: eco-sources synth-eco eco-unit

eco-sources: $(ECO_SRC)/.applied

$(ECO_DIR)/inputs.sha256: FORCE
	$(call stamp,$(ECO_BASE) $(ECO_PATCH),)

# Patch a fresh copy and move it in place only when every hunk applies, so
# that a failed patch leaves no sources behind that look patched.
$(ECO_SRC)/.applied: $(ECO_DIR)/inputs.sha256
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp --parents $(ECO_BASE) $(ECO_SRC).new/
	@patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC).new -i $(CURDIR)/$(ECO_PATCH) \
	  || { echo "eco-sources: FAIL, $(ECO_PATCH) does not apply cleanly to rtl/, tb/ and model/"; exit 1; }
	rm -rf $(ECO_SRC)
	mv $(ECO_SRC).new $(ECO_SRC)
	touch $@

# Synthesize the patched top of this build (LANES, GRADE) as the base's is
# synthesized, into the build's own folder
$(eval $(call synthesis,pusch,$(PUSCH_ECO_DIR)/synth,$(LANE_DEFINES)))

$(PUSCH_ECO_DIR)/synth/inputs.sha256: $(ECO_SRC)/.applied
$(PUSCH_ECO_DIR)/synth/inputs.sha256 $(PUSCH_ECO_DIR)/synth/pusch.v: private RTL = $(ECO_RTL)

synth-eco: $(PUSCH_ECO_DIR)/synth/pusch.v

# Run the patch's unit test of the status flags on the patched sources, in a
# build folder of its own
ECO_UNIT_DIR := $(ECO_DIR)/unit

eco-unit: $(ECO_SRC)/.applied
	RTL_DIR=$(ECO_SRC)/rtl TB_DIR=$(ECO_SRC)/tb/unit BUILD_DIR=$(ECO_UNIT_DIR) scripts/run_unit.sh status_flags_tb
