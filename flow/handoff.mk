# ==========================================================================
# handoff.mk
# Hand-off views of the changed design for integration
# ==========================================================================
# Included by the Makefile after flow/eco/top.mk and scripts/checks/checks.mk.
# The hand-off takes the ECO layouts of both levels. With GRADE set, it
# takes the grade's own layouts from build/GRADE/ instead, and release
# 1.0's changed partition as well, whose pins the grade's must match.
# METAL=1 with GRADE=1g takes release 1.2, the grade's top after the
# metal ECO, with the grade's partition. handoff-layouts brings each of
# them up to date first, in the order that make signoff, make signoff-1g
# and make signoff-metal build them; the stages are redone only where
# their inputs changed.

METAL           ?=
ifeq ($(METAL),1)
ifneq ($(GRADE),1g)
$(error METAL=1 is release 1.2 of the 1.0 GHz grade; give GRADE=1g as well)
endif
HANDOFF         := build/metal/handoff
HANDOFF_CHECKS  := build/metal/handoff_checks
else
HANDOFF         := build/$(if $(GRADE),$(GRADE)/)handoff
HANDOFF_CHECKS  := build/$(if $(GRADE),$(GRADE)/)handoff_checks
endif
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift

# --------------------------------------------------------------------------
# Changed layouts
# --------------------------------------------------------------------------
# Release 1.0 is the ECO on the frozen layouts. A grade is built anew from
# the changed design, and its top ends in a hold ECO of its own. Release
# 1.2 is the grade's top after the metal ECO on that database.
ifeq ($(GRADE),)
HANDOFF_PARTITION_BUILD := build/eco/$(TOP_PARTITION)
HANDOFF_TOP_BUILD       := build/eco/$(TOP_DESIGN)
else
HANDOFF_PARTITION_BUILD := $(TOP_PARTITION_BUILD)
HANDOFF_TOP_BUILD       := $(TOP_BUILD_DIR)
endif
ifeq ($(METAL),1)
HANDOFF_TOP_STAGE       := $(METAL_BUILD)/metal
HANDOFF_TOP_VIEWS       := $(METAL_BUILD)/views
else
HANDOFF_TOP_STAGE       := $(HANDOFF_TOP_BUILD)/eco/eco
HANDOFF_TOP_VIEWS       := $(HANDOFF_TOP_BUILD)/views
endif
HANDOFF_TOP_LAYOUT      := $(foreach file,odb spef,$(HANDOFF_TOP_STAGE).$(file))

handoff_require = @for file in $(1); do \
    test -s "$$file" || { echo "$@: missing or empty $$file" >&2; exit 1; }; done

# --------------------------------------------------------------------------
# Views of the top
# --------------------------------------------------------------------------
# One session a corner, with the top's cells and the changed partition's
# model of that corner. The slow session writes the abstract as well.
HANDOFF_TOP_LIBS_slow     = $(TOP_SLOW_LIBS)
HANDOFF_TOP_LIBS_typical  = $(subst _SS_,_TT_,$(TOP_SLOW_LIBS))
HANDOFF_TOP_LIBS_fast     = $(TOP_FAST_LIBS)
HANDOFF_TOP_LIBERTY       = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_VIEWS)/$(TOP_DESIGN).$(corner).lib)
HANDOFF_TOP_LEF           = $(HANDOFF_TOP_VIEWS)/$(TOP_DESIGN).lef

# The view script reads the stage eco of its build folder. Release 1.2's
# database and extraction are linked under that name in a folder of
# their own, so that the script stays as releases 1.0 and 1.1 run it.
ifeq ($(METAL),1)
HANDOFF_VIEW_BUILD        := $(HANDOFF_TOP_VIEWS)/stage
HANDOFF_VIEW_LINKS        := $(foreach file,odb spef,$(HANDOFF_VIEW_BUILD)/eco/eco.$(file))

$(HANDOFF_VIEW_LINKS):
	@mkdir -p $(@D)
	ln -sfr $(HANDOFF_TOP_STAGE)$(suffix $@) $@

$(HANDOFF_TOP_LIBERTY): | $(HANDOFF_VIEW_LINKS)
else
HANDOFF_VIEW_BUILD        := $(HANDOFF_TOP_BUILD)
endif

#   $(1) corner
define handoff_top_view
$(HANDOFF_TOP_VIEWS)/inputs.$(1).sha256: FORCE
	$$(call handoff_require,$$(HANDOFF_TOP_LAYOUT) $(HANDOFF_PARTITION_BUILD)/views/$(TOP_PARTITION).$(1).lib)
	@mkdir -p $$(@D)
	@$$(STAMP) $$@ $$(HANDOFF_TOP_LAYOUT) $(HANDOFF_PARTITION_BUILD)/views/$(TOP_PARTITION).$(1).lib \
	    flow/eco/top_views.tcl $$(TOP_COMMON) $$(SDC_ALL) \
	    --set "tool=$$(PNR_VERSION)" --set "settings=$$(TOP_SETTINGS)" --set "libraries=$$(HANDOFF_TOP_LIBS_$(1))"

$(HANDOFF_TOP_VIEWS)/$(TOP_DESIGN).$(1).lib: $(HANDOFF_TOP_VIEWS)/inputs.$(1).sha256
	TOP_BUILD_DIR=$(HANDOFF_VIEW_BUILD) VIEWS_DIR=$(HANDOFF_TOP_VIEWS) VIEW_CORNER=$(1) \
	    VIEW_LIBS="$$(HANDOFF_TOP_LIBS_$(1))" VIEW_PARTITION_LIB=$(HANDOFF_PARTITION_BUILD)/views/$(TOP_PARTITION).$(1).lib \
	    $$(PNR) flow/eco/top_views.tcl 2>&1 | tee $(HANDOFF_TOP_VIEWS)/$(1).log
	@test -s $$@
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_view,$(corner))))

$(HANDOFF_TOP_VIEWS)/$(TOP_DESIGN)_edge.lef: $(HANDOFF_TOP_VIEWS)/$(TOP_DESIGN).slow.lib
	@test -s $@

$(HANDOFF_TOP_LEF): $(HANDOFF_TOP_VIEWS)/$(TOP_DESIGN)_edge.lef scripts/top/merge_pins.py
	$(PYTHON) scripts/top/merge_pins.py $< --out $@ --edge $(TOP_ABSTRACT_EDGE)

# --------------------------------------------------------------------------
# Hand-off folder
# --------------------------------------------------------------------------
# One folder a level, every file named after its level
HANDOFF_PARTITION = $(HANDOFF)/$(TOP_PARTITION)/$(TOP_PARTITION)
HANDOFF_TOP       = $(HANDOFF)/$(TOP_DESIGN)/$(TOP_DESIGN)
handoff_views     = $(1).gds $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1).$(corner).lib) $(1).v \
                    $(foreach corner,$(HANDOFF_CORNERS),$(1).$(corner).spef) \
                    $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc) $(1).budgets.sdc $(1).odb $(1).def
HANDOFF_FILES     = $(call handoff_views,$(HANDOFF_PARTITION)) $(call handoff_views,$(HANDOFF_TOP))

# Each copy as TARGET=SOURCE. The top has one extraction, which goes in
# under every corner's name.
HANDOFF_COPIES = \
    $(HANDOFF_PARTITION).gds=$(HANDOFF_PARTITION_BUILD)/final/final.gds \
    $(HANDOFF_PARTITION).lef=$(HANDOFF_TOP_BUILD)/abstract/$(TOP_PARTITION).lef \
    $(HANDOFF_PARTITION).v=$(HANDOFF_PARTITION_BUILD)/final/final.v \
    $(HANDOFF_PARTITION).odb=$(HANDOFF_PARTITION_BUILD)/final/final.odb \
    $(HANDOFF_PARTITION).def=$(HANDOFF_PARTITION_BUILD)/final/final.def \
    $(foreach corner,$(HANDOFF_CORNERS), \
        $(HANDOFF_PARTITION).$(corner).lib=$(HANDOFF_PARTITION_BUILD)/views/$(TOP_PARTITION).$(corner).lib \
        $(HANDOFF_PARTITION).$(corner).spef=$(HANDOFF_PARTITION_BUILD)/final/$(TOP_PARTITION).$(corner).spef) \
    $(HANDOFF_TOP).gds=$(HANDOFF_TOP_STAGE).gds \
    $(HANDOFF_TOP).lef=$(HANDOFF_TOP_LEF) \
    $(HANDOFF_TOP).v=$(HANDOFF_TOP_STAGE).v \
    $(HANDOFF_TOP).odb=$(HANDOFF_TOP_STAGE).odb \
    $(HANDOFF_TOP).def=$(HANDOFF_TOP_STAGE).def \
    $(foreach corner,$(HANDOFF_CORNERS), \
        $(HANDOFF_TOP).$(corner).lib=$(HANDOFF_TOP_VIEWS)/$(TOP_DESIGN).$(corner).lib \
        $(HANDOFF_TOP).$(corner).spef=$(HANDOFF_TOP_STAGE).spef)
HANDOFF_SOURCES = $(foreach copy,$(HANDOFF_COPIES),$(word 2,$(subst =, ,$(copy))))

# The partition's abstract is the top's own, written from the changed
# layout. The hand-off needs the ECO's pin match, which exists only where
# the outline and pins came out the same as the frozen ones.
ifeq ($(GRADE),)
HANDOFF_PIN_MATCH = $(HANDOFF_PARTITION_BUILD)/views/lef_match.txt
else
# A grade has no frozen layout of its own. Its partition abstract is
# matched against that of release 1.0 instead, pin order included, which
# handoff-layouts builds with the release's eco-partition.
HANDOFF_PIN_MATCH   = $(HANDOFF_CHECKS)/lef_match.txt
HANDOFF_RELEASE_LEF = build/eco/$(TOP_PARTITION)/views/$(TOP_PARTITION).lef
HANDOFF_GRADE_LEF   = $(HANDOFF_PARTITION_BUILD)/views/$(TOP_PARTITION).lef
handoff_pins        = sed -n 's/^ *PIN  *\([^ ]*\).*/\1/p' $(1)

$(HANDOFF_PIN_MATCH): FORCE
	$(call handoff_require,$(HANDOFF_RELEASE_LEF) $(HANDOFF_GRADE_LEF))
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco/lef_match.py $(HANDOFF_RELEASE_LEF) $(HANDOFF_GRADE_LEF) | tee $@
	@if cmp -s <($(call handoff_pins,$(HANDOFF_RELEASE_LEF))) <($(call handoff_pins,$(HANDOFF_GRADE_LEF))); then \
	    echo "pin order matches" | tee -a $@; \
	else \
	    echo "$@: the pins of $(HANDOFF_GRADE_LEF) stand in another order than in $(HANDOFF_RELEASE_LEF)" >&2; exit 1; \
	fi
endif

# Each mode's SDC with the files that it sources from its own folder
# written in place, the grade's shared margins one folder up included.
# The sign-off helper that gives at_mean_arrival stays an outside file,
# sourced by its own path.
HANDOFF_INLINE_SDC = awk -v folder=$(SDC_DIR) 'function emit(file,  line, status) { \
        while ((status = (getline line < file)) > 0) { \
            if (line ~ /^source \$$constraints\//) { sub(/^source \$$constraints\//, folder "/", line); emit(line); } \
            else print line; \
        } \
        if (status < 0) { print "cannot read " file > "/dev/stderr"; exit 1; } \
        close(file); \
    } \
    BEGIN { emit(ARGV[1]); }'

HANDOFF_TITLE = Scoria-DTE hand-off views with periodic resynchronization
handoff_comma := ,
HANDOFF_NOTES = \
    --note '*.slow.*=SS 0.63 V 100 C' --note '*.typical.*=TT' --note '*.fast.*=FF' \
    --note '*.spef=extracted with the one set of RC rules of the kit' \
    --note '$(TOP_DESIGN)/*.spef=one extraction, $(notdir $(HANDOFF_TOP_STAGE)).spef, under each corner name' \
    --note '$(TOP_DESIGN)/*.lib=partitions timed with the $(TOP_PARTITION) model of the same corner' \
    --note '$(TOP_DESIGN)/*.gds=partitions merged, SRAM macros as empty cells' \
    --note '$(TOP_PARTITION)/*.gds=SRAM macros as empty cells' \
    --note '$(TOP_PARTITION)/*.lef=abstract of the partition that the top routes against' \
    --note '*.budgets.sdc=port budgets as the func and shift SDC source them, which set $$outside and $$scan_budget'

ifeq ($(GRADE),)
HANDOFF_NOTES += \
    --note '$(TOP_DESIGN)/*.lef=abstract of the ECO database, each layer closed past a 1 um edge band' \
    --note '*.sdc=sourced project files written in place' \
    --note '*.odb=ECO database of the router' --note '*.def=ECO database as DEF'
else ifeq ($(METAL),1)
HANDOFF_TITLE := $(HANDOFF_TITLE), 1.0 GHz grade, release 1.2
HANDOFF_NOTES += \
    --note '$(TOP_DESIGN)/*.lef=abstract of the database after the metal ECO, each layer closed past a 1 um edge band' \
    --note '*.sdc=sourced project files written in place' \
    --note '*.sdc=1.0 GHz grade, clk 1,000 ps and axi_clk 2,000 ps' \
    --note '$(TOP_PARTITION)/*.odb=final database of the router' --note '$(TOP_PARTITION)/*.def=final database as DEF' \
    --note '$(TOP_DESIGN)/*.odb=database of the router after the metal ECO on the hold ECO of release 1.1' \
    --note '$(TOP_DESIGN)/*.def=database after the metal ECO as DEF'
else
HANDOFF_TITLE := $(HANDOFF_TITLE), 1.0 GHz grade$(if $(filter 1g_lp,$(GRADE)),$(handoff_comma) release 1.3 with gated clocks)$(if $(filter 1g_reset,$(GRADE)),$(handoff_comma) release 1.4 with gated clocks and the reset repairs)
HANDOFF_NOTES += \
    --note '$(TOP_DESIGN)/*.lef=abstract of the database after the hold ECO, each layer closed past a 1 um edge band' \
    --note '*.sdc=sourced project files written in place' \
    --note '*.sdc=1.0 GHz grade, clk 1,000 ps and axi_clk 2,000 ps' \
    --note '$(TOP_PARTITION)/*.odb=final database of the router' --note '$(TOP_PARTITION)/*.def=final database as DEF' \
    --note '$(TOP_DESIGN)/*.odb=database of the router after the hold ECO' \
    --note '$(TOP_DESIGN)/*.def=database after the hold ECO as DEF'
endif

$(HANDOFF)/inputs.sha256: $(HANDOFF_TOP_LIBERTY) $(HANDOFF_TOP_LEF) $(if $(GRADE),$(HANDOFF_PIN_MATCH)) FORCE
	$(call handoff_require,$(HANDOFF_SOURCES) $(HANDOFF_PIN_MATCH))
	@mkdir -p $(@D)
	@$(STAMP) $@ $(HANDOFF_SOURCES) $(HANDOFF_PIN_MATCH) $(SDC_ALL) flow/handoff.mk scripts/handoff/manifest.py \
	    scripts/checks/abstract_pins.py

$(HANDOFF)/MANIFEST.txt: $(HANDOFF)/inputs.sha256
	rm -rf $@ $(dir $(HANDOFF_PARTITION)) $(dir $(HANDOFF_TOP))
	mkdir -p $(dir $(HANDOFF_PARTITION)) $(dir $(HANDOFF_TOP))
	@for copy in $(HANDOFF_COPIES); do \
	    echo "cp $${copy#*=} $${copy%%=*}"; cp "$${copy#*=}" "$${copy%%=*}" || exit 1; \
	done
	@for level in $(TOP_PARTITION) $(TOP_DESIGN); do \
	    for mode in $(HANDOFF_MODES); do \
	        echo "$(SDC_DIR)/$$level.$$mode.sdc, sourced files in place, to $(HANDOFF)/$$level/$$level.$$mode.sdc"; \
	        $(HANDOFF_INLINE_SDC) $(SDC_DIR)/$$level.$$mode.sdc > $(HANDOFF)/$$level/$$level.$$mode.sdc || exit 1; \
	    done; \
	    echo "$(SDC_DIR)/$$level.ports.sdc, the port budgets, to $(HANDOFF)/$$level/$$level.budgets.sdc"; \
	    $(HANDOFF_INLINE_SDC) $(SDC_DIR)/$$level.ports.sdc > $(HANDOFF)/$$level/$$level.budgets.sdc || exit 1; \
	done
	$(PYTHON) scripts/checks/abstract_pins.py $(HANDOFF_PARTITION).lef $(HANDOFF_TOP).lef
	$(PYTHON) scripts/handoff/manifest.py --root $(HANDOFF) --out $@ \
	    --title "$(HANDOFF_TITLE)" $(HANDOFF_NOTES) $(HANDOFF_FILES)

# --------------------------------------------------------------------------
# Checks of the views
# --------------------------------------------------------------------------
# Both read the copies in the hand-off folder. The route check takes the
# top's abstract with the technology LEF alone. The Liberty check times
# both levels flat from the hand-off's netlists, SPEF and SDC.
HANDOFF_ROUTE_TRACKS  = $(TOP_PLATFORM_DIR)/openRoad/make_tracks.tcl
HANDOFF_ROUTE         = $(PYTHON) scripts/handoff/abstract_route.py --tech $(TOP_TECH_LEF) \
                        --tracks $(HANDOFF_ROUTE_TRACKS) --pnr "$(PNR)" \
                        --layers $(TOP_ROUTING_LAYER_MIN)-$(TOP_ROUTING_LAYER_MAX)
HANDOFF_ROUTE_SOURCES = scripts/handoff/abstract_route.py scripts/handoff/abstract_route.tcl flow/handoff.mk

HANDOFF_LIBERTY_CORNERS  := slow fast
HANDOFF_FLAT_LIBS_slow    = $(CHECK_LIBS_SLOW)
HANDOFF_FLAT_LIBS_fast    = $(CHECK_LIBS_FAST)
HANDOFF_LIBERTY_SOURCES   = scripts/handoff/liberty_flat.py scripts/handoff/liberty_flat.tcl flow/handoff.mk
# The load that the top's SDC puts on every output, in fF
HANDOFF_OUTPUT_LOAD      := 5
# The top's model holds each partition as the partition's own model, made
# with an ideal ramp at every partition pin, where flat timing carries the
# top's driver and wire into the partition's gates. That gave the largest
# differences on the views of run 024, up to 4.7 ps on the partitions'
# scan inputs. Within the top the two agree to 1 ps.
HANDOFF_LIBERTY_TOLERANCE := 5

#   $(1) Liberty view   $(2) corner   $(3) folder of the sessions
handoff_liberty = $(PYTHON) scripts/handoff/liberty_flat.py $(1) --corner $(2) --libs $(HANDOFF_FLAT_LIBS_$(2)) \
    --sdc $(HANDOFF_TOP).func.sdc --pnr "$(PNR)" --top $(TOP_DESIGN) \
    --instances $(TOP_PARTITION_NORTH) $(TOP_PARTITION_SOUTH) \
    --top-netlist $(HANDOFF_TOP).v --top-spef $(HANDOFF_TOP).$(2).spef \
    --partition-netlist $(HANDOFF_PARTITION).v --partition-spef $(HANDOFF_PARTITION).$(2).spef \
    --load $(HANDOFF_OUTPUT_LOAD) --tolerance $(HANDOFF_LIBERTY_TOLERANCE) --work $(3)

HANDOFF_CHECK_REPORTS = $(HANDOFF_CHECKS)/abstract_route.txt \
                        $(foreach corner,$(HANDOFF_LIBERTY_CORNERS),$(HANDOFF_CHECKS)/liberty_$(corner).txt)

$(HANDOFF_CHECK_REPORTS): THREADS = $(CHECK_THREADS)

$(HANDOFF_CHECKS)/abstract_route.txt: $(HANDOFF_TOP).lef $(HANDOFF_ROUTE_SOURCES)
	@mkdir -p $(@D)
	$(HANDOFF_ROUTE) $< --work $(HANDOFF_CHECKS)/abstract_route | tee $@

$(HANDOFF_CHECKS)/liberty_%.txt: $(HANDOFF_TOP).%.lib $(HANDOFF_TOP).%.spef $(HANDOFF_PARTITION).%.spef \
                                 $(HANDOFF_TOP).v $(HANDOFF_PARTITION).v $(HANDOFF_TOP).func.sdc \
                                 $(HANDOFF_LIBERTY_SOURCES)
	@mkdir -p $(@D)
	$(call handoff_liberty,$<,$*,$(HANDOFF_CHECKS)/liberty_$*) | tee $@

# --------------------------------------------------------------------------
# Entry points
# --------------------------------------------------------------------------
.PHONY: handoff handoff-layouts handoff-views handoff-checks test-handoff-manifest test-handoff-route \
        test-handoff-liberty

# Each step in a make of its own, so that the views read the layouts as
# the step before left them
handoff:
	$(MAKE) --no-print-directory handoff-layouts
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-checks

# The layouts that the views are written from, built as the release's
# sign-off target builds them
ifeq ($(GRADE),)
handoff-layouts:
	$(MAKE) --no-print-directory GRADE= LEVEL=dte_encoder final views
	$(MAKE) --no-print-directory GRADE= LEVEL=dte_top final
	$(MAKE) --no-print-directory GRADE= LEVEL=dte_encoder eco-src eco-partition
	$(MAKE) --no-print-directory GRADE= LEVEL=dte_top eco-top
else ifeq ($(METAL),1)
handoff-layouts:
	$(MAKE) --no-print-directory GRADE=1g LEVEL=dte_encoder final views
	$(MAKE) --no-print-directory GRADE=1g LEVEL=dte_top final
	$(MAKE) --no-print-directory GRADE=1g LEVEL=dte_top metal-src metal-top
	$(MAKE) --no-print-directory GRADE= METAL= LEVEL=dte_encoder final views
	$(MAKE) --no-print-directory GRADE= METAL= LEVEL=dte_encoder eco-src eco-partition
else
# Release 1.4 keeps release 1.3's partition
HANDOFF_PARTITION_GRADE := $(if $(filter 1g_reset,$(GRADE)),1g_lp,$(GRADE))

handoff-layouts:
	$(MAKE) --no-print-directory GRADE=$(HANDOFF_PARTITION_GRADE) LEVEL=dte_encoder final views
	$(MAKE) --no-print-directory GRADE=$(GRADE) LEVEL=dte_top final
	$(MAKE) --no-print-directory GRADE= LEVEL=dte_encoder final views
	$(MAKE) --no-print-directory GRADE= LEVEL=dte_encoder eco-src eco-partition
endif

# The hand-off folder from the layouts as they stand
handoff-views: $(HANDOFF)/MANIFEST.txt
	$(call handoff_require,$(HANDOFF_FILES))

# The checks alone, on the views that the hand-off folder holds
handoff-checks: $(HANDOFF_CHECK_REPORTS)

# The manifest must refuse a missing file and an empty one, and write
# nothing for either
HANDOFF_TEST = build/handoff_test

test-handoff-manifest:
	rm -rf $(HANDOFF_TEST)
	mkdir -p $(HANDOFF_TEST)
	echo view > $(HANDOFF_TEST)/good.v
	touch $(HANDOFF_TEST)/empty.v
	for bad in missing.v empty.v; do \
	    if $(PYTHON) scripts/handoff/manifest.py --root $(HANDOFF_TEST) --out $(HANDOFF_TEST)/MANIFEST.txt \
	        $(HANDOFF_TEST)/good.v $(HANDOFF_TEST)/$$bad; then \
	        echo "manifest passed $$bad" >&2; exit 1; \
	    fi; \
	    test ! -e $(HANDOFF_TEST)/MANIFEST.txt || { echo "manifest written for $$bad" >&2; exit 1; }; \
	done
	$(PYTHON) scripts/handoff/manifest.py --root $(HANDOFF_TEST) --out $(HANDOFF_TEST)/MANIFEST.txt $(HANDOFF_TEST)/good.v
	grep -q "^good.v  *5  *$$(sha256sum $(HANDOFF_TEST)/good.v | cut -c1-64)" $(HANDOFF_TEST)/MANIFEST.txt

# The route check must pass a small abstract and fail the same abstract
# with one pin closed in an obstruction, for a violation on that pin's
# net and no other.
HANDOFF_ROUTE_TEST = build/handoff_route_test

test-handoff-route: THREADS = $(CHECK_THREADS)
test-handoff-route:
	rm -rf $(HANDOFF_ROUTE_TEST)
	$(HANDOFF_ROUTE) tests/cases/handoff/abstract_open.lef --work $(HANDOFF_ROUTE_TEST)/open
	status=0; $(HANDOFF_ROUTE) tests/cases/handoff/abstract_closed.lef --work $(HANDOFF_ROUTE_TEST)/closed \
	    > $(HANDOFF_ROUTE_TEST)/closed.txt || status=$$?; \
	cat $(HANDOFF_ROUTE_TEST)/closed.txt; \
	test $$status -eq 1 || { echo "route check exited $$status on a closed pin, not 1" >&2; exit 1; }; \
	grep -Eq '^  router: .*net:ack[ ;]' $(HANDOFF_ROUTE_TEST)/closed.txt \
	    || { echo "route check gave no violation on net ack" >&2; exit 1; }; \
	if grep -E '^  (net |router: |recheck: )' $(HANDOFF_ROUTE_TEST)/closed.txt | grep -Evq 'net:ack[ ;]'; then \
	    echo "route check faulted a net other than ack" >&2; exit 1; \
	fi

# The Liberty check must fail a copy of the hand-off's slow view with one
# arc shifted past the tolerance, for that arc alone, and a copy with one
# arc left out, for that arc alone. Both copies are made here.
HANDOFF_LIBERTY_TEST  = build/handoff_liberty_test
HANDOFF_LIBERTY_SHIFT = $(shell awk 'BEGIN { print 2 * $(HANDOFF_LIBERTY_TOLERANCE) }')

test-handoff-liberty: THREADS = $(CHECK_THREADS)
test-handoff-liberty:
	$(call handoff_require,$(HANDOFF_TOP).slow.lib $(HANDOFF_TOP).slow.spef $(HANDOFF_PARTITION).slow.spef \
	    $(HANDOFF_TOP).v $(HANDOFF_PARTITION).v $(HANDOFF_TOP).func.sdc)
	rm -rf $(HANDOFF_LIBERTY_TEST)
	mkdir -p $(HANDOFF_LIBERTY_TEST)
	$(PYTHON) scripts/handoff/shift_arc.py $(HANDOFF_TOP).slow.lib --out $(HANDOFF_LIBERTY_TEST)/shifted.lib \
	    --pin fnl_ready --related clk --type setup_rising --shift fall_constraint $(HANDOFF_LIBERTY_SHIFT)
	$(PYTHON) scripts/handoff/shift_arc.py $(HANDOFF_TOP).slow.lib --out $(HANDOFF_LIBERTY_TEST)/dropped.lib \
	    --pin s_axi_wvalid --related axi_clk --type hold_rising --drop
	for case in shifted dropped; do \
	    status=0; \
	    $(call handoff_liberty,$(HANDOFF_LIBERTY_TEST)/$$case.lib,slow,$(HANDOFF_LIBERTY_TEST)/$$case) \
	        > $(HANDOFF_LIBERTY_TEST)/$$case.txt || status=$$?; \
	    cat $(HANDOFF_LIBERTY_TEST)/$$case.txt; \
	    test $$status -eq 1 || { echo "Liberty check exited $$status on the $$case view, not 1" >&2; exit 1; }; \
	done
	test $$(grep -c ' over$$' $(HANDOFF_LIBERTY_TEST)/shifted.txt) -eq 1
	grep -Eq '^  fnl_ready +setup fall clk .* over$$' $(HANDOFF_LIBERTY_TEST)/shifted.txt
	! grep -q ' only: ' $(HANDOFF_LIBERTY_TEST)/shifted.txt
	test $$(grep -c ' only: ' $(HANDOFF_LIBERTY_TEST)/dropped.txt) -eq 2
	grep -q '^  flat only: s_axi_wvalid axi_clk hold rise$$' $(HANDOFF_LIBERTY_TEST)/dropped.txt
	grep -q '^  flat only: s_axi_wvalid axi_clk hold fall$$' $(HANDOFF_LIBERTY_TEST)/dropped.txt
	! grep -q ' over$$' $(HANDOFF_LIBERTY_TEST)/dropped.txt

CI_TARGETS += test-handoff-route
