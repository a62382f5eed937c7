# ==========================================================================
# metal.mk
# Release 1.2 register change in metal on the grade's top
# ==========================================================================
# Included by the Makefile after flow/top.mk and eco/metal.mk. The build
# rules need the grade's settings (GRADE=1g LEVEL=dte_top), so a make with
# other settings passes their targets on to one that has them.

METAL_BUILD     := build/1g/dte_top/metal
METAL_JSON      := designs/dte_top_1g_metal.json
METAL_RTL       := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(METAL_JSON)"))["files"]))' 2>/dev/null)
METAL_INCLUDES  := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(METAL_JSON)")).get("inc") or []))' 2>/dev/null)
METAL_SYNTH     := $(METAL_BUILD)/synth/synth.v
METAL_LAYOUT    := $(foreach file,odb def v spef gds,$(METAL_BUILD)/metal.$(file))
METAL_SCRIPTS   := flow/metal/metal.tcl scripts/metal/plan.py scripts/metal/netlist.py scripts/metal/check.py \
                   scripts/metal/masks.py tools/metal_hooks.tcl

# Routing results may differ with the thread count, so the stage keeps
# one of its own whatever the caller's THREADS
METAL_THREADS   ?= 4

.PHONY: metal-synth metal-top metal-pictures signoff-metal

ifeq ($(GRADE)/$(LEVEL),1g/dte_top)

# --------------------------------------------------------------------------
# Synthesis of the patched RTL
# --------------------------------------------------------------------------
# The grade's top synthesis, with the patched copy's RTL in its place
$(METAL_BUILD)/synth/inputs.sha256: $(METAL_SRC)/applied FORCE | build
	@$(STAMP) $@ $(METAL_JSON) $(METAL_RTL) $(SDC_ALL) $(SYNTH_SOURCES) $(LIBERTY) \
	    --set "tool=$(SYNTH_VERSION)" --set "dont_use=$(DONT_USE)" \
	    --set "blackboxes=$(SYNTH_BLACKBOXES)" --set "parameters=$(SYNTH_PARAMETERS)"

$(METAL_SYNTH): SYNTH_RTL = $(METAL_RTL)
$(METAL_SYNTH): SYNTH_INCLUDES = $(METAL_INCLUDES)
$(METAL_SYNTH): $(METAL_BUILD)/synth/inputs.sha256
	$(SYNTH) $(METAL_BUILD)/synth 2>&1 | tee $(METAL_BUILD)/synth/synth.log

# --------------------------------------------------------------------------
# Metal ECO on release 1.1's final top
# --------------------------------------------------------------------------
METAL_INPUTS = $(TOP_ECO_DIR)/eco.odb $(TOP_ECO_DIR)/eco.spef $(METAL_SRC)/applied $(TOP_JUDGE_SDC) $(SDC_ALL)

# Settings of the change (scripts/metal/plan.py and flow/metal/metal.tcl)
export METAL_START        = $(TOP_ECO_DIR)/eco.odb
export METAL_START_SPEF   = $(TOP_ECO_DIR)/eco.spef
export METAL_DIR          = $(METAL_BUILD)
export METAL_HOOKS        = tools/metal_hooks.tcl
export METAL_AVOID        = $(METAL_BUILD)/avoid.txt
# The change is routed on M2 to M4, with M1 for pin access
export METAL_LAYER_MIN    = M2
export METAL_LAYER_MAX    = M4
export METAL_ROUTE_SEED   = 0
# Counters whose event path had under 115 ps of setup slack in release
# 1.1 (stall 2, reserved 3, packets 0 and 2, corrected) are stopped at
# their clock gate's enable, which had 133 ps or more. The enables with
# the least slack (reserved 3, corrected) take one AO22.
export METAL_AT_ENABLE    = u_reg_clk.g_core[2].u_stalls u_reg_clk.g_core[3].u_reserved \
                            u_reg_clk.g_core[0].u_packets u_reg_clk.g_core[2].u_packets u_reg_clk.u_corrected
export METAL_AT_ENABLE_SINGLE = u_reg_clk.g_core[3].u_reserved u_reg_clk.u_corrected
# The low bit of the uncorrectable count, behind a hold buffer, takes one AO22
export METAL_SINGLE       = uncorr0
# FREEZE's axi_clk leaf is about 80 ps earlier than the counting copies'
# clk leaves at the fast corner. Two buffers of the spine island, about
# 100 um east, pad that path for hold with their wires there and back.
export METAL_COPY_CHAIN   = BUF BUF
export METAL_COPY_ISLAND  = spine
# The CTRL read data has most of an axi_clk period, so its AO22 comes from
# the spine island, behind buffers that drive the long wires
export METAL_READ_ISLAND  = spine
# Routes whose kept layers changed are planned again without the spares
# that the router had to clear a standing wire from, at most this often
METAL_ATTEMPTS ?= 4
export PYTHON

export METAL_SRC METAL_JSON

$(METAL_BUILD)/inputs.sha256: $(METAL_INPUTS) FORCE
	@for script in $(METAL_SCRIPTS); do \
	    test -f $$script || { echo "$@: missing $$script, which the metal ECO runs" >&2; exit 1; }; \
	done
	@mkdir -p $(@D)
	@$(STAMP) $@ $(METAL_INPUTS) $(METAL_SCRIPTS) $(TOP_COMMON) $(TOP_PARTITION_SLOW_LIB) $(TOP_PARTITION_FAST_LIB) \
	    --set "tool=$(PNR_VERSION)" --set "settings=$(TOP_SETTINGS) $(TOP_ECO_SETTINGS)" \
	    --set "libraries=$(TOP_SLOW_LIBS) $(TOP_FAST_LIBS)" --set "dont_use=$(TOP_DONT_USE)" \
	    --set "threads=$(METAL_THREADS)" \
	    --set "metal=$(METAL_LAYER_MIN) $(METAL_LAYER_MAX) $(METAL_ROUTE_SEED) $(METAL_AT_ENABLE) / $(METAL_AT_ENABLE_SINGLE) / $(METAL_SINGLE) / $(METAL_COPY_CHAIN) / $(METAL_COPY_ISLAND) / $(METAL_READ_ISLAND) / $(METAL_ATTEMPTS)"

$(METAL_BUILD)/metal.odb: private override THREADS = $(METAL_THREADS)
$(METAL_BUILD)/metal.odb: $(METAL_BUILD)/inputs.sha256
	rm -f $@ $(METAL_AVOID) $(METAL_BUILD)/assignment.txt && touch $(METAL_AVOID)
	@for attempt in $$(seq $(METAL_ATTEMPTS)); do \
	    echo "metal ECO, attempt $$attempt, spares left out: $$(tr '\n' ' ' < $(METAL_AVOID))"; \
	    $(PNR) flow/metal/metal.tcl > $(METAL_BUILD)/metal.log 2>&1 || { tail -20 $(METAL_BUILD)/metal.log; exit 1; }; \
	    cp $(METAL_BUILD)/metal.log $(METAL_BUILD)/metal.$$attempt.log; \
	    if $(PYTHON) scripts/metal/masks.py $(METAL_BUILD)/start.def $(METAL_BUILD)/metal.def \
	        --report $(METAL_BUILD)/masks.txt --plan $(METAL_BUILD)/plan.txt --avoid $(METAL_AVOID); then \
	        exit 0; \
	    fi; \
	done; \
	rm -f $@; echo "metal ECO: a kept layer still changes after $(METAL_ATTEMPTS) attempts" >&2; exit 1

$(METAL_BUILD)/metal.def $(METAL_BUILD)/metal.v $(METAL_BUILD)/metal.spef: $(METAL_BUILD)/metal.odb
	@test -f $@

# GDS with the partitions merged
$(METAL_BUILD)/metal.gds: $(METAL_BUILD)/metal.def $(TOP_PARTITION_GDS) scripts/top/merge_gds.py
	$(PYTHON) scripts/top/merge_gds.py --def $< --tech $(TOP_KLAYOUT_TECH) \
	    --lef $(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_MACRO_LEFS) $(TOP_PARTITION_LEF) \
	    --blocks $(TOP_PARTITION_GDS) --libraries $(TOP_CELL_GDS) \
	    --allow-empty $(TOP_GDS_ALLOW_EMPTY) --out $@ 2>&1 | tee $(METAL_BUILD)/gds.log

metal-synth: $(METAL_SYNTH)
metal-top: $(METAL_LAYOUT)

# --------------------------------------------------------------------------
# Pictures of the register island
# --------------------------------------------------------------------------
# Drawn by OpenROAD from the DEF before and after the change
METAL_PICTURES = $(METAL_BUILD)/island_before.png $(METAL_BUILD)/island_after.png

$(METAL_BUILD)/island_before.png: METAL_PICTURE_DEF = $(METAL_BUILD)/start.def
$(METAL_BUILD)/island_after.png: METAL_PICTURE_DEF = $(METAL_BUILD)/metal.def
$(METAL_PICTURES): $(METAL_BUILD)/metal.odb flow/metal/picture.tcl
	sed -n 's/^metal_move {[^}]*} [A-Z0-9]* {\([^}]*\)} {\([^}]*\)}/\1\n\2/p; s/^metal_new_net {\([^}]*\)}/\1/p' \
	    $(METAL_BUILD)/edits.tcl | sort -u > $(basename $@).nets
	METAL_PICTURE_DEF=$(METAL_PICTURE_DEF) METAL_PICTURE=$@ METAL_PICTURE_CELLS='spare_registers_*' \
	METAL_PICTURE_NETS=$(basename $@).nets \
	METAL_PICTURE_MARGIN=3 METAL_PICTURE_WIDTH=640 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -no_splash flow/metal/picture.tcl 2>&1 | tee $(basename $@).log
	@test -f $@
	convert $@ -colors 32 PNG8:$@

metal-pictures: $(METAL_PICTURES)

else

metal-synth metal-top metal-pictures $(METAL_SYNTH) $(METAL_LAYOUT): FORCE
	$(MAKE) --no-print-directory GRADE=1g LEVEL=dte_top $@

endif

# --------------------------------------------------------------------------
# Project checks on release 1.2
# --------------------------------------------------------------------------
# The grade's checks, with the top's layout, netlist and sign-off run
# taken from the metal change and the RTL from the patched copy. The
# partition is the grade's own.
METAL_CHECK_WORK     = build/metal/checks
METAL_PARTITION      = build/1g/dte_encoder/final
METAL_TOP_ABSTRACT   = build/1g/dte_top/abstract/dte_encoder.lef
METAL_LANDING_FILES  = $(METAL_RTL) $(wildcard rtl/models/*.sv) \
                       $(CHECK_PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                       $(shell $(PYTHON) -c 'import json; print(" ".join(f for f in json.load(open("$(METAL_JSON)"))["bench"]["files"] if "/tb/" in f))' 2>/dev/null)

METAL_CHECKS = metal-check-slvt metal-check-reset-x metal-check-scan-shift metal-check-scan-shift-top \
               metal-check-ir metal-check-flat-timing metal-check-inv-latency metal-check-channel
.PHONY: metal-checks $(METAL_CHECKS)

metal-checks: $(METAL_CHECKS)

metal-check-slvt:
	$(MAKE) --no-print-directory check-slvt SLVT_PARTITION=$(METAL_PARTITION)/final.def \
	    SLVT_TOP=$(METAL_BUILD)/metal.def

metal-check-reset-x:
	mkdir -p $(METAL_CHECK_WORK)
	printf '%s\n' $(METAL_RTL) > $(METAL_CHECK_WORK)/reset_x_files.f
	$(MAKE) --no-print-directory check-reset-x RESET_X_FILES=$(METAL_CHECK_WORK)/reset_x_files.f \
	    CHECK_WORK=$(METAL_CHECK_WORK)

metal-check-scan-shift:
	$(MAKE) --no-print-directory check-scan-shift SCAN_SHIFT_DEF=$(METAL_PARTITION)/final.def \
	    CHECK_WORK=$(METAL_CHECK_WORK)

metal-check-scan-shift-top:
	$(MAKE) --no-print-directory check-scan-shift SCAN_SHIFT_LEVEL=dte_top \
	    SCAN_SHIFT_DEF="$(METAL_BUILD)/metal.def $(METAL_PARTITION)/final.def" \
	    SCAN_SHIFT_LEFS=$(METAL_TOP_ABSTRACT) CHECK_WORK=$(METAL_CHECK_WORK)

metal-check-ir:
	$(MAKE) --no-print-directory check-ir IR_PARTITION_REPORT=$(SIGNOFF_OUT)/dte_encoder_1g/report.json \
	    IR_TOP_REPORT=$(SIGNOFF_OUT)/dte_top_1g_metal/report.json

metal-check-flat-timing:
	$(MAKE) --no-print-directory check-flat-timing CHECK_WORK=$(METAL_CHECK_WORK) FLAT_SDC_DIR=constraints/1g FLAT_HOLD_MIN_PS=5 \
	    FLAT_PARTITION_NETLIST=$(METAL_PARTITION)/final.v \
	    FLAT_PARTITION_SPEF=$(METAL_PARTITION)/dte_encoder.slow.spef \
	    FLAT_TOP_NETLIST=$(METAL_BUILD)/metal.v FLAT_TOP_SPEF=$(METAL_BUILD)/metal.spef

metal-check-inv-latency:
	$(call require,$(METAL_LANDING_FILES))
	mkdir -p $(METAL_CHECK_WORK)/landing
	printf '%s\n' $(METAL_LANDING_FILES) > $(METAL_CHECK_WORK)/landing/files.f
	$(CHECK_SIM) dte_tb $(METAL_CHECK_WORK)/landing/files.f +test=landing > $(METAL_CHECK_WORK)/landing/landing.log 2>&1
	$(MAKE) --no-print-directory check-inv-latency INV_LATENCY_LOG=$(METAL_CHECK_WORK)/landing/landing.log

metal-check-channel:
	$(call require,$(METAL_BUILD)/metal.def $(METAL_TOP_ABSTRACT))
	$(TOP_CHANNEL_CHECK) $(METAL_BUILD)/metal.def --lef $(METAL_TOP_ABSTRACT)

# --------------------------------------------------------------------------
# Sign-off of release 1.2
# --------------------------------------------------------------------------
# The grade's partition and top as make signoff-1g builds them, the
# patched sources, their synthesis and the metal ECO, then the grade's
# partition sign-off, whose run the top's levels check reads, the
# top's, and the checks. Every step runs, and the target fails if any
# failed. The release run: make signoff-metal METAL_SIGNOFF_FLAGS=--release
METAL_SIGNOFF_FLAGS ?=
METAL_SIGNOFF_JOBS  ?= $(GRADE_SIGNOFF_JOBS)

signoff-metal: | build
	@failed=0; \
	$(MAKE) --no-print-directory GRADE=1g LEVEL=dte_encoder final views || failed=1; \
	$(MAKE) --no-print-directory GRADE=1g LEVEL=dte_top final || failed=1; \
	$(MAKE) --no-print-directory GRADE=1g LEVEL=dte_top metal-src metal-synth metal-top || failed=1; \
	signoff run -j $(METAL_SIGNOFF_JOBS) $(METAL_SIGNOFF_FLAGS) signoff/dte_encoder_1g.toml \
	    --out $(SIGNOFF_OUT)/dte_encoder_1g || failed=1; \
	signoff run -j $(METAL_SIGNOFF_JOBS) $(METAL_SIGNOFF_FLAGS) signoff/dte_top_1g_metal.toml \
	    --out $(SIGNOFF_OUT)/dte_top_1g_metal || failed=1; \
	for step in $(METAL_CHECKS); do \
	    $(MAKE) --no-print-directory $$step || $(call step_missed,$$step); \
	done; \
	test $$failed -eq 0

