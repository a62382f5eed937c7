# ==========================================================================
# Makefile
# Build, check and sign-off targets of both levels
# ==========================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

include tools/tools.mk

# --------------------------------------------------------------------------
# Settings from a calling make
# --------------------------------------------------------------------------
# The layout settings (TOP_*, ECO_* and the names in flow/settings.mk) are
# exported to the stage scripts. A make that calls another for a grade,
# as signoff-1g does, would hand its own values down through the
# environment, where the callee's ?= defaults keep them: the grade's top
# then read release 1.0's partition paths (build/dte_encoder/final). They
# are never taken from the environment; give them on the command line.
ENV_SETTING_NAMES := $(shell sed -n 's/^\([A-Z][A-Z0-9_]*\) *?=.*/\1/p' flow/settings.mk)
$(foreach name,$(.VARIABLES),$(if $(and $(filter environment,$(origin $(name))),\
    $(filter TOP_% ECO_% $(ENV_SETTING_NAMES),$(name))),$(eval undefine $(name))))

# --------------------------------------------------------------------------
# Levels and folders
# --------------------------------------------------------------------------
LEVELS      := dte_encoder dte_top
LEVEL       ?= dte_encoder
# Speed grade: empty for release 1.0 (900 MHz), 1g for the 1.0 GHz grade
GRADE       ?=
BUILD        = build/$(if $(GRADE),$(GRADE)/)$(LEVEL)
THREADS     ?= 8
PYTHON      ?= python3
STAMP        = $(PYTHON) scripts/stamp.py
SIGNOFF_OUT ?= build/signoff

# Stages that the layout flow adds in flow/stages.mk
STAGES      := synth floorplan place cts route final

export THREADS

# --------------------------------------------------------------------------
# Libraries (slow corner)
# --------------------------------------------------------------------------
# Flops and clock cells come from the first flavour, so LVT leads.
ASAP7_LIB   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_GROUPS  := SEQ INVBUF SIMPLE AO OA
LIB_LVT     := $(foreach group,$(LIB_GROUPS),$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_LVT_SS_nldm_*.lib*))
LIB_SLVT    := $(foreach group,$(LIB_GROUPS),$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_SLVT_SS_nldm_*.lib*))

# The clock-gate wrapper instantiates an RVT gate. Its library is read last,
# with every RVT cell barred, so that mapping never picks one.
LIB_RVT_SEQ := $(wildcard $(ASAP7_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib)

# Flops without a scan twin, and SLVT sequential cells
DONT_USE    := DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* \
               DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL \
               *_ASAP7_75t_R

# --------------------------------------------------------------------------
# Level settings
# --------------------------------------------------------------------------
MACROS_dte_encoder   := fakeram7_64x28 fakeram_256x128
MACROS_dte_top       := fakeram7_2048x39
BLACKBOXES_dte_encoder :=
BLACKBOXES_dte_top   := dte_encoder
CLOCKS_dte_encoder   := clk
CLOCKS_dte_top       := clk axi_clk

# Output FIFO depth of the partition; empty keeps the RTL default
FIFO_DEPTH  ?=

DESIGN_JSON  = designs/$(LEVEL)$(if $(GRADE),_$(GRADE)).json
RTL_FILES   := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
RTL_INCLUDES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("inc") or []))' 2>/dev/null)
MACRO_LIBS   = $(foreach macro,$(MACROS_$(LEVEL)),$(ASAP7_LIB)/$(macro).lib)
LIBERTY      = $(LIB_LVT) $(LIB_SLVT) $(LIB_RVT_SEQ) $(MACRO_LIBS)
SDC_DIR      = constraints$(if $(GRADE),/$(GRADE))
SDC_FUNC     = $(SDC_DIR)/$(LEVEL).func.sdc
SDC_SHIFT    = $(SDC_DIR)/$(LEVEL).shift.sdc
SDC_ALL      = $(wildcard constraints/*.sdc $(if $(GRADE),$(SDC_DIR)/*.sdc))

# Read by the synthesis and equivalence scripts
export SYNTH_TOP        = $(LEVEL)
export SYNTH_RTL        = $(RTL_FILES)
export SYNTH_INCLUDES   = $(RTL_INCLUDES)
export SYNTH_LIBERTY    = $(LIBERTY)
export SYNTH_DONT_USE   = $(DONT_USE)
export SYNTH_BLACKBOXES = $(BLACKBOXES_$(LEVEL))
export SYNTH_SDC        = $(SDC_FUNC)
export SYNTH_SLVT_PCT   = 25
export EQUIV_CLOCKS     = $(CLOCKS_$(LEVEL))
export SYNTH_PARAMETERS = $(if $(and $(FIFO_DEPTH),$(filter dte_encoder,$(LEVEL))),D=$(FIFO_DEPTH))

# --------------------------------------------------------------------------
# Entry points
# --------------------------------------------------------------------------
.PHONY: help ci ci-lane bench verify early equiv model signoff clean FORCE synth test-model eco-bench metal-bench

help:
	@echo "make synth|floorplan|place|cts|route|final [LEVEL=$(LEVELS)]"
	@echo "make STAGE-LEVEL       one stage of one level, such as synth-dte_top"
	@echo "make equiv-dte_encoder equivalence of the partition netlist with its RTL"
	@echo "make early             constraint check of LEVEL on its latest netlist or DEF"
	@echo "make bench             design and testbench checks of both levels"
	@echo "make verify            bench, coverage and mutants of both levels"
	@echo "make model             protocol models"
	@echo "make ci                what CI runs"
	@echo "make signoff           both levels from a clean build to sign-off"
	@echo "make signoff-lp        release 1.3, both levels of the power-recovery grade to sign-off"
	@echo "make signoff-reset     release 1.4, release 1.3 with the reset repairs, to sign-off"

# One stage of one level, as STAGE-LEVEL
$(foreach stage,$(STAGES) early equiv clean,$(foreach level,$(LEVELS),$(stage)-$(level))):
	$(MAKE) --no-print-directory LEVEL=$(lastword $(subst -, ,$@)) $(firstword $(subst -, ,$@))

# A fresh clone builds into a plain folder, so CI and release runs start
# empty. A working copy may point build/ at a cache folder by hand.
build:
	mkdir -p build

FORCE:

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
# Each stage has a stamp of its inputs' content. The stamp keeps its date
# while the content is unchanged, so a fresh clone redoes nothing.
synth: $(BUILD)/synth/synth.v

$(BUILD)/synth/inputs.sha256: FORCE | build
	@test -f $(DESIGN_JSON) || { echo "missing $(DESIGN_JSON)" >&2; exit 1; }
	@$(STAMP) $@ $(DESIGN_JSON) $(RTL_FILES) $(SDC_ALL) $(SYNTH_SOURCES) $(LIBERTY) \
	    --set "tool=$(SYNTH_VERSION)" --set "dont_use=$(DONT_USE)" \
	    --set "blackboxes=$(SYNTH_BLACKBOXES)" --set "parameters=$(SYNTH_PARAMETERS)"

$(BUILD)/synth/synth.v: $(BUILD)/synth/inputs.sha256
	$(SYNTH) $(BUILD)/synth 2>&1 | tee $(BUILD)/synth/synth.log

# --------------------------------------------------------------------------
# Equivalence checking
# --------------------------------------------------------------------------
# The latest netlist of the level against its RTL, guided by the inner
# stages of its synthesis. flow/stages.mk may name a later netlist.
EQUIV_INPUT = $(or $(EQUIV_NETLIST_$(LEVEL)),$(BUILD)/synth/synth.v)

equiv: $(BUILD)/equiv/passed

$(BUILD)/equiv/inputs.sha256: $(EQUIV_INPUT) $(BUILD)/synth/synth.v FORCE
	@$(STAMP) $@ $(EQUIV_INPUT) $(BUILD)/synth/synth.v $(RTL_FILES) $(EQUIV_SOURCES) \
	    --set "tool=$(EQUIV_VERSION)"

$(BUILD)/equiv/passed: $(BUILD)/equiv/inputs.sha256
	rm -f $@
	$(EQUIV) $(EQUIV_INPUT) $(BUILD)/equiv $(BUILD)/synth/stages
	cp $(BUILD)/equiv/inputs.sha256 $@

# --------------------------------------------------------------------------
# Layout stages (floorplan, place, cts, route, final)
# --------------------------------------------------------------------------
# flow/stages.mk defines them for LEVEL with BUILD, PNR, THREADS and STAMP.
# It may set EARLY_INPUT_<level> to a placed DEF, EQUIV_NETLIST_<level> to a
# placed netlist, FLOW_REACHES_GDS to 1, and add to CI_TARGETS.
CI_TARGETS :=
ifneq ($(GRADE),)
include flow/grade_$(GRADE).mk
endif
-include flow/stages.mk
include flow/top.mk
include eco/eco.mk
include eco/metal.mk
include eco/lp.mk
include eco/reset.mk
include flow/eco/eco.mk
include flow/eco/top.mk
include flow/metal.mk
include flow/lp.mk
include flow/reset.mk

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
EARLY_INPUT = $(or $(EARLY_INPUT_$(LEVEL)),$(BUILD)/synth/synth.v)

SIGNOFF_NAME = $(LEVEL)$(if $(GRADE),_$(GRADE))

early: $(EARLY_INPUT)
	signoff run -j $(THREADS) signoff/$(SIGNOFF_NAME).toml --early $(EARLY_INPUT) --out $(SIGNOFF_OUT)-early-$(SIGNOFF_NAME)

# Both levels run, and the target fails if either fails
bench: | build
	status=0; \
	for level in $(LEVELS); do \
	    signoff run -j $(THREADS) signoff/$$level.toml --only lock,design,bench \
	        --out $(SIGNOFF_OUT)-bench-$$level || status=1; \
	done; \
	exit $$status

# The changed partition's bench on the patched copy, as CI runs it
eco-bench: | build
	$(MAKE) --no-print-directory eco-src
	signoff run -j $(THREADS) signoff/dte_encoder_eco.toml --only lock,design,bench \
	    --out $(SIGNOFF_OUT)-bench-dte_encoder_eco

# The bench of release 1.2 on its patched copy
metal-bench: | build
	$(MAKE) --no-print-directory metal-src
	signoff run -j $(THREADS) signoff/dte_top_1g_metal.toml --only lock,design,bench \
	    --out $(SIGNOFF_OUT)-bench-dte_top_1g_metal

# The bench with coverage and mutants, as CI runs it
verify: | build
	status=0; \
	for level in $(LEVELS); do \
	    signoff run -j $(THREADS) signoff/$$level.toml --only lock,design,bench,coverage,mutants \
	        --out $(SIGNOFF_OUT)-verify-$$level || status=1; \
	done; \
	exit $$status

model:
	$(MAKE) -C murphi model

# Every step runs, and the summary line counts them. The bench steps, the
# flow steps and the grade's steps share no files but the patched sources,
# which are made first, so they run side by side in four lanes, each with
# its own log, printed once all have ended. The benches are release 1.4's,
# with coverage and mutants, the top's in one lane and the partition's in
# another. The benches of releases 1.0 to 1.3 (verify, eco-bench,
# metal-bench, lp-bench) stay as make targets outside CI.
CI_BENCH_STEPS   = reset-verify-dte_top_1g_reset

CI_PATCHED_STEPS   = reset-verify-dte_encoder_1g_reset
CI_PATCHED_THREADS ?= 4
CI_FLOW_STEPS    = test-model check-cases synth-dte_encoder equiv-dte_encoder \
                   early-dte_encoder synth-dte_top early-dte_top reset-check-reset-x landing-log \
                   check-inv-latency $(CI_TARGETS)
CI_FLOW_THREADS ?= 4

# The 1.0 GHz grade's partition through placement, in a lane of its own
CI_GRADE_STEPS   = synth-1g equiv-1g place-1g check-floorplan-1g early-1g
CI_GRADE_THREADS ?= 4

.PHONY: synth-1g equiv-1g place-1g check-floorplan-1g early-1g
synth-1g equiv-1g place-1g check-floorplan-1g early-1g:
	$(MAKE) --no-print-directory GRADE=1g LEVEL=dte_encoder $(patsubst %-1g,%,$@)

test-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

ci-lane:
	@passed=0; failed=0; \
	for step in $(STEPS); do \
	    echo "==== $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "==== $$step passed in $$(( $$(date +%s) - start )) s"; \
	    else \
	        failed=$$((failed + 1)); echo "==== $$step FAILED in $$(( $$(date +%s) - start )) s"; \
	    fi; \
	done; \
	echo "$$passed $$failed" > $(LANE_RESULT)

ci: | build
	@mkdir -p build/ci
	@rm -f build/ci/*.result
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory reset-src > build/ci/reset-src.log 2>&1 || { cat build/ci/reset-src.log; exit 1; }; \
	$(MAKE) --no-print-directory ci-lane STEPS="$(CI_BENCH_STEPS)" \
	    LANE_RESULT=build/ci/bench.result > build/ci/bench.log 2>&1 & bench=$$!; \
	$(MAKE) --no-print-directory ci-lane STEPS="$(CI_PATCHED_STEPS)" THREADS=$(CI_PATCHED_THREADS) \
	    LANE_RESULT=build/ci/patched.result > build/ci/patched.log 2>&1 & patched=$$!; \
	$(MAKE) --no-print-directory ci-lane STEPS="$(CI_FLOW_STEPS)" THREADS=$(CI_FLOW_THREADS) \
	    LANE_RESULT=build/ci/flow.result > build/ci/flow.log 2>&1 & flow=$$!; \
	$(MAKE) --no-print-directory ci-lane STEPS="$(CI_GRADE_STEPS)" THREADS=$(CI_GRADE_THREADS) \
	    LANE_RESULT=build/ci/grade.result > build/ci/grade.log 2>&1 & grade=$$!; \
	wait $$bench; wait $$patched; wait $$flow; wait $$grade; \
	cat build/ci/bench.log build/ci/patched.log build/ci/flow.log build/ci/grade.log; \
	passed=0; failed=0; \
	for lane in bench patched flow grade; do \
	    if [ -s build/ci/$$lane.result ]; then \
	        read lane_passed lane_failed < build/ci/$$lane.result; \
	    else \
	        echo "==== lane $$lane left no result"; lane_passed=0; lane_failed=1; \
	    fi; \
	    passed=$$((passed + lane_passed)); failed=$$((failed + lane_failed)); \
	done; \
	echo "$$passed passed, $$failed failed in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------
# Both frozen levels from their RTL to GDS, the resynchronization ECO on
# both, sign-off of all four, then the project's own checks on the frozen
# and on the changed layouts. The frozen and the changed pair are signed
# off side by side, each partition before its top, whose levels check
# reads the partition's run. Every step runs, and the target fails if any
# failed.
# A failing step of an earlier release that tb/pending lists under its own
# name is an open item of that release, printed as such, and fails nothing
# else. tb/pending is the one list of open items that sign-off reads.
step_missed = { if grep -q "^$(1)[[:space:]]" tb/pending 2>/dev/null; then \
                    echo "==== $(1) OPEN, listed in tb/pending"; \
                else failed=1; echo "==== $(1) FAILED"; fi; }

SIGNOFF_CHECKS = check-floorplan test-top-channel check-slvt check-reset-x \
                 check-scan-shift check-scan-shift-top check-ir check-flat-timing \
                 landing-log check-inv-latency
SIGNOFF_JOBS  ?= 7
# The release run: make signoff ECO_SIGNOFF_FLAGS=--release
ECO_SIGNOFF_FLAGS ?=

signoff: | build
	@failed=0; \
	$(MAKE) --no-print-directory LEVEL=dte_encoder final views || failed=1; \
	$(MAKE) --no-print-directory LEVEL=dte_top final || failed=1; \
	$(MAKE) --no-print-directory LEVEL=dte_encoder eco-src eco-partition eco-check || failed=1; \
	$(MAKE) --no-print-directory LEVEL=dte_top eco-top || failed=1; \
	( signoff run -j $(SIGNOFF_JOBS) signoff/dte_encoder.toml --out $(SIGNOFF_OUT)/dte_encoder; frozen_enc=$$?; \
	  signoff run -j $(SIGNOFF_JOBS) signoff/dte_top.toml --out $(SIGNOFF_OUT)/dte_top; \
	  test $$? -eq 0 -a $$frozen_enc -eq 0 ) > $(SIGNOFF_OUT)-frozen.log 2>&1 & frozen=$$!; \
	( signoff run -j $(SIGNOFF_JOBS) $(ECO_SIGNOFF_FLAGS) signoff/dte_encoder_eco.toml --out $(SIGNOFF_OUT)/dte_encoder_eco; eco_enc=$$?; \
	  signoff run -j $(SIGNOFF_JOBS) $(ECO_SIGNOFF_FLAGS) signoff/dte_top_eco.toml --out $(SIGNOFF_OUT)/dte_top_eco; \
	  test $$? -eq 0 -a $$eco_enc -eq 0 ) > $(SIGNOFF_OUT)-eco.log 2>&1 & eco=$$!; \
	wait $$frozen || failed=1; \
	wait $$eco || failed=1; \
	cat $(SIGNOFF_OUT)-frozen.log $(SIGNOFF_OUT)-eco.log; \
	for step in $(SIGNOFF_CHECKS) $(ECO_CHECKS); do \
	    $(MAKE) --no-print-directory $$step || $(call step_missed,$$step); \
	done; \
	test $$failed -eq 0

# --------------------------------------------------------------------------
# Sign-off of the 1.0 GHz grade
# --------------------------------------------------------------------------
# Both levels of the grade from the changed RTL to GDS, the partition's
# sign-off and then the top's, whose levels check reads the partition's
# run, then the project's checks on the grade's layouts. The release run:
# make signoff-1g GRADE_SIGNOFF_FLAGS=--release
GRADE_SIGNOFF_FLAGS ?=
GRADE_SIGNOFF_JOBS  ?= 8

.PHONY: signoff-1g
signoff-1g: | build
	@failed=0; \
	$(MAKE) --no-print-directory GRADE=1g LEVEL=dte_encoder final views || failed=1; \
	$(MAKE) --no-print-directory GRADE=1g LEVEL=dte_top final || failed=1; \
	signoff run -j $(GRADE_SIGNOFF_JOBS) $(GRADE_SIGNOFF_FLAGS) signoff/dte_encoder_1g.toml \
	    --out $(SIGNOFF_OUT)/dte_encoder_1g || failed=1; \
	signoff run -j $(GRADE_SIGNOFF_JOBS) $(GRADE_SIGNOFF_FLAGS) signoff/dte_top_1g.toml \
	    --out $(SIGNOFF_OUT)/dte_top_1g || failed=1; \
	for step in $(GRADE_CHECKS); do \
	    $(MAKE) --no-print-directory $$step || $(call step_missed,$$step); \
	done; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)

# --------------------------------------------------------------------------
# Project checks
# --------------------------------------------------------------------------
include scripts/checks/checks.mk
include flow/handoff.mk
-include scripts/grade/report.mk
