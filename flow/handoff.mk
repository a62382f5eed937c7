# ==========================================================================
# handoff.mk
# Hand-off views of the changed design for integration
# ==========================================================================
# Included by the Makefile after flow/eco/top.mk and scripts/checks/checks.mk.
# The hand-off takes the ECO layouts of both levels as they stand and
# builds none of them, so eco-partition and eco-top run first.

HANDOFF         := build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift

# --------------------------------------------------------------------------
# Changed layouts
# --------------------------------------------------------------------------
HANDOFF_PARTITION_ECO := build/eco/$(TOP_PARTITION)
HANDOFF_TOP_ECO       := build/eco/$(TOP_DESIGN)
HANDOFF_TOP_LAYOUT    := $(foreach file,odb spef,$(HANDOFF_TOP_ECO)/eco/eco.$(file))

handoff_require = @for file in $(1); do \
    test -s "$$file" || { echo "$@: missing or empty $$file" >&2; exit 1; }; done

# --------------------------------------------------------------------------
# Views of the top
# --------------------------------------------------------------------------
# One session a corner, with the top's cells and the changed partition's
# model of that corner. The slow session writes the abstract as well.
HANDOFF_TOP_VIEWS        := $(HANDOFF_TOP_ECO)/views
HANDOFF_TOP_LIBS_slow     = $(TOP_SLOW_LIBS)
HANDOFF_TOP_LIBS_typical  = $(subst _SS_,_TT_,$(TOP_SLOW_LIBS))
HANDOFF_TOP_LIBS_fast     = $(TOP_FAST_LIBS)
HANDOFF_TOP_LIBERTY       = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_VIEWS)/$(TOP_DESIGN).$(corner).lib)
HANDOFF_TOP_LEF           = $(HANDOFF_TOP_VIEWS)/$(TOP_DESIGN).lef

#   $(1) corner
define handoff_top_view
$(HANDOFF_TOP_VIEWS)/inputs.$(1).sha256: FORCE
	$$(call handoff_require,$$(HANDOFF_TOP_LAYOUT) $(HANDOFF_PARTITION_ECO)/views/$(TOP_PARTITION).$(1).lib)
	@mkdir -p $$(@D)
	@$$(STAMP) $$@ $$(HANDOFF_TOP_LAYOUT) $(HANDOFF_PARTITION_ECO)/views/$(TOP_PARTITION).$(1).lib \
	    flow/eco/top_views.tcl $$(TOP_COMMON) $$(SDC_ALL) \
	    --set "tool=$$(PNR_VERSION)" --set "settings=$$(TOP_SETTINGS)" --set "libraries=$$(HANDOFF_TOP_LIBS_$(1))"

$(HANDOFF_TOP_VIEWS)/$(TOP_DESIGN).$(1).lib: $(HANDOFF_TOP_VIEWS)/inputs.$(1).sha256
	TOP_BUILD_DIR=$(HANDOFF_TOP_ECO) VIEWS_DIR=$(HANDOFF_TOP_VIEWS) VIEW_CORNER=$(1) \
	    VIEW_LIBS="$$(HANDOFF_TOP_LIBS_$(1))" VIEW_PARTITION_LIB=$(HANDOFF_PARTITION_ECO)/views/$(TOP_PARTITION).$(1).lib \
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
                    $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc) $(1).odb $(1).def
HANDOFF_FILES     = $(call handoff_views,$(HANDOFF_PARTITION)) $(call handoff_views,$(HANDOFF_TOP))

# Each copy as TARGET=SOURCE. The top has one extraction, which goes in
# under every corner's name.
HANDOFF_COPIES = \
    $(HANDOFF_PARTITION).gds=$(HANDOFF_PARTITION_ECO)/final/final.gds \
    $(HANDOFF_PARTITION).lef=build/eco/$(TOP_DESIGN)/abstract/$(TOP_PARTITION).lef \
    $(HANDOFF_PARTITION).v=$(HANDOFF_PARTITION_ECO)/final/final.v \
    $(HANDOFF_PARTITION).odb=$(HANDOFF_PARTITION_ECO)/final/final.odb \
    $(HANDOFF_PARTITION).def=$(HANDOFF_PARTITION_ECO)/final/final.def \
    $(foreach corner,$(HANDOFF_CORNERS), \
        $(HANDOFF_PARTITION).$(corner).lib=$(HANDOFF_PARTITION_ECO)/views/$(TOP_PARTITION).$(corner).lib \
        $(HANDOFF_PARTITION).$(corner).spef=$(HANDOFF_PARTITION_ECO)/final/$(TOP_PARTITION).$(corner).spef) \
    $(HANDOFF_TOP).gds=$(HANDOFF_TOP_ECO)/eco/eco.gds \
    $(HANDOFF_TOP).lef=$(HANDOFF_TOP_LEF) \
    $(HANDOFF_TOP).v=$(HANDOFF_TOP_ECO)/eco/eco.v \
    $(HANDOFF_TOP).odb=$(HANDOFF_TOP_ECO)/eco/eco.odb \
    $(HANDOFF_TOP).def=$(HANDOFF_TOP_ECO)/eco/eco.def \
    $(foreach corner,$(HANDOFF_CORNERS), \
        $(HANDOFF_TOP).$(corner).lib=$(HANDOFF_TOP_VIEWS)/$(TOP_DESIGN).$(corner).lib \
        $(HANDOFF_TOP).$(corner).spef=$(HANDOFF_TOP_ECO)/eco/eco.spef)
HANDOFF_SOURCES = $(foreach copy,$(HANDOFF_COPIES),$(word 2,$(subst =, ,$(copy))))

# The partition's abstract is the top's own, written from the changed
# layout. The hand-off needs the ECO's pin match, which exists only where
# the outline and pins came out the same as the frozen ones.
HANDOFF_PIN_MATCH = $(HANDOFF_PARTITION_ECO)/views/lef_match.txt

# Each mode's SDC with the files that it sources from constraints/ written
# in place. The sign-off helper that gives at_mean_arrival stays an
# outside file, sourced by its own path.
HANDOFF_INLINE_SDC = awk 'function emit(file,  line, status) { \
        while ((status = (getline line < file)) > 0) { \
            if (line ~ /^source \$$constraints\//) { sub(/^source \$$constraints\//, "constraints/", line); emit(line); } \
            else print line; \
        } \
        if (status < 0) { print "cannot read " file > "/dev/stderr"; exit 1; } \
        close(file); \
    } \
    BEGIN { emit(ARGV[1]); }'

HANDOFF_NOTES = \
    --note '*.slow.*=SS 0.63 V 100 C' --note '*.typical.*=TT' --note '*.fast.*=FF' \
    --note '*.spef=extracted with the one set of RC rules of the kit' \
    --note '$(TOP_DESIGN)/*.spef=one extraction, eco.spef, under each corner name' \
    --note '$(TOP_DESIGN)/*.lib=partitions timed with the $(TOP_PARTITION) model of the same corner' \
    --note '$(TOP_DESIGN)/*.gds=partitions merged, SRAM macros as empty cells' \
    --note '$(TOP_PARTITION)/*.gds=SRAM macros as empty cells' \
    --note '$(TOP_PARTITION)/*.lef=abstract of the partition that the top routes against' \
    --note '$(TOP_DESIGN)/*.lef=abstract of the ECO database, each layer closed past a 1 um edge band' \
    --note '*.sdc=sourced project files written in place' \
    --note '*.odb=ECO database of the router' --note '*.def=ECO database as DEF'

$(HANDOFF)/inputs.sha256: $(HANDOFF_TOP_LIBERTY) $(HANDOFF_TOP_LEF) FORCE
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
	        echo "constraints/$$level.$$mode.sdc, sourced files in place, to $(HANDOFF)/$$level/$$level.$$mode.sdc"; \
	        $(HANDOFF_INLINE_SDC) constraints/$$level.$$mode.sdc > $(HANDOFF)/$$level/$$level.$$mode.sdc || exit 1; \
	    done; \
	done
	$(PYTHON) scripts/checks/abstract_pins.py $(HANDOFF_PARTITION).lef $(HANDOFF_TOP).lef
	$(PYTHON) scripts/handoff/manifest.py --root $(HANDOFF) --out $@ \
	    --title "Scoria-DTE hand-off views with periodic resynchronization" $(HANDOFF_NOTES) $(HANDOFF_FILES)

# --------------------------------------------------------------------------
# Entry points
# --------------------------------------------------------------------------
.PHONY: handoff test-handoff-manifest

handoff: $(HANDOFF)/MANIFEST.txt
	$(call handoff_require,$(HANDOFF_FILES))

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
