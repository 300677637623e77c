# Floorplan, power grid, placement and routing of both levels

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NUM_CORES ?= $(or $(LAYOUT_THREADS),8)
OPENROAD ?= openroad
MAGICK ?= magick
PYTHON ?= python3
export PLATFORM_DIR NUM_CORES

DETECTOR_DIR ?= build/detector
PUSCH_DIR ?= build/pusch
DETECTOR_SDC ?= constraints/detector.sdc
# Layout settings of each level, with the derivative's over the release's
DETECTOR_SETTINGS := flow/detector/settings.tcl $(if $(VARIANT),flow/detector/settings$(VARIANT).tcl)
PUSCH_SETTINGS := flow/pusch/settings.tcl $(if $(VARIANT),flow/pusch/settings$(VARIANT).tcl)
PUSCH_SDC ?= constraints/pusch.sdc
# A grade's constraints read the release's: stages depend on both
DETECTOR_SDC_DEPS := $(sort constraints/detector.sdc $(DETECTOR_SDC))
PUSCH_SDC_DEPS := $(sort constraints/pusch.sdc $(PUSCH_SDC))

COMMON_TCL := flow/common/setup.tcl flow/common/platform.tcl flow/common/checks.tcl flow/common/scan.tcl \
  flow/common/report.tcl flow/common/clock.tcl flow/common/route.tcl flow/common/pins.tcl
DETECTOR_VIEWS := $(DETECTOR_DIR)/detector.lef $(DETECTOR_DIR)/detector_ss.lib $(DETECTOR_DIR)/detector_tt.lib \
  $(DETECTOR_DIR)/detector_ff.lib
DETECTOR_FINAL_DIR := $(DETECTOR_DIR)/final
DETECTOR_SPEF := $(DETECTOR_FINAL_DIR)/detector_ss.spef $(DETECTOR_FINAL_DIR)/detector_tt.spef \
  $(DETECTOR_FINAL_DIR)/detector_ff.spef
KLAYOUT ?= klayout

DETECTOR_ENV := DESIGN_NAME=detector RESULTS_DIR=$(DETECTOR_DIR) NETLIST=$(DETECTOR_DIR)/synth.v \
  SDC_FILE=$(DETECTOR_SDC) ABSTRACT_SDC_FILE=$(DETECTOR_DIR)/abstract.sdc
PUSCH_ENV := DESIGN_NAME=pusch RESULTS_DIR=$(PUSCH_DIR) NETLIST=$(PUSCH_DIR)/synth.v SDC_FILE=$(PUSCH_SDC) \
  ADDITIONAL_LEFS=$(DETECTOR_DIR)/detector.lef ADDITIONAL_LIBS=$(DETECTOR_DIR)/detector_ss.lib

uppercase = $(shell echo $(1) | tr a-z A-Z)
# The build folder of a level: $(call level_dir,LEVEL)
level_dir = $($(call uppercase,$(1))_DIR)

# Run a layout script with its log: $(call run_layout,SCRIPT,LOG[,VARIABLES])
define run_layout
	@test -n "$(pnr)" || { echo "pnr is not set: tools/tools.mk defines it"; exit 1; }
	@mkdir -p $(dir $(2))
	@echo "Running $(1), log in $(2)"
	@$(3) $(call pnr,$(1)) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
	@grep -E '^(Floorplan|Scan|Spares|Change|Area|Timing|Checks|Place|Clock|Route|Final):' $(2) || true
endef

.PHONY: layout-images check-images check-images-bad detector-floorplan detector-place detector-cts detector-groute detector-droute detector-eco detector-final \
  detector-gds detector-abstract pusch-floorplan pusch-place views pusch-abstract views-sdc \
  layout layout-images check-floorplan check-floorplan-pusch check-floorplan-bad check-floorplan-crowded \
  pin-table check-floorplan-pins check-floorplan-pins-bad check-floorplan-pins-routed floorplan-image
.DELETE_ON_ERROR:

layout: detector-place pusch-place
detector-floorplan: $(DETECTOR_DIR)/1_floorplan.odb
detector-place: $(DETECTOR_DIR)/2_place.odb
detector-cts: $(DETECTOR_DIR)/3_cts.odb
detector-groute: $(DETECTOR_DIR)/4_groute.odb
detector-droute: $(DETECTOR_DIR)/5_route.odb
detector-eco: $(DETECTOR_DIR)/5_eco.odb
detector-final: $(DETECTOR_FINAL_DIR)/detector.def
detector-gds: $(DETECTOR_FINAL_DIR)/detector.gds
detector-abstract: $(DETECTOR_VIEWS)
pusch-floorplan: $(PUSCH_DIR)/1_floorplan.odb
pusch-place: $(PUSCH_DIR)/2_place.odb

# Detector floorplan, power grid and placement
$(DETECTOR_DIR)/1_floorplan.odb $(DETECTOR_DIR)/1_floorplan.def &: $(DETECTOR_DIR)/synth.v $(DETECTOR_SDC_DEPS) \
    flow/detector/floorplan.tcl $(DETECTOR_SETTINGS) flow/common/grid.tcl $(COMMON_TCL)
	$(call run_layout,flow/detector/floorplan.tcl,$(DETECTOR_DIR)/logs/1_floorplan.log,$(DETECTOR_ENV))

$(DETECTOR_DIR)/2_place.odb $(DETECTOR_DIR)/2_place.def $(DETECTOR_DIR)/2_place.v &: $(DETECTOR_DIR)/1_floorplan.odb \
    $(DETECTOR_SDC_DEPS) flow/common/place.tcl $(DETECTOR_SETTINGS) $(COMMON_TCL)
	$(call run_layout,flow/common/place.tcl,$(DETECTOR_DIR)/logs/2_place.log,$(DETECTOR_ENV))

# Detector clock tree and repair at both corners, global and detailed routing
$(DETECTOR_DIR)/3_cts.odb $(DETECTOR_DIR)/3_cts.def &: $(DETECTOR_DIR)/2_place.odb $(DETECTOR_SDC_DEPS) \
    flow/common/cts.tcl $(DETECTOR_SETTINGS) $(COMMON_TCL)
	$(call run_layout,flow/common/cts.tcl,$(DETECTOR_DIR)/logs/3_cts.log,$(DETECTOR_ENV) CORNERS="SS FF")

$(DETECTOR_DIR)/4_groute.odb $(DETECTOR_DIR)/4_groute.def &: $(DETECTOR_DIR)/3_cts.odb \
    flow/common/groute.tcl $(DETECTOR_SETTINGS) $(COMMON_TCL)
	$(call run_layout,flow/common/groute.tcl,$(DETECTOR_DIR)/logs/4_groute.log,$(DETECTOR_ENV) CORNERS="SS FF")

$(DETECTOR_DIR)/5_route.odb $(DETECTOR_DIR)/5_route.def &: $(DETECTOR_DIR)/4_groute.odb \
    flow/common/droute.tcl $(DETECTOR_SETTINGS) $(COMMON_TCL)
	$(call run_layout,flow/common/droute.tcl,$(DETECTOR_DIR)/logs/5_route.log,$(DETECTOR_ENV) CORNERS="SS FF")

# Detector changes on the routed layout
$(DETECTOR_DIR)/5_eco.odb $(DETECTOR_DIR)/5_eco.def &: $(DETECTOR_DIR)/5_route.odb \
    flow/common/eco.tcl $(DETECTOR_SETTINGS) $(COMMON_TCL)
	$(call run_layout,flow/common/eco.tcl,$(DETECTOR_DIR)/logs/5_eco.log,$(DETECTOR_ENV) CORNERS="SS FF")

# Detector database, netlist and parasitics of each corner, then its GDS
$(DETECTOR_FINAL_DIR)/detector.odb $(DETECTOR_FINAL_DIR)/detector.def $(DETECTOR_FINAL_DIR)/detector.v $(DETECTOR_SPEF) &: \
    $(DETECTOR_DIR)/5_eco.odb flow/common/final.tcl $(DETECTOR_SETTINGS) $(COMMON_TCL)
	$(call run_layout,flow/common/final.tcl,$(DETECTOR_DIR)/logs/6_final.log,$(DETECTOR_ENV) CORNERS="SS FF")

$(DETECTOR_FINAL_DIR)/detector.gds: $(DETECTOR_FINAL_DIR)/detector.def flow/common/gds.py
	$(KLAYOUT) -zz -r flow/common/gds.py -rd def_file=$< -rd gds_file=$@ -rd platform_dir=$(PLATFORM_DIR) \
	  > $(DETECTOR_DIR)/logs/7_gds.log 2>&1 || { tail -20 $(DETECTOR_DIR)/logs/7_gds.log; exit 1; }
	@grep '^GDS:' $(DETECTOR_DIR)/logs/7_gds.log

# Detector views for the top, one session a corner, from constraints
# without the driving cells, which would count into every arc
# A grade's constraints read the release's, which are written in their place.
without_driving_cells = awk '/^[ \t]*source constraints\/(detector|pusch)\.sdc[ \t]*$$/ \
  {while ((getline line < $$2) > 0) print line; close($$2); next} {print}' $(1) | \
  awk '/^[ \t]*set_driving_cell/ {skip = 1} !skip {print} {if (skip && $$0 !~ /\\$$/) skip = 0}' > $(2)

$(DETECTOR_DIR)/abstract.sdc: $(DETECTOR_SDC_DEPS)
	$(call without_driving_cells,$(DETECTOR_SDC),$@)

$(DETECTOR_VIEWS) &: $(DETECTOR_FINAL_DIR)/detector.odb $(DETECTOR_SPEF) $(DETECTOR_DIR)/abstract.sdc \
    flow/detector/abstract.tcl $(DETECTOR_SETTINGS) $(COMMON_TCL)
	$(call run_layout,flow/detector/abstract.tcl,$(DETECTOR_DIR)/logs/abstract_ss.log,$(DETECTOR_ENV) CORNER=SS)
	$(call run_layout,flow/detector/abstract.tcl,$(DETECTOR_DIR)/logs/abstract_tt.log,$(DETECTOR_ENV) CORNER=TT)
	$(call run_layout,flow/detector/abstract.tcl,$(DETECTOR_DIR)/logs/abstract_ff.log,$(DETECTOR_ENV) CORNER=FF)

# Top floorplan, power grid and placement
$(PUSCH_DIR)/1_floorplan.odb $(PUSCH_DIR)/1_floorplan.def &: $(PUSCH_DIR)/synth.v $(PUSCH_SDC_DEPS) $(DETECTOR_VIEWS) \
    flow/pusch/floorplan.tcl flow/pusch/pdn.tcl $(PUSCH_SETTINGS) flow/common/grid.tcl $(COMMON_TCL)
	$(call run_layout,flow/pusch/floorplan.tcl,$(PUSCH_DIR)/logs/1_floorplan.log,$(PUSCH_ENV))

$(PUSCH_DIR)/2_place.odb $(PUSCH_DIR)/2_place.def $(PUSCH_DIR)/2_place.v &: $(PUSCH_DIR)/1_floorplan.odb \
    $(PUSCH_SDC_DEPS) flow/pusch/place.tcl flow/pusch/spares.tcl $(PUSCH_SETTINGS) $(COMMON_TCL)
	$(call run_layout,flow/pusch/place.tcl,$(PUSCH_DIR)/logs/2_place.log,$(PUSCH_ENV))

# Top clock tree and repair, routing and final views at both corners, each
# corner with its own partition view
PUSCH_FINAL_DIR := $(PUSCH_DIR)/final
PUSCH_STAGE_ENV := $(PUSCH_ENV) CORNERS="SS FF" ADDITIONAL_LIBS= \
  PARTITION_LIBS="SS $(DETECTOR_DIR)/detector_ss.lib FF $(DETECTOR_DIR)/detector_ff.lib"
PUSCH_STAGE_TCL := flow/pusch/stage.tcl flow/pusch/arrivals.tcl $(PUSCH_SETTINGS) $(PUSCH_SDC_DEPS) \
  $(DETECTOR_VIEWS) $(COMMON_TCL)

.PHONY: pusch-cts pusch-groute pusch-droute pusch-eco pusch-hold pusch-final pusch-gds
pusch-cts: $(PUSCH_DIR)/3_cts.odb
pusch-groute: $(PUSCH_DIR)/4_groute.odb
pusch-droute: $(PUSCH_DIR)/5_route.odb
pusch-eco: $(PUSCH_DIR)/5_eco.odb
pusch-hold: $(PUSCH_DIR)/5_hold.odb
pusch-final: $(PUSCH_FINAL_DIR)/pusch.def
pusch-gds: $(PUSCH_FINAL_DIR)/pusch.gds

$(PUSCH_DIR)/3_cts.odb $(PUSCH_DIR)/3_cts.def &: $(PUSCH_DIR)/2_place.odb flow/pusch/cts.tcl $(PUSCH_STAGE_TCL)
	$(call run_layout,flow/pusch/cts.tcl,$(PUSCH_DIR)/logs/3_cts.log,$(PUSCH_STAGE_ENV))

$(PUSCH_DIR)/4_groute.odb $(PUSCH_DIR)/4_groute.def &: $(PUSCH_DIR)/3_cts.odb flow/pusch/groute.tcl $(PUSCH_STAGE_TCL)
	$(call run_layout,flow/pusch/groute.tcl,$(PUSCH_DIR)/logs/4_groute.log,$(PUSCH_STAGE_ENV))

$(PUSCH_DIR)/5_route.odb $(PUSCH_DIR)/5_route.def $(PUSCH_DIR)/5_route_trims.txt &: $(PUSCH_DIR)/4_groute.odb \
    flow/pusch/droute.tcl $(PUSCH_STAGE_TCL)
	$(call run_layout,flow/pusch/droute.tcl,$(PUSCH_DIR)/logs/5_route.log,$(PUSCH_STAGE_ENV))

$(PUSCH_DIR)/5_eco.odb $(PUSCH_DIR)/5_eco.def &: $(PUSCH_DIR)/5_route.odb flow/common/eco.tcl \
    $(PUSCH_SETTINGS) $(DETECTOR_VIEWS) $(COMMON_TCL)
	$(call run_layout,flow/common/eco.tcl,$(PUSCH_DIR)/logs/5_eco.log,$(PUSCH_ENV) CORNERS=SS)

# Top hold repair on the extracted routes, after the trims of the axil_clk root
$(PUSCH_DIR)/5_hold.odb $(PUSCH_DIR)/5_hold.def &: $(PUSCH_DIR)/5_eco.odb $(PUSCH_DIR)/5_route_trims.txt \
    flow/pusch/hold.tcl $(PUSCH_STAGE_TCL)
	$(call run_layout,flow/pusch/hold.tcl,$(PUSCH_DIR)/logs/5_hold.log,$(PUSCH_STAGE_ENV))

# Metal-only change on a frozen base. The change stage reads the base's
# routed database, and the final stage, GDS and views follow from it as from
# the hold repair of a top. A changed top's make sets both variables.
PUSCH_BASE_DIR ?= $(PUSCH_DIR)
PUSCH_FINAL_SOURCE ?= $(PUSCH_DIR)/5_hold.odb

$(PUSCH_DIR)/5_change.odb $(PUSCH_DIR)/5_change.def &: $(PUSCH_BASE_DIR)/final/pusch.odb flow/pusch/change.tcl \
    $(PUSCH_STAGE_TCL)
	$(call run_layout,flow/pusch/change.tcl,$(PUSCH_DIR)/logs/5_change.log,$(PUSCH_STAGE_ENV) \
	  BASE_ODB=$(PUSCH_BASE_DIR)/final/pusch.odb)

# Cells, wires and slack of the changed nets, one mode at a time
$(PUSCH_DIR)/change_nets_%.rpt: $(PUSCH_FINAL_DIR)/pusch.odb $(PUSCH_FINAL_DIR)/pusch_ss.spef \
    $(PUSCH_FINAL_DIR)/pusch_ff.spef $(PUSCH_DIR)/5_change.odb flow/pusch/change_report.tcl $(PUSCH_STAGE_TCL)
	$(call run_layout,flow/pusch/change_report.tcl,$(PUSCH_DIR)/logs/change_nets_$*.log,$(PUSCH_STAGE_ENV) SDC_MODE=$*)

$(PUSCH_FINAL_DIR)/pusch.odb $(PUSCH_FINAL_DIR)/pusch.def $(PUSCH_FINAL_DIR)/pusch.v \
    $(PUSCH_FINAL_DIR)/pusch_ss.spef $(PUSCH_FINAL_DIR)/pusch_ff.spef &: $(PUSCH_FINAL_SOURCE) \
    flow/pusch/final.tcl $(PUSCH_STAGE_TCL)
	$(call run_layout,flow/pusch/final.tcl,$(PUSCH_DIR)/logs/6_final.log,$(PUSCH_STAGE_ENV) \
	  FINAL_SOURCE=$(PUSCH_FINAL_SOURCE))

$(PUSCH_FINAL_DIR)/pusch.gds: $(PUSCH_FINAL_DIR)/pusch.def flow/pusch/gds.py $(DETECTOR_FINAL_DIR)/detector.gds
	$(KLAYOUT) -zz -r flow/pusch/gds.py -rd def_file=$< -rd gds_file=$@ -rd platform_dir=$(PLATFORM_DIR) \
	  -rd partition_lef=$(DETECTOR_DIR)/detector.lef -rd partition_gds=$(DETECTOR_FINAL_DIR)/detector.gds \
	  > $(PUSCH_DIR)/logs/7_gds.log 2>&1 || { tail -20 $(PUSCH_DIR)/logs/7_gds.log; exit 1; }
	@grep '^GDS:' $(PUSCH_DIR)/logs/7_gds.log

# Hand-off views of both levels. Every level gets a LEF, a Liberty view of
# each corner written in a session of its own, and flat constraints of each
# mode and corner; the GDS, netlists and parasitics come from the stages.
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
PUSCH_VIEWS_DIR := $(PUSCH_DIR)/views
PUSCH_ABSTRACT := $(PUSCH_VIEWS_DIR)/pusch.lef $(VIEW_CORNERS:%=$(PUSCH_VIEWS_DIR)/pusch_%.lib)
DETECTOR_SPEF_ss := $(DETECTOR_FINAL_DIR)/detector_ss.spef
DETECTOR_SPEF_tt := $(DETECTOR_FINAL_DIR)/detector_tt.spef
DETECTOR_SPEF_ff := $(DETECTOR_FINAL_DIR)/detector_ff.spef
PUSCH_SPEF_ss := $(PUSCH_FINAL_DIR)/pusch_ss.spef
PUSCH_SPEF_tt := $(PUSCH_VIEWS_DIR)/pusch_tt.spef
PUSCH_SPEF_ff := $(PUSCH_FINAL_DIR)/pusch_ff.spef
VIEW_SDC := $(foreach level,detector pusch,$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
  $(call level_dir,$(level))/views/$(level)_$(mode)_$(corner).sdc)))

# Each level's hand-off views, which its sign-off reads besides the GDS
DETECTOR_HANDOFF := $(DETECTOR_VIEWS) $(filter $(DETECTOR_DIR)/views/%,$(VIEW_SDC)) $(DETECTOR_FINAL_DIR)/detector.v \
  $(foreach corner,$(VIEW_CORNERS),$(DETECTOR_SPEF_$(corner)))
PUSCH_HANDOFF := $(PUSCH_ABSTRACT) $(filter $(PUSCH_VIEWS_DIR)/%,$(VIEW_SDC)) $(PUSCH_FINAL_DIR)/pusch.v \
  $(foreach corner,$(VIEW_CORNERS),$(PUSCH_SPEF_$(corner)))

views: detector-gds pusch-gds $(DETECTOR_HANDOFF) $(PUSCH_HANDOFF)
pusch-abstract: $(PUSCH_ABSTRACT)
views-sdc: $(VIEW_SDC)

# The top's final stage writes the slow and fast parasitics only. The kit
# has one set of extraction rules, so the typical file is extracted again
# from the final database with them.
$(PUSCH_SPEF_tt): $(PUSCH_FINAL_DIR)/pusch.odb flow/pusch/extract.tcl $(PUSCH_SETTINGS) $(COMMON_TCL)
	$(call run_layout,flow/pusch/extract.tcl,$(PUSCH_DIR)/logs/views_spef_tt.log,$(PUSCH_ENV) CORNER=TT \
	  ADDITIONAL_LIBS=$(DETECTOR_DIR)/detector_tt.lib VIEWS_DIR=$(PUSCH_VIEWS_DIR))

# Top views for the chip, one session a corner with that corner's
# partition view, from constraints without the driving cells
$(PUSCH_VIEWS_DIR)/abstract.sdc: $(PUSCH_SDC_DEPS)
	@mkdir -p $(@D)
	$(call without_driving_cells,$(PUSCH_SDC),$@)

PUSCH_VIEW_ENV = $(PUSCH_ENV) CORNER=$(1) ADDITIONAL_LIBS=$(DETECTOR_DIR)/detector_$(2).lib \
  SPEF_FILE=$(PUSCH_SPEF_$(2)) VIEWS_DIR=$(PUSCH_VIEWS_DIR)

$(PUSCH_ABSTRACT) &: $(PUSCH_FINAL_DIR)/pusch.odb $(foreach corner,$(VIEW_CORNERS),$(PUSCH_SPEF_$(corner))) \
    $(PUSCH_VIEWS_DIR)/abstract.sdc $(DETECTOR_VIEWS) flow/pusch/abstract.tcl $(PUSCH_SETTINGS) $(COMMON_TCL)
	$(call run_layout,flow/pusch/abstract.tcl,$(PUSCH_DIR)/logs/views_abstract_ss.log,$(call PUSCH_VIEW_ENV,SS,ss) \
	  ABSTRACT_SDC_FILE=$(PUSCH_VIEWS_DIR)/abstract.sdc)
	$(call run_layout,flow/pusch/abstract.tcl,$(PUSCH_DIR)/logs/views_abstract_tt.log,$(call PUSCH_VIEW_ENV,TT,tt) \
	  ABSTRACT_SDC_FILE=$(PUSCH_VIEWS_DIR)/abstract.sdc)
	$(call run_layout,flow/pusch/abstract.tcl,$(PUSCH_DIR)/logs/views_abstract_ff.log,$(call PUSCH_VIEW_ENV,FF,ff) \
	  ABSTRACT_SDC_FILE=$(PUSCH_VIEWS_DIR)/abstract.sdc)

# Flat constraints of one level, mode and corner, read from the project's
# constraints on the routed database: $(call view_sdc,LEVEL,MODE,CORNER)
define view_sdc
$(call level_dir,$(1))/views/$(1)_$(2)_$(3).sdc: $(call level_dir,$(1))/final/$(1).odb $$($(call uppercase,$(1))_SPEF_$(3)) \
    $$($(call uppercase,$(1))_SDC_DEPS) constraints/margins.sdc flow/common/view_sdc.tcl $$($(call uppercase,$(1))_SETTINGS) \
    $$(COMMON_TCL) $(if $(filter pusch,$(1)),$$(DETECTOR_VIEWS))
	$$(call run_layout,flow/common/view_sdc.tcl,$(call level_dir,$(1))/logs/views_sdc_$(2)_$(3).log,$$($(call uppercase,$(1))_ENV) \
	  SDC_MODE=$(2) CORNER=$(call uppercase,$(3)) SPEF_FILE=$$($(call uppercase,$(1))_SPEF_$(3)) \
	  VIEWS_DIR=$(call level_dir,$(1))/views $(if $(filter pusch,$(1)),ADDITIONAL_LIBS=$(DETECTOR_DIR)/detector_$(3).lib))
endef
$(foreach level,detector pusch,$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
  $(eval $(call view_sdc,$(level),$(mode),$(corner))))))

# Pictures of the placed and routed levels. A cell must be a pixel high to
# be drawn, so each picture is drawn large and then shrunk to a small file.
LAYOUT_IMAGES := $(IMAGES)/detector$(VARIANT)_placed.png $(IMAGES)/pusch$(VARIANT)_placed.png \
  $(IMAGES)/detector$(VARIANT)_routed.png $(IMAGES)/pusch$(VARIANT)_routed.png $(IMAGES)/pusch$(VARIANT)_floorplan.png
layout-images: $(LAYOUT_IMAGES)

# Every picture of the build without time stamps or text chunks. The bad
# case is a picture written with ImageMagick's defaults, which add its
# dates: the check must fail on it.
check-images: check-images-bad $(LAYOUT_IMAGES)
	$(PYTHON) scripts/check_png.py $(LAYOUT_IMAGES)

check-images-bad:
	@mkdir -p build/images_bad
	@$(MAGICK) -size 8x8 xc:white build/images_bad/dated.png
	@status=0; $(PYTHON) scripts/check_png.py build/images_bad/dated.png > build/images_bad/check.log || status=$$?; \
	cat build/images_bad/check.log; \
	test $$status -eq 1 || { echo "check-images-bad: the check ended with $$status, not 1"; exit 1; }; \
	grep -q "varying chunk" build/images_bad/check.log || { echo "check-images-bad: no varying chunk was named"; exit 1; }; \
	echo "check-images-bad: the check rejected the dated picture, as it must"

# The title names the sign-off level and the stage. The PNG is written
# without time stamps, text or other varying chunks, so that a rebuild from
# the same commit gives the same file; check-images holds every picture to
# that.
STILL_PNG := -strip -define png:exclude-chunks=date,time,tIME,tEXt,zTXt,iTXt
TITLE_FONT := DejaVu-Sans

# $(call layout_image,DEF,PNG,DRAWN_WIDTH,WIDTH,LEFS,LOG,ROUTES,TITLE)
define layout_image
	DEF_FILE=$(1) IMAGE_FILE=$(dir $(1))$(notdir $(basename $(2)))_large.png IMAGE_WIDTH=$(3) ADDITIONAL_LEFS="$(5)" \
	  SHOW_ROUTES=$(7) QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash flow/common/image.tcl > $(6) 2>&1
	@test -s $(dir $(1))$(notdir $(basename $(2)))_large.png || { cat $(6); exit 1; }
	$(MAGICK) $(dir $(1))$(notdir $(basename $(2)))_large.png -resize $(4)x -background white -gravity north \
	  -splice 0x28 -font $(TITLE_FONT) -pointsize 18 -annotate +0+4 '$(8)' -colors 16 $(STILL_PNG) $(2)
endef

$(IMAGES)/detector$(VARIANT)_placed.png: $(DETECTOR_DIR)/2_place.def flow/common/image.tcl
	$(call layout_image,$<,$@,1200,500,,$(DETECTOR_DIR)/logs/image.log,0,$(DETECTOR_NAME) placed)

$(IMAGES)/pusch$(VARIANT)_placed.png: $(PUSCH_DIR)/2_place.def $(DETECTOR_DIR)/detector.lef flow/common/image.tcl
	$(call layout_image,$<,$@,2400,1000,$(DETECTOR_DIR)/detector.lef,$(PUSCH_DIR)/logs/image.log,0,$(PUSCH_NAME) placed)

$(IMAGES)/detector$(VARIANT)_routed.png: $(DETECTOR_FINAL_DIR)/detector.def flow/common/image.tcl
	$(call layout_image,$<,$@,1200,500,,$(DETECTOR_DIR)/logs/image_routed.log,1,$(DETECTOR_NAME) routed)

$(IMAGES)/pusch$(VARIANT)_routed.png: $(PUSCH_FINAL_DIR)/pusch.def $(DETECTOR_DIR)/detector.lef flow/common/image.tcl
	$(call layout_image,$<,$@,2400,1000,$(DETECTOR_DIR)/detector.lef,$(PUSCH_DIR)/logs/image_routed.log,1,$(PUSCH_NAME) routed)

# Floorplan and scan targets of the placed levels. CI places the partition
# alone, and sees the check reject a bad floorplan each time.
check-floorplan: check-floorplan-bad check-floorplan-crowded $(DETECTOR_DIR)/2_place.def
	$(PYTHON) scripts/check_floorplan.py detector $(DETECTOR_DIR)/2_place.def --pin-table $(PIN_TABLE)

check-floorplan-pusch: $(PUSCH_DIR)/2_place.def $(DETECTOR_DIR)/detector.lef
	$(PYTHON) scripts/check_floorplan.py pusch $(PUSCH_DIR)/2_place.def --pin-table $(PIN_TABLE) --lef $(DETECTOR_DIR)/detector.lef

# The case under tests/cases/floorplan breaks the targets on purpose: the
# check must end with a failure (not a crash) and name every broken target
check-floorplan-bad:
	@mkdir -p build
	@status=0; $(PYTHON) scripts/check_floorplan.py detector tests/cases/floorplan/bad_detector.def \
	  > build/check_floorplan_bad.log || status=$$?; cat build/check_floorplan_bad.log; \
	test $$status -eq 1 || { echo "check-floorplan-bad: the check ended with $$status, not 1"; exit 1; }; \
	while read -r check; do \
	  grep -q "^FAIL $$check:" build/check_floorplan_bad.log || \
	    { echo "check-floorplan-bad: the check missed the broken $$check"; exit 1; }; \
	done < tests/cases/floorplan/bad_detector.expected; \
	echo "check-floorplan-bad: the check rejected the bad floorplan, as it must"

# A copy of the placed partition with a copy of every third logic cell on
# top of it, over 55% utilization: the check must fail on utilization alone
FLOORPLAN_CROWDED_DIR := $(DETECTOR_DIR)/crowded

check-floorplan-crowded: $(DETECTOR_DIR)/2_place.def
	@mkdir -p $(FLOORPLAN_CROWDED_DIR)
	@cp $< $(FLOORPLAN_CROWDED_DIR)/2_place.def
	@$(PYTHON) tests/faults/plant.py clone-cells $(FLOORPLAN_CROWDED_DIR)/2_place.def 3
	@log=$(FLOORPLAN_CROWDED_DIR)/check_floorplan.log; status=0; \
	$(PYTHON) scripts/check_floorplan.py detector $(FLOORPLAN_CROWDED_DIR)/2_place.def --pin-table $(PIN_TABLE) \
	  > $$log || status=$$?; grep -E '^(FAIL|Floorplan check)' $$log; \
	test $$status -eq 1 || { echo "check-floorplan-crowded: the check ended with $$status, not 1"; exit 1; }; \
	grep -q '^FAIL utilization: .* above the ceiling$$' $$log || \
	  { echo "check-floorplan-crowded: the check did not reject the utilization"; exit 1; }; \
	test "$$(grep -c '^FAIL' $$log)" -eq 1 || \
	  { echo "check-floorplan-crowded: the check failed on more than utilization"; exit 1; }; \
	echo "check-floorplan-crowded: the check rejected the crowded partition, as it must"

# Frozen outline and pins of both levels, from their floorplans. Every
# floorplan check holds its level to this table, so it is rewritten only
# where the freeze is lifted.
PIN_TABLE ?= flow/pins.tsv

pin-table: $(PUSCH_DIR)/1_floorplan.def $(DETECTOR_DIR)/1_floorplan.def scripts/pin_table.py
	$(PYTHON) scripts/pin_table.py --top $(PUSCH_DIR)/1_floorplan.def --partition $(DETECTOR_DIR)/1_floorplan.def \
	  --out $(PIN_TABLE)

# Top floorplan in a folder of its own, on an abstract of the placed
# partition. CI places the partition alone, and the placed abstract has the
# routed one's outline and pins, so the top's pins are checked in seconds.
PINS_DIR ?= build/pins
PINS_ABSTRACT := $(PINS_DIR)/detector/detector.lef
PINS_TOP_NETLIST ?= $(PUSCH_DIR)/synth/pusch.v

$(PINS_ABSTRACT): $(DETECTOR_DIR)/2_place.odb scripts/placed_abstract.tcl
	$(call run_layout,scripts/placed_abstract.tcl,$(PINS_DIR)/detector/abstract.log,PLACED_DB=$< ABSTRACT_LEF=$@)

$(PINS_DIR)/pusch/1_floorplan.odb $(PINS_DIR)/pusch/1_floorplan.def &: $(PINS_TOP_NETLIST) $(PUSCH_SDC_DEPS) \
    $(PINS_ABSTRACT) flow/pusch/floorplan.tcl flow/pusch/pdn.tcl $(PUSCH_SETTINGS) flow/common/grid.tcl \
    $(COMMON_TCL)
	$(call run_layout,flow/pusch/floorplan.tcl,$(PINS_DIR)/pusch/logs/1_floorplan.log,DESIGN_NAME=pusch \
	  RESULTS_DIR=$(PINS_DIR)/pusch NETLIST=$(PINS_TOP_NETLIST) SDC_FILE=$(PUSCH_SDC) ADDITIONAL_LEFS=$(PINS_ABSTRACT))

check-floorplan-pins: check-floorplan-pins-bad $(PINS_DIR)/pusch/1_floorplan.def
	$(PYTHON) scripts/check_floorplan.py pusch $(PINS_DIR)/pusch/1_floorplan.def --pin-table $(PIN_TABLE) --frozen-only

# The routed levels against the same table
check-floorplan-pins-routed: $(DETECTOR_FINAL_DIR)/detector.def $(PUSCH_FINAL_DIR)/pusch.def
	$(PYTHON) scripts/check_floorplan.py detector $(DETECTOR_FINAL_DIR)/detector.def --pin-table $(PIN_TABLE) --frozen-only
	$(PYTHON) scripts/check_floorplan.py pusch $(PUSCH_FINAL_DIR)/pusch.def --pin-table $(PIN_TABLE) --frozen-only

# The case under tests/cases/floorplan moves one south pin and swaps a
# south pair of the top: the check must end with a failure and give exactly
# the expected FAIL lines
check-floorplan-pins-bad:
	@mkdir -p build
	@case=tests/cases/floorplan/bad_pusch_pins; log=build/check_floorplan_pins_bad.log; status=0; \
	$(PYTHON) scripts/check_floorplan.py pusch $$case.def --frozen-only > $$log || status=$$?; cat $$log; \
	test $$status -eq 1 || { echo "check-floorplan-pins-bad: the check ended with $$status, not 1"; exit 1; }; \
	while read -r line; do \
	  grep -qF "$$line" $$log || { echo "check-floorplan-pins-bad: the check did not say: $$line"; exit 1; }; \
	done < $$case.expected; \
	test "$$(grep -c '^FAIL' $$log)" -eq "$$(grep -c . $$case.expected)" || \
	  { echo "check-floorplan-pins-bad: the check failed on more than the broken pins"; exit 1; }; \
	echo "check-floorplan-pins-bad: the check named the moved and swapped pins, as it must"

# Labelled floorplan of the top: partitions, banks, channels and pin groups
floorplan-image: $(IMAGES)/pusch$(VARIANT)_floorplan.png

$(IMAGES)/pusch$(VARIANT)_floorplan.png: $(PUSCH_DIR)/1_floorplan.def $(DETECTOR_DIR)/1_floorplan.def \
    scripts/floorplan_image.py scripts/pin_table.py
	$(PYTHON) scripts/floorplan_image.py --top $(PUSCH_DIR)/1_floorplan.def --partition $(DETECTOR_DIR)/1_floorplan.def \
	  --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef --lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef --magick $(MAGICK) \
	  --level $(PUSCH_NAME) --out $@
