# ==========================================================================
# top.mk
# Layout stages of the top through placement
# ==========================================================================
# Included by the Makefile after flow/stages.mk. The Makefile gives PNR,
# PNR_VERSION, THREADS, STAMP, PYTHON, the Liberty lists and DONT_USE.

include flow/top/settings.mk

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------
TOP_BUILD_DIR    ?= build/dte_top
TOP_DESIGN       ?= dte_top
TOP_NETLIST      ?= build/dte_top/synth/synth.v
TOP_PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TOP_TECH_LEF     ?= $(TOP_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
TOP_CELL_LEFS    ?= $(foreach vt,L SL R,$(TOP_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_MACRO_LEFS   ?= $(TOP_PLATFORM_DIR)/lef/$(TOP_TBUF_MACRO).lef
TOP_SLOW_LIBS    ?= $(LIB_LVT) $(LIB_SLVT) $(LIB_RVT_SEQ) $(ASAP7_LIB)/$(TOP_TBUF_MACRO).lib
TOP_FAST_LIBS    ?= $(subst _SS_,_FF_,$(LIB_LVT) $(LIB_SLVT) $(LIB_RVT_SEQ)) $(ASAP7_LIB)/$(TOP_TBUF_MACRO).lib
TOP_DONT_USE     ?= $(DONT_USE)

# Views of the hardened partition, as its own flow writes them. A view
# that is missing is made by the partition's flow.
TOP_PARTITION_BUILD    ?= build/$(TOP_PARTITION)
TOP_PARTITION_VIEWS    ?= $(TOP_PARTITION_BUILD)/views
TOP_PARTITION_FINAL    ?= $(TOP_PARTITION_BUILD)/final/final.odb
TOP_PARTITION_MACRO_LEFS ?= $(foreach macro,$(MACROS_$(TOP_PARTITION)),$(TOP_PLATFORM_DIR)/lef/$(macro).lef)
TOP_PARTITION_MACRO_LIBS := $(foreach macro,$(MACROS_$(TOP_PARTITION)),$(ASAP7_LIB)/$(macro).lib)

# The top writes its own abstract of the partition from the partition's
# final layout, keeping the shapes along the edge. The partition's own
# abstract blocks its layers whole with the pins inside the obstruction,
# and the router shorted about 2,200 wires to it at the pins. A copy
# follows in which no pin shape lies inside another, or the grid drops
# overlapping via arrays on the supply pins.
TOP_ABSTRACT_DIR       ?= $(TOP_BUILD_DIR)/abstract
TOP_ABSTRACT_EDGE      ?= 1.0
TOP_PARTITION_VIEW_LEF ?= $(TOP_ABSTRACT_DIR)/$(TOP_PARTITION)_edge.lef
TOP_PARTITION_LEF      ?= $(TOP_ABSTRACT_DIR)/$(TOP_PARTITION).lef

# TOP_STANDIN=1 lays the top out before the partition reaches its final
# layout: the abstract then comes from the partition's grid, and a
# stand-in Liberty of each corner from its placement, with a rough tree
# and hold repair of its own.
TOP_STANDIN            ?=
TOP_STANDIN_DIR        ?= $(TOP_BUILD_DIR)/standin
TOP_STANDIN_TIMING_SOURCE ?= $(TOP_PARTITION_BUILD)/place/place.odb
TOP_STANDIN_SDC        ?= constraints/$(TOP_PARTITION).func.sdc
TOP_STANDIN_TREE_SDC   ?= constraints/$(TOP_PARTITION).flow.sdc
TOP_STANDIN_SLOW_LIB   ?= $(TOP_STANDIN_DIR)/$(TOP_PARTITION)_slow.lib
TOP_STANDIN_FAST_LIB   ?= $(TOP_STANDIN_DIR)/$(TOP_PARTITION)_fast.lib
TOP_STANDIN_SLOW_LIBS  := $(LIB_LVT) $(LIB_SLVT) $(LIB_RVT_SEQ) $(TOP_PARTITION_MACRO_LIBS)
TOP_STANDIN_FAST_LIBS  := $(subst _SS_,_FF_,$(LIB_LVT) $(LIB_SLVT) $(LIB_RVT_SEQ)) $(TOP_PARTITION_MACRO_LIBS)

ifeq ($(TOP_STANDIN),1)
TOP_ABSTRACT_SOURCE    ?= $(TOP_PARTITION_BUILD)/grid/grid.odb
TOP_PARTITION_SLOW_LIB ?= $(TOP_STANDIN_SLOW_LIB)
TOP_PARTITION_FAST_LIB ?= $(TOP_STANDIN_FAST_LIB)
else
TOP_ABSTRACT_SOURCE    ?= $(TOP_PARTITION_FINAL)
TOP_PARTITION_SLOW_LIB ?= $(TOP_PARTITION_VIEWS)/$(TOP_PARTITION).slow.lib
TOP_PARTITION_FAST_LIB ?= $(TOP_PARTITION_VIEWS)/$(TOP_PARTITION).fast.lib
endif

export $(filter TOP_%,$(.VARIABLES))

TOP_SETTING_NAMES := $(shell sed -n 's/^\(TOP_[A-Z0-9_]*\) *?=.*/\1/p' flow/top/settings.mk)
TOP_SETTINGS       = $(foreach name,$(TOP_SETTING_NAMES),$(name)=$($(name)))
TOP_COMMON        := flow/top/common.tcl flow/top/settings.mk $(PNR_HOOKS)

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------
# Each stage reads the database of the one before and writes its own .odb
# and .def under $(TOP_BUILD_DIR)/STAGE/. A stage is redone only when the
# content of its inputs changed.
#   $(1) stage   $(2) script   $(3) inputs   $(4) check after the stage
# A grade may run its own copy of a stage's script, named by
# TOP_SCRIPT_<script>, with the files that it reads besides in
# TOP_SCRIPT_INPUTS_<script>.
top_script = $(or $(TOP_SCRIPT_$(1)),flow/top/$(1).tcl)

define top_stage
$(TOP_BUILD_DIR)/$(1)/inputs.sha256: $(3) FORCE
	@test -n "$$(TOP_PARTITION_LEF)" || { echo "no $$(TOP_PARTITION) LEF; set TOP_PARTITION_LEF" >&2; exit 1; }
	@mkdir -p $(TOP_BUILD_DIR)/$(1)
	@$$(STAMP) $$@ $(3) $(call top_script,$(2)) $(TOP_COMMON) $$(TOP_PARTITION_SLOW_LIB) $$(TOP_PARTITION_FAST_LIB) $(TOP_SCRIPT_INPUTS_$(2)) \
	    --set "tool=$$(PNR_VERSION)" --set "settings=$$(TOP_SETTINGS)" \
	    --set "libraries=$$(TOP_SLOW_LIBS) $$(TOP_FAST_LIBS)" --set "dont_use=$$(TOP_DONT_USE)"

$(TOP_BUILD_DIR)/$(1)/$(1).def: $(TOP_BUILD_DIR)/$(1)/$(1).odb
	@test -f $$@

$(TOP_BUILD_DIR)/$(1)/$(1).odb: $(TOP_BUILD_DIR)/$(1)/inputs.sha256
	$$(PNR) $(call top_script,$(2)) 2>&1 | tee $(TOP_BUILD_DIR)/$(1)/$(1).log
	@test -f $$@
	$(4)
endef

# The partition's own flow makes what the top takes from it, once. The
# rules stand only outside the partition's own make, whose stages own
# these files.
ifneq ($(LEVEL),$(TOP_PARTITION))
$(TOP_PARTITION_FINAL):
	$(MAKE) --no-print-directory final LEVEL=$(TOP_PARTITION)

$(TOP_PARTITION_VIEWS)/$(TOP_PARTITION).%.lib:
	$(MAKE) --no-print-directory views LEVEL=$(TOP_PARTITION)
endif

$(TOP_ABSTRACT_DIR)/$(TOP_PARTITION)_edge.lef: $(TOP_ABSTRACT_SOURCE) flow/top/abstract.tcl $(PNR_HOOKS)
	@mkdir -p $(@D)
	$(PNR) flow/top/abstract.tcl 2>&1 | tee $(@D)/abstract.log
	@test -f $@

$(TOP_PARTITION_LEF): $(TOP_PARTITION_VIEW_LEF) scripts/top/merge_pins.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/top/merge_pins.py $< --out $@ --edge $(TOP_ABSTRACT_EDGE)

# The tree session loads both corners. Each model has a session of its
# own, or the fast one takes the slow clock-to-output.
$(TOP_STANDIN_DIR)/tree.odb: $(TOP_STANDIN_TIMING_SOURCE) flow/top/standin_lib.tcl $(SDC_ALL)
	@mkdir -p $(@D)
	TOP_STANDIN_CORNER=tree $(PNR) flow/top/standin_lib.tcl 2>&1 | tee $(@D)/standin_tree.log
	@test -f $@

$(TOP_STANDIN_DIR)/$(TOP_PARTITION)_%.lib: $(TOP_STANDIN_DIR)/tree.odb
	TOP_STANDIN_CORNER=$* TOP_STANDIN_LIB=$@ TOP_STANDIN_LIBS="$(TOP_STANDIN_$(call upper,$*)_LIBS)" \
	    $(PNR) flow/top/standin_lib.tcl 2>&1 | tee $(@D)/standin_$*.log
	@test -f $@

upper = $(subst slow,SLOW,$(subst fast,FAST,$(1)))

TOP_CHANNEL_CHECK = $(PYTHON) scripts/top/check_channel.py --settings flow/top/settings.mk \
                    --partition $(TOP_PARTITION)

$(eval $(call top_stage,floorplan,floorplan,$(TOP_NETLIST) $(TOP_PARTITION_LEF)))
$(eval $(call top_stage,macros,macros,$(TOP_BUILD_DIR)/floorplan/floorplan.odb scripts/top/check_channel.py,\
    $(TOP_CHANNEL_CHECK) $(TOP_BUILD_DIR)/macros/macros.def --lef $(TOP_PARTITION_LEF)))
$(eval $(call top_stage,pins,pins,$(TOP_BUILD_DIR)/macros/macros.odb))
$(eval $(call top_stage,grid,grid,$(TOP_BUILD_DIR)/pins/pins.odb))
$(eval $(call top_stage,scan,scan_swap,$(TOP_BUILD_DIR)/grid/grid.odb))
$(eval $(call top_stage,global,global_place,$(TOP_BUILD_DIR)/scan/scan.odb $(TOP_PLACE_SDC) $(SDC_ALL)))
$(eval $(call top_stage,stitch,scan_stitch,$(TOP_BUILD_DIR)/global/global.odb))
$(eval $(call top_stage,spares,spares,$(TOP_BUILD_DIR)/stitch/stitch.odb))
$(eval $(call top_stage,place,place,$(TOP_BUILD_DIR)/$(TOP_PLACE_START)/$(TOP_PLACE_START).odb $(TOP_PLACE_SDC) $(SDC_ALL)))
$(eval $(call top_stage,cts,cts,$(TOP_BUILD_DIR)/place/place.odb flow/top/clock_trunk.tcl flow/top/scan_restitch.tcl $(TOP_PLACE_SDC) $(SDC_ALL)))
$(eval $(call top_stage,grt,global_route,$(TOP_BUILD_DIR)/cts/cts.odb $(TOP_PLACE_SDC) $(SDC_ALL)))
$(eval $(call top_stage,route,route,$(TOP_BUILD_DIR)/grt/grt.odb $(TOP_PLACE_SDC) $(SDC_ALL)))
$(eval $(call top_stage,final,final,$(TOP_BUILD_DIR)/route/route.odb $(TOP_JUDGE_SDC) $(SDC_ALL)))

# --------------------------------------------------------------------------
# Placement results
# --------------------------------------------------------------------------
TOP_PLACE_REPORT = $(TOP_BUILD_DIR)/place/report.txt
TOP_PLACE_IMAGE  = $(TOP_BUILD_DIR)/place/place.png

$(TOP_PLACE_REPORT): $(TOP_BUILD_DIR)/place/place.odb flow/top/report_place.tcl $(TOP_JUDGE_SDC)
	$(PNR) flow/top/report_place.tcl 2>&1 | tee $(TOP_BUILD_DIR)/place/report.log
	awk '$$1 == "Total" && NF == 9 {printf "%-24s %10s\n", "routing overflow", $$9}' \
	    $(TOP_BUILD_DIR)/place/report.log >> $@

# The picture is drawn by OpenROAD from the DEF
$(TOP_PLACE_IMAGE): $(TOP_BUILD_DIR)/place/place.def flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen TOP_PICTURE_DEF=$< TOP_PICTURE=$@ TOP_PICTURE_WIRES=0 TOP_PICTURE_WIDTH=1600 \
	    openroad -exit -no_init -no_splash flow/top/picture.tcl 2>&1 | tee $(TOP_BUILD_DIR)/place/picture.log
	@test -f $@

# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------
# The top's DEF streamed by KLayout with the cell libraries and the
# partition's own GDS merged in. The SRAM macros have no layout.
TOP_GDS            = $(TOP_BUILD_DIR)/final/final.gds
TOP_PARTITION_GDS ?= $(TOP_PARTITION_BUILD)/final/final.gds
TOP_KLAYOUT_TECH  ?= $(TOP_PLATFORM_DIR)/KLayout/asap7.lyt
TOP_CELL_GDS      ?= $(foreach vt,L SL R,$(TOP_PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TOP_GDS): $(TOP_BUILD_DIR)/final/final.def $(TOP_PARTITION_GDS) scripts/top/merge_gds.py
	$(PYTHON) scripts/top/merge_gds.py --def $< --tech $(TOP_KLAYOUT_TECH) \
	    --lef $(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_MACRO_LEFS) $(TOP_PARTITION_LEF) \
	    --blocks $(TOP_PARTITION_GDS) --libraries $(TOP_CELL_GDS) \
	    --allow-empty $(TOP_GDS_ALLOW_EMPTY) --out $@ 2>&1 | tee $(TOP_BUILD_DIR)/final/gds.log

# --------------------------------------------------------------------------
# Flat reference for the hold ECO
# --------------------------------------------------------------------------
# Timed flat with the partitions, the clk port budgets count from the
# register nearest the mean arrival over every register, partition FIFO
# flops included, which lies ahead of the top's own reference (13.4 ps on
# the layouts of run 013, where hold missed by 8.4 ps on the top's own
# scan input scan_in[70]). This stage reads both levels flat and writes
# that register's early arrival at the fast corner for the ECO.
TOP_FLATREF_DIR               = $(TOP_BUILD_DIR)/flatref
TOP_FLATREF_FILE              = $(TOP_FLATREF_DIR)/reference.txt
TOP_FLATREF_SLOW_LIBS         = $(LIB_LVT) $(LIB_SLVT) $(LIB_RVT_SEQ) $(ASAP7_LIB)/$(TOP_TBUF_MACRO).lib \
                                $(TOP_PARTITION_MACRO_LIBS)
TOP_FLATREF_FAST_LIBS         = $(subst _SS_,_FF_,$(LIB_LVT) $(LIB_SLVT) $(LIB_RVT_SEQ)) \
                                $(ASAP7_LIB)/$(TOP_TBUF_MACRO).lib $(TOP_PARTITION_MACRO_LIBS)
TOP_FLATREF_TOP_NETLIST       = $(TOP_BUILD_DIR)/final/final.v
TOP_FLATREF_TOP_SPEF          = $(TOP_BUILD_DIR)/final/final.spef
TOP_FLATREF_PARTITION_NETLIST = $(TOP_PARTITION_BUILD)/final/final.v
TOP_FLATREF_PARTITION_SPEF    = $(TOP_PARTITION_BUILD)/final/$(TOP_PARTITION).slow.spef
TOP_FLATREF_INPUTS = $(TOP_FLATREF_TOP_NETLIST) $(TOP_FLATREF_TOP_SPEF) $(TOP_FLATREF_PARTITION_NETLIST) \
                     $(TOP_FLATREF_PARTITION_SPEF) $(TOP_JUDGE_SDC) $(SDC_ALL)
export TOP_FLATREF_FILE TOP_FLATREF_SLOW_LIBS TOP_FLATREF_FAST_LIBS TOP_FLATREF_TOP_NETLIST \
       TOP_FLATREF_TOP_SPEF TOP_FLATREF_PARTITION_NETLIST TOP_FLATREF_PARTITION_SPEF

$(TOP_BUILD_DIR)/final/final.v: $(TOP_BUILD_DIR)/final/final.odb
	@test -f $@

# In the partition's own make, flow/stages.mk gives these files their
# recipe, and a second one here would override it.
ifneq ($(LEVEL),$(TOP_PARTITION))
$(TOP_PARTITION_BUILD)/final/final.v $(TOP_FLATREF_PARTITION_SPEF): $(TOP_PARTITION_FINAL)
	@test -f $@
endif

$(TOP_FLATREF_DIR)/inputs.sha256: $(TOP_FLATREF_INPUTS) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(TOP_FLATREF_INPUTS) flow/top/flat_reference.tcl \
	    --set "tool=$(PNR_VERSION)" --set "settings=$(TOP_SETTINGS)" \
	    --set "libraries=$(TOP_FLATREF_SLOW_LIBS) $(TOP_FLATREF_FAST_LIBS)"

$(TOP_FLATREF_FILE): $(TOP_FLATREF_DIR)/inputs.sha256
	rm -f $@
	$(PNR) flow/top/flat_reference.tcl 2>&1 | tee $(TOP_FLATREF_DIR)/flatref.log
	@test -f $@

# --------------------------------------------------------------------------
# Hold ECO on the routed top
# --------------------------------------------------------------------------
# The ECO times the top against the flat reference and pads every end
# under the margin with delay cells. The layout's constraints carry the
# sign-off's derates and uncertainty, so the margin covers only what flat
# timing adds inside a partition, where hold came out 4 to 6 ps worse
# than in the partition alone.
TOP_ECO_FLAT_INPUTS    ?= ret* fnl_ready rst_n scan_in[64] scan_in[65] scan_in[66] scan_in[67] \
                          scan_in[68] scan_in[69] scan_in[70]
TOP_ECO_FLAT_OUTPUTS   ?= ret*_ready fnl_*
# Flat, fnl_data missed hold by up to 8.9 ps at the fast corner with the
# top's own view met (run 020), and by 2.5 ps with the outputs held 20 ps
# stricter, so they are held 30 ps stricter
TOP_ECO_OUTPUT_HOLD    ?= 30
TOP_ECO_HOLD_MARGIN    ?= 5
# The estimate before the new wires exist erred by 0.4 ps (run 021), so
# each short end is padded 2 ps past the margin
TOP_ECO_HOLD_AIM       ?= 2
TOP_ECO_DELAY_CELL     ?= HB1xp67_ASAP7_75t_L
TOP_ECO_DELAY_MAX      ?= 4
export TOP_ECO_FLAT_INPUTS TOP_ECO_FLAT_OUTPUTS TOP_ECO_OUTPUT_HOLD TOP_ECO_HOLD_MARGIN TOP_ECO_HOLD_AIM TOP_ECO_DELAY_CELL TOP_ECO_DELAY_MAX

TOP_ECO_DIR      = $(TOP_BUILD_DIR)/eco
TOP_ECO_INPUTS   = $(TOP_BUILD_DIR)/final/final.odb $(TOP_BUILD_DIR)/final/final.spef $(TOP_FLATREF_FILE) \
                   $(TOP_JUDGE_SDC) $(SDC_ALL)
TOP_ECO_SETTINGS = $(foreach name,FLAT_INPUTS FLAT_OUTPUTS OUTPUT_HOLD HOLD_MARGIN HOLD_AIM DELAY_CELL DELAY_MAX,TOP_ECO_$(name)=$(TOP_ECO_$(name)))

$(TOP_ECO_DIR)/inputs.sha256: $(TOP_ECO_INPUTS) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(TOP_ECO_INPUTS) flow/top/eco.tcl $(TOP_COMMON) $(TOP_PARTITION_SLOW_LIB) $(TOP_PARTITION_FAST_LIB) \
	    --set "tool=$(PNR_VERSION)" --set "settings=$(TOP_SETTINGS) $(TOP_ECO_SETTINGS)" \
	    --set "libraries=$(TOP_SLOW_LIBS) $(TOP_FAST_LIBS)" --set "dont_use=$(TOP_DONT_USE)"

$(TOP_BUILD_DIR)/final/final.spef: $(TOP_BUILD_DIR)/final/final.odb
	@test -f $@

$(TOP_ECO_DIR)/eco.def $(TOP_ECO_DIR)/eco.v $(TOP_ECO_DIR)/eco.spef: $(TOP_ECO_DIR)/eco.odb
	@test -f $@

$(TOP_ECO_DIR)/eco.odb: $(TOP_ECO_DIR)/inputs.sha256 scripts/top/check_channel.py
	$(PNR) flow/top/eco.tcl 2>&1 | tee $(TOP_ECO_DIR)/eco.log
	@test -f $@
	$(TOP_CHANNEL_CHECK) $(TOP_ECO_DIR)/eco.def --lef $(TOP_PARTITION_LEF)

TOP_ECO_GDS = $(TOP_ECO_DIR)/eco.gds

$(TOP_ECO_GDS): $(TOP_ECO_DIR)/eco.def $(TOP_PARTITION_GDS) scripts/top/merge_gds.py
	$(PYTHON) scripts/top/merge_gds.py --def $< --tech $(TOP_KLAYOUT_TECH) \
	    --lef $(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_MACRO_LEFS) $(TOP_PARTITION_LEF) \
	    --blocks $(TOP_PARTITION_GDS) --libraries $(TOP_CELL_GDS) \
	    --allow-empty $(TOP_GDS_ALLOW_EMPTY) --out $@ 2>&1 | tee $(TOP_ECO_DIR)/gds.log

.PHONY: top-eco
top-eco: $(TOP_ECO_DIR)/eco.odb $(TOP_ECO_GDS)

# Hold cells of the final top, counted by the path that each pads
TOP_HOLD_CLASSES = $(TOP_ECO_DIR)/hold_classes.txt

$(TOP_HOLD_CLASSES): $(TOP_ECO_DIR)/eco.odb $(TOP_ECO_DIR)/eco.spef scripts/top/hold_classes.tcl
	HOLD_ODB=$(TOP_ECO_DIR)/eco.odb HOLD_SPEF=$(TOP_ECO_DIR)/eco.spef HOLD_REPORT=$@ \
	    $(PNR) scripts/top/hold_classes.tcl 2>&1 | tee $(TOP_ECO_DIR)/hold_classes.log
	@test -f $@

.PHONY: top-hold-classes
top-hold-classes: $(TOP_HOLD_CLASSES)

TOP_ROUTE_IMAGE = $(TOP_BUILD_DIR)/final/final.png

$(TOP_ROUTE_IMAGE): $(TOP_BUILD_DIR)/final/final.def flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen TOP_PICTURE_DEF=$< TOP_PICTURE=$@ TOP_PICTURE_WIRES=1 TOP_PICTURE_WIDTH=1600 \
	    openroad -exit -no_init -no_splash flow/top/picture.tcl 2>&1 | tee $(TOP_BUILD_DIR)/final/picture.log
	@test -f $@

# Pictures for the documents, 700 px wide with an indexed palette, to be
# copied to doc/images by hand when the layout changes
TOP_DOC_IMAGES = $(TOP_BUILD_DIR)/place/dte_top_placed.png $(TOP_BUILD_DIR)/final/dte_top_routed.png

$(TOP_BUILD_DIR)/place/dte_top_placed.png: $(TOP_PLACE_IMAGE)
$(TOP_BUILD_DIR)/final/dte_top_routed.png: $(TOP_ROUTE_IMAGE)
$(TOP_DOC_IMAGES): scripts/top/doc_image.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd source=$(filter %.png,$^) -rd target=$@ -rd width=700 \
	    -r scripts/top/doc_image.py
	@test -f $@

# --------------------------------------------------------------------------
# Entry points
# --------------------------------------------------------------------------
.PHONY: top-floorplan top-place top-report top-picture test-top-channel test-top-pins top-run top-cts top-grt top-route top-final top-images

top-floorplan: $(TOP_BUILD_DIR)/scan/scan.odb
top-place: $(TOP_BUILD_DIR)/place/place.odb $(TOP_PLACE_REPORT) $(TOP_PLACE_IMAGE)
top-cts: $(TOP_BUILD_DIR)/cts/cts.odb
top-grt: $(TOP_BUILD_DIR)/grt/grt.odb
top-route: $(TOP_BUILD_DIR)/route/route.odb
top-final: $(TOP_BUILD_DIR)/final/final.odb $(TOP_GDS) $(TOP_ROUTE_IMAGE)
top-images: $(TOP_DOC_IMAGES)
top-report: $(TOP_PLACE_REPORT)
top-picture: $(TOP_PLACE_IMAGE)

# The channel check must pass the good case and fail the wide one for its
# width, not for any other reason.
test-top-channel:
	$(TOP_CHANNEL_CHECK) tests/cases/top_channel_good.def --width 106.974
	if report=$$($(TOP_CHANNEL_CHECK) tests/cases/top_channel_wide.def --width 106.974); then \
	    echo "channel check passed a 13 um channel" >&2; exit 1; \
	fi; \
	echo "$$report"; grep -q "over 12" <<< "$$report"

# The pin merge must drop the nested stubs of a supply strap, keep the
# same rectangle on two layers, join to a pin the wire that touches it and
# no other, and refuse an abstract without pins.
test-top-pins:
	$(PYTHON) scripts/top/merge_pins.py tests/cases/top_pins_nested.lef --out $(TOP_BUILD_DIR)/test_pins.lef
	test $$(grep -cw RECT $(TOP_BUILD_DIR)/test_pins.lef) -eq 6
	test $$(sed -n '/PIN data/,/END data/p' $(TOP_BUILD_DIR)/test_pins.lef | grep -cw RECT) -eq 3
	if $(PYTHON) scripts/top/merge_pins.py tests/cases/top_pins_none.lef --out $(TOP_BUILD_DIR)/test_none.lef; then \
	    echo "pin merge passed an abstract without pins" >&2; exit 1; \
	fi

CI_TARGETS += test-top-channel test-top-pins

ifeq ($(LEVEL),dte_top)
.PHONY: floorplan place cts route final eco
floorplan: top-floorplan
place: top-place
cts: top-cts
route: top-route
final: top-final
eco: top-eco
# Sign-off reads the ECO's layout, so the level's final views include it
final: top-eco
endif

# Any script against the top's settings and views, such as a path probe
top-run:
	@test -n "$(TOP_SCRIPT)" || { echo "set TOP_SCRIPT" >&2; exit 1; }
	$(PNR) $(TOP_SCRIPT)
