# ==========================================================================
# stages.mk
# Layout stages, GDS and views of the encoder partition
# ==========================================================================
# Included by the Makefile, which gives LEVEL, BUILD, PNR, THREADS, STAMP,
# PYTHON, LIBERTY, DONT_USE and the macro list of each level.

ifeq ($(LEVEL),dte_encoder)

include flow/settings.mk

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
LAYOUT_SCRIPT_COMMON := flow/common.tcl flow/settings.mk

export DESIGN       = $(LEVEL)
export BUILD_DIR    = $(BUILD)
export NETLIST      = $(BUILD)/synth/synth.v
export PLATFORM_DIR
export PLACE_SITE   = asap7sc7p5t
export TECH_LEF     = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
# The clock-gate wrapper names the RVT gate, which the scan stage turns
# into the LVT one, so the RVT views are read for linking only.
export CELL_LEFS    = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                      $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                      $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export MACRO_LEFS   = $(foreach macro,$(MACROS_$(LEVEL)),$(PLATFORM_DIR)/lef/$(macro).lef)
export SLOW_LIBS    = $(LIBERTY)
export FAST_LIBS    = $(subst _SS_,_FF_,$(LIB_LVT) $(LIB_SLVT)) $(MACRO_LIBS)
export DONT_USE

# Every setting reaches the stage scripts and is part of each stage's stamp
LAYOUT_SETTING_NAMES := $(shell sed -n 's/^\([A-Z][A-Z0-9_]*\) *?=.*/\1/p' flow/settings.mk)
LAYOUT_SETTINGS = $(foreach name,$(LAYOUT_SETTING_NAMES),$(name)=$($(name)))
export $(LAYOUT_SETTING_NAMES)

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------
# Each stage reads the database of the one before and writes its own .odb
# and .def under $(BUILD)/STAGE/. A stage is redone only when the content
# of its inputs (database, scripts, settings, tool) changed.
#   $(1) stage   $(2) script   $(3) inputs
# A grade may run its own copy of a stage's script, named by
# LAYOUT_SCRIPT_<script>, with the files that it reads besides in
# LAYOUT_SCRIPT_INPUTS_<script>.
layout_script = $(or $(LAYOUT_SCRIPT_$(1)),flow/$(1).tcl)

define layout_stage
$(BUILD)/$(1)/inputs.sha256: $(3) FORCE
	@$$(STAMP) $$@ $(3) $(call layout_script,$(2)) $(LAYOUT_SCRIPT_COMMON) $(4) $(LAYOUT_SCRIPT_INPUTS_$(2)) \
	    --set "tool=$$(PNR_VERSION)" --set "settings=$$(LAYOUT_SETTINGS)" \
	    --set "libraries=$$(SLOW_LIBS) $$(FAST_LIBS)" --set "dont_use=$$(DONT_USE)"

$(BUILD)/$(1)/$(1).def: $(BUILD)/$(1)/$(1).odb
	@test -f $$@

$(BUILD)/$(1)/$(1).odb: $(BUILD)/$(1)/inputs.sha256
	mkdir -p $(BUILD)/$(1)
	$(5)$$(PNR) $(call layout_script,$(2)) 2>&1 | tee $(BUILD)/$(1)/$(1).log
endef

PIN_COMMANDS = $(BUILD)/pins/pin_commands.tcl
PIN_PLAN     = $(PYTHON) scripts/place_pins.py --def $(BUILD)/macros/macros.def \
               --netlist $(NETLIST) --top $(LEVEL) --settings flow/settings.mk \
               --lef $(MACRO_LEFS) --out $(PIN_COMMANDS) && PIN_COMMANDS=$(PIN_COMMANDS) 

$(eval $(call layout_stage,floorplan,floorplan,$(NETLIST)))
$(eval $(call layout_stage,macros,macros,$(BUILD)/floorplan/floorplan.odb))
$(eval $(call layout_stage,pins,pins,$(BUILD)/macros/macros.odb $(BUILD)/macros/macros.def,scripts/place_pins.py scripts/layout_files.py,$(PIN_PLAN)))
$(eval $(call layout_stage,grid,grid,$(BUILD)/pins/pins.odb))
$(eval $(call layout_stage,scan,scan_swap,$(BUILD)/grid/grid.odb))
$(eval $(call layout_stage,global,global_place,$(BUILD)/scan/scan.odb,$(PLACE_SDC) $(SDC_ALL)))
$(eval $(call layout_stage,stitch,scan_stitch,$(BUILD)/global/global.odb))
$(eval $(call layout_stage,spares,spares,$(BUILD)/stitch/stitch.odb))
$(eval $(call layout_stage,place,place,$(BUILD)/$(PLACE_START)/$(PLACE_START).odb,$(PLACE_SDC) $(SDC_ALL)))
$(eval $(call layout_stage,cts,cts,$(BUILD)/place/place.odb,$(PLACE_SDC) $(SDC_ALL) $(PNR_SOURCES)))
$(eval $(call layout_stage,groute,global_route,$(BUILD)/cts/cts.odb,$(PLACE_SDC) $(SDC_ALL)))
$(eval $(call layout_stage,route,detailed_route,$(BUILD)/groute/groute.odb,$(PLACE_SDC) $(SDC_ALL)))
$(eval $(call layout_stage,final,final,$(BUILD)/route/route.odb,$(SDC_ALL)))

# --------------------------------------------------------------------------
# Placement results
# --------------------------------------------------------------------------
PLACE_NETLIST = $(BUILD)/place/place.v
PLACE_REPORT = $(BUILD)/place/report.txt
PLACE_IMAGE  = $(BUILD)/place/place.png
PLACE_CHECK  = $(BUILD)/place/check_floorplan.txt

$(PLACE_NETLIST): $(BUILD)/place/place.odb
	@test -f $@

$(PLACE_REPORT): $(BUILD)/place/place.odb flow/report_place.tcl $(LAYOUT_SCRIPT_COMMON) $(SDC_ALL)
	$(PNR) flow/report_place.tcl 2>&1 | tee $(BUILD)/place/report.log
	awk '$$1 == "Total" && NF == 9 {printf "%-22s %10s\n", "routing overflow", $$9}' \
	    $(BUILD)/place/report.log >> $@
	awk '$$1 == "Net" {net = $$3} $$1 == "Percentage" {printf "%-22s %10s %%\n", "IR drop " net " (est.)", $$4}' \
	    $(BUILD)/place/report.log >> $@

$(PLACE_IMAGE): $(BUILD)/place/place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$@ \
	    openroad -exit -no_init -no_splash flow/picture.tcl 2>&1 | tee $(BUILD)/place/picture.log

$(PLACE_CHECK): $(BUILD)/place/place.def scripts/check_floorplan.py scripts/layout_files.py flow/settings.mk
	$(PYTHON) scripts/check_floorplan.py --def $< --settings flow/settings.mk \
	    --limits signoff/$(LEVEL).limits.toml --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) | tee $@

# --------------------------------------------------------------------------
# Stage reports
# --------------------------------------------------------------------------
# Timing, clock and cell figures of a later stage in mode func or shift
#   $(1) stage   $(2) mode
define stage_report
$(BUILD)/$(1)/report_$(2).txt: $(BUILD)/$(1)/$(1).odb flow/report_stage.tcl $(LAYOUT_SCRIPT_COMMON) $(SDC_ALL)
	REPORT_STAGE=$(1) REPORT_MODE=$(2) REPORT_SDC=$(SDC_DIR)/$(LEVEL).$(2).sdc \
	    $$(PNR) flow/report_stage.tcl 2>&1 | tee $(BUILD)/$(1)/report_$(2).log
endef

$(foreach stage,cts route final,$(foreach mode,func shift,$(eval $(call stage_report,$(stage),$(mode)))))

# --------------------------------------------------------------------------
# Final layout
# --------------------------------------------------------------------------
# The SRAM macros have no layout in the kit, so they stay empty cells and
# are taken as black boxes.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_GDS       = $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
FINAL_DEF      = $(BUILD)/final/final.def
FINAL_GDS      = $(BUILD)/final/final.gds
FINAL_IMAGE    = $(BUILD)/final/final.png
SMALL_IMAGE    = $(BUILD)/final/final_small.png
FINAL_SPEF     = $(foreach corner,slow typical fast,$(BUILD)/final/$(LEVEL).$(corner).spef)

$(FINAL_SPEF) $(BUILD)/final/final.v: $(BUILD)/final/final.odb
	@test -f $@

$(FINAL_GDS): $(FINAL_DEF) scripts/def_to_gds.py
	$(KLAYOUT_PYTHON) scripts/def_to_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) \
	    --allow-empty 'fakeram*' --out $@ 2>&1 | tee $(BUILD)/final/gds.log

$(FINAL_IMAGE): $(FINAL_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_WIDTH=1400 \
	    openroad -exit -no_init -no_splash flow/picture.tcl 2>&1 | tee $(BUILD)/final/picture.log

# A 700 px copy in 256 colours stays under 200 kB for the documents
$(SMALL_IMAGE): $(FINAL_DEF) flow/picture.tcl scripts/shrink_image.py
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$(BUILD)/final/final_700.png IMAGE_WIDTH=700 \
	    openroad -exit -no_init -no_splash flow/picture.tcl 2>&1 | tee $(BUILD)/final/picture_small.log
	QT_QPA_PLATFORM=offscreen klayout -zz -rd source=$(BUILD)/final/final_700.png -rd target=$@ \
	    -r scripts/shrink_image.py

# --------------------------------------------------------------------------
# Views for the top
# --------------------------------------------------------------------------
# One session a corner, each from the final database and its own SPEF
VIEWS_DIR          = $(BUILD)/views
VIEW_LIBS_slow     = $(SLOW_LIBS)
VIEW_LIBS_typical  = $(subst _SS_,_TT_,$(LIB_LVT) $(LIB_SLVT)) $(MACRO_LIBS)
VIEW_LIBS_fast     = $(FAST_LIBS)
VIEW_LIBERTY       = $(foreach corner,slow typical fast,$(VIEWS_DIR)/$(LEVEL).$(corner).lib)
VIEW_LEF           = $(VIEWS_DIR)/$(LEVEL).lef
export VIEWS_DIR

$(VIEWS_DIR)/$(LEVEL).%.lib: $(BUILD)/final/final.odb $(BUILD)/final/$(LEVEL).%.spef flow/views.tcl \
                             $(LAYOUT_SCRIPT_COMMON) $(SDC_ALL)
	mkdir -p $(VIEWS_DIR)
	VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*)" $(PNR) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/$*.log

$(VIEW_LEF): $(VIEWS_DIR)/$(LEVEL).slow.lib
	@test -f $@

# --------------------------------------------------------------------------
# Entry points
# --------------------------------------------------------------------------
.PHONY: floorplan place place-report place-image check-floorplan check-floorplan-cases cts route \
        final views

floorplan: $(BUILD)/scan/scan.odb
place: $(BUILD)/place/place.odb $(PLACE_REPORT) $(PLACE_IMAGE)
cts: $(BUILD)/cts/cts.odb $(BUILD)/cts/report_func.txt $(BUILD)/cts/report_shift.txt
route: $(BUILD)/route/route.odb $(BUILD)/route/report_func.txt $(BUILD)/route/report_shift.txt
final: $(BUILD)/final/final.odb $(BUILD)/final/final.v $(FINAL_SPEF) $(FINAL_GDS) $(FINAL_IMAGE) \
       $(SMALL_IMAGE) $(BUILD)/final/report_func.txt $(BUILD)/final/report_shift.txt
views: $(VIEW_LIBERTY) $(VIEW_LEF)
place-report: $(PLACE_REPORT)
place-image: $(PLACE_IMAGE)
check-floorplan: $(PLACE_CHECK) check-floorplan-cases

# The checker must reject every bad case that the generator wrote
check-floorplan-cases:
	$(PYTHON) scripts/test_check_floorplan.py --cases tests/cases/floorplan \
	    --settings flow/settings.mk --limits signoff/$(LEVEL).limits.toml \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

EARLY_INPUT_dte_encoder = $(BUILD)/place/place.def
CI_TARGETS += check-floorplan

endif
