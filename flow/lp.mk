# ==========================================================================
# lp.mk
# Release 1.3 power recovery: sign-off and checks
# ==========================================================================
# Included by the Makefile after flow/metal.mk. Both levels are built with
# GRADE=1g_lp from the patched copy of eco/lp.mk into build/1g_lp/.

LP_BUILD        := build/1g_lp
LP_JSON         := designs/dte_top_1g_lp.json
LP_PARTITION_JSON := designs/dte_encoder_1g_lp.json
LP_RTL          := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(LP_JSON)"))["files"]))' 2>/dev/null)
LP_PARTITION    := $(LP_BUILD)/dte_encoder/final
LP_TOP          := $(LP_BUILD)/dte_top/eco
LP_TOP_ABSTRACT := $(LP_BUILD)/dte_top/abstract/dte_encoder.lef
LP_CHECK_WORK   := $(LP_BUILD)/checks
LP_LANDING_FILES = $(LP_RTL) $(wildcard rtl/models/*.sv) \
                   $(CHECK_PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                   $(shell $(PYTHON) -c 'import json; print(" ".join(f for f in json.load(open("$(LP_JSON)"))["bench"]["files"] if "/tb/" in f))' 2>/dev/null)

# --------------------------------------------------------------------------
# Project checks on release 1.3
# --------------------------------------------------------------------------
LP_CHECKS = lp-check-slvt lp-check-reset-x lp-check-scan-shift lp-check-scan-shift-top \
            lp-check-ir lp-check-flat-timing lp-check-inv-latency lp-check-channel lp-check-macro-floor \
            lp-check-counter-mutants
.PHONY: lp-checks $(LP_CHECKS) signoff-lp lp-bench lp-power-tables

lp-checks: $(LP_CHECKS)

lp-check-slvt:
	$(MAKE) --no-print-directory check-slvt SLVT_PARTITION=$(LP_PARTITION)/final.def SLVT_TOP=$(LP_TOP)/eco.def

lp-check-reset-x:
	mkdir -p $(LP_CHECK_WORK)
	printf '%s\n' $(LP_RTL) > $(LP_CHECK_WORK)/reset_x_files.f
	$(MAKE) --no-print-directory check-reset-x RESET_X_FILES=$(LP_CHECK_WORK)/reset_x_files.f \
	    CHECK_WORK=$(LP_CHECK_WORK)

lp-check-scan-shift:
	$(MAKE) --no-print-directory check-scan-shift SCAN_SHIFT_DEF=$(LP_PARTITION)/final.def \
	    CHECK_WORK=$(LP_CHECK_WORK)

lp-check-scan-shift-top:
	$(MAKE) --no-print-directory check-scan-shift SCAN_SHIFT_LEVEL=dte_top \
	    SCAN_SHIFT_DEF="$(LP_TOP)/eco.def $(LP_PARTITION)/final.def" \
	    SCAN_SHIFT_LEFS=$(LP_TOP_ABSTRACT) CHECK_WORK=$(LP_CHECK_WORK)

lp-check-ir:
	$(MAKE) --no-print-directory check-ir IR_PARTITION_REPORT=$(SIGNOFF_OUT)/dte_encoder_1g_lp/report.json \
	    IR_TOP_REPORT=$(SIGNOFF_OUT)/dte_top_1g_lp/report.json

lp-check-flat-timing:
	$(MAKE) --no-print-directory check-flat-timing CHECK_WORK=$(LP_CHECK_WORK) FLAT_SDC_DIR=constraints/1g_lp FLAT_HOLD_MIN_PS=5 \
	    FLAT_PARTITION_NETLIST=$(LP_PARTITION)/final.v \
	    FLAT_PARTITION_SPEF=$(LP_PARTITION)/dte_encoder.slow.spef \
	    FLAT_TOP_NETLIST=$(LP_TOP)/eco.v FLAT_TOP_SPEF=$(LP_TOP)/eco.spef

lp-check-inv-latency:
	$(call require,$(LP_LANDING_FILES))
	mkdir -p $(LP_CHECK_WORK)/landing
	printf '%s\n' $(LP_LANDING_FILES) > $(LP_CHECK_WORK)/landing/files.f
	$(CHECK_SIM) dte_tb $(LP_CHECK_WORK)/landing/files.f +test=landing > $(LP_CHECK_WORK)/landing/landing.log 2>&1
	$(MAKE) --no-print-directory check-inv-latency INV_LATENCY_LOG=$(LP_CHECK_WORK)/landing/landing.log

lp-check-channel:
	$(call require,$(LP_TOP)/eco.def $(LP_TOP_ABSTRACT))
	$(TOP_CHANNEL_CHECK) $(LP_TOP)/eco.def --lef $(LP_TOP_ABSTRACT)

# Every gated macro keeps its estimate in the IR-drop check of each level
lp-check-macro-floor:
	$(call require,$(SIGNOFF_OUT)/dte_encoder_1g_lp/power/instances.tsv $(SIGNOFF_OUT)/dte_top_1g_lp/power/instances.tsv)
	$(PYTHON) scripts/checks/macro_floor.py $(SIGNOFF_OUT)/dte_encoder_1g_lp/power/instances.tsv \
	    --config signoff/dte_encoder_1g_lp.toml
	$(PYTHON) scripts/checks/macro_floor.py $(SIGNOFF_OUT)/dte_top_1g_lp/power/instances.tsv \
	    --config signoff/dte_top_1g_lp.toml

# The counter mutants left by the mutant draws, proved to change no count
# of a per-core counter, and shown to change an ECC counter's
lp-check-counter-mutants:
	$(call require,$(LP_SRC)/rtl/top/dte_counter.sv $(LP_SRC)/rtl/common/dte_clock_gate.sv)
	$(PYTHON) scripts/checks/counter_mutants.py $(LP_SRC)/rtl/top/dte_counter.sv \
	    --gate $(LP_SRC)/rtl/common/dte_clock_gate.sv --work $(LP_CHECK_WORK)/counter_mutants

# --------------------------------------------------------------------------
# Power by unit and class
# --------------------------------------------------------------------------
# Tables of each level's sign-off power report, for the run record
lp-power-tables:
	mkdir -p $(LP_CHECK_WORK)
	$(PYTHON) scripts/power/power_table.py $(SIGNOFF_OUT)/dte_encoder_1g_lp \
	    --config signoff/dte_encoder_1g_lp.toml | tee $(LP_CHECK_WORK)/power_partition.rst
	$(PYTHON) scripts/power/power_table.py $(SIGNOFF_OUT)/dte_top_1g_lp --config signoff/dte_top_1g_lp.toml \
	    --block dte_encoder | tee $(LP_CHECK_WORK)/power_top.rst

# --------------------------------------------------------------------------
# Bench of release 1.3
# --------------------------------------------------------------------------
lp-bench: | build
	$(MAKE) --no-print-directory lp-src
	signoff run -j $(THREADS) signoff/dte_top_1g_lp.toml --only lock,design,bench \
	    --out $(SIGNOFF_OUT)-bench-dte_top_1g_lp

# --------------------------------------------------------------------------
# Sign-off of release 1.3
# --------------------------------------------------------------------------
# Both levels from the patched RTL to GDS, the partition's sign-off, whose
# run the top's levels and power read, the top's, and the checks. Every
# step runs, and the target fails if any failed. The release run:
# make signoff-lp LP_SIGNOFF_FLAGS=--release
LP_SIGNOFF_FLAGS ?=
LP_SIGNOFF_JOBS  ?= $(GRADE_SIGNOFF_JOBS)

signoff-lp: | build
	@failed=0; \
	$(MAKE) --no-print-directory lp-src || failed=1; \
	$(MAKE) --no-print-directory GRADE=1g_lp LEVEL=dte_encoder final views || failed=1; \
	$(MAKE) --no-print-directory GRADE=1g_lp LEVEL=dte_top final || failed=1; \
	signoff run -j $(LP_SIGNOFF_JOBS) $(LP_SIGNOFF_FLAGS) signoff/dte_encoder_1g_lp.toml \
	    --out $(SIGNOFF_OUT)/dte_encoder_1g_lp || failed=1; \
	signoff run -j $(LP_SIGNOFF_JOBS) $(LP_SIGNOFF_FLAGS) signoff/dte_top_1g_lp.toml \
	    --out $(SIGNOFF_OUT)/dte_top_1g_lp || failed=1; \
	for step in $(LP_CHECKS) lp-power-tables; do \
	    $(MAKE) --no-print-directory $$step || $(call step_missed,$$step); \
	done; \
	test $$failed -eq 0
