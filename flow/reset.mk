# ==========================================================================
# reset.mk
# Release 1.4 reset repairs: sign-off and checks
# ==========================================================================
# Included by the Makefile after flow/lp.mk. The top is built with
# GRADE=1g_reset from the patched copy of eco/reset.mk into build/1g_reset/,
# around release 1.3's partition in build/1g_lp/.

RESET_BUILD        := build/1g_reset
RESET_JSON         := designs/dte_top_1g_reset.json
RESET_RTL          := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(RESET_JSON)"))["files"]))' 2>/dev/null)
RESET_PARTITION    := $(LP_BUILD)/dte_encoder/final
RESET_TOP          := $(RESET_BUILD)/dte_top/eco
RESET_TOP_ABSTRACT := $(RESET_BUILD)/dte_top/abstract/dte_encoder.lef
RESET_CHECK_WORK   := $(RESET_BUILD)/checks
RESET_LANDING_FILES = $(RESET_RTL) $(wildcard rtl/models/*.sv) \
                      $(CHECK_PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                      $(shell $(PYTHON) -c 'import json; print(" ".join(f for f in json.load(open("$(RESET_JSON)"))["bench"]["files"] if "/tb/" in f))' 2>/dev/null)

# --------------------------------------------------------------------------
# Project checks on release 1.4
# --------------------------------------------------------------------------
RESET_CHECKS = reset-check-slvt reset-check-reset-x reset-check-scan-shift reset-check-scan-shift-top \
               reset-check-ir reset-check-flat-timing reset-check-inv-latency reset-check-channel \
               reset-check-macro-floor reset-check-counter-mutants
.PHONY: reset-checks $(RESET_CHECKS) signoff-reset reset-bench reset-verify reset-power-tables

reset-checks: $(RESET_CHECKS)

reset-check-slvt:
	$(MAKE) --no-print-directory check-slvt SLVT_PARTITION=$(RESET_PARTITION)/final.def SLVT_TOP=$(RESET_TOP)/eco.def

reset-check-reset-x: $(RESET_SRC)/applied
	mkdir -p $(RESET_CHECK_WORK)
	printf '%s\n' $(RESET_RTL) > $(RESET_CHECK_WORK)/reset_x_files.f
	$(MAKE) --no-print-directory check-reset-x RESET_X_FILES=$(RESET_CHECK_WORK)/reset_x_files.f \
	    CHECK_WORK=$(RESET_CHECK_WORK)

reset-check-scan-shift:
	$(MAKE) --no-print-directory check-scan-shift SCAN_SHIFT_DEF=$(RESET_PARTITION)/final.def \
	    CHECK_WORK=$(RESET_CHECK_WORK)

reset-check-scan-shift-top:
	$(MAKE) --no-print-directory check-scan-shift SCAN_SHIFT_LEVEL=dte_top \
	    SCAN_SHIFT_DEF="$(RESET_TOP)/eco.def $(RESET_PARTITION)/final.def" \
	    SCAN_SHIFT_LEFS=$(RESET_TOP_ABSTRACT) CHECK_WORK=$(RESET_CHECK_WORK)

reset-check-ir:
	$(MAKE) --no-print-directory check-ir IR_PARTITION_REPORT=$(SIGNOFF_OUT)/dte_encoder_1g_reset/report.json \
	    IR_TOP_REPORT=$(SIGNOFF_OUT)/dte_top_1g_reset/report.json

reset-check-flat-timing:
	$(MAKE) --no-print-directory check-flat-timing CHECK_WORK=$(RESET_CHECK_WORK) FLAT_SDC_DIR=constraints/1g_lp \
	    FLAT_HOLD_MIN_PS=5 FLAT_PARTITION_NETLIST=$(RESET_PARTITION)/final.v \
	    FLAT_PARTITION_SPEF=$(RESET_PARTITION)/dte_encoder.slow.spef \
	    FLAT_TOP_NETLIST=$(RESET_TOP)/eco.v FLAT_TOP_SPEF=$(RESET_TOP)/eco.spef

reset-check-inv-latency: $(RESET_SRC)/applied
	$(call require,$(RESET_LANDING_FILES))
	mkdir -p $(RESET_CHECK_WORK)/landing
	printf '%s\n' $(RESET_LANDING_FILES) > $(RESET_CHECK_WORK)/landing/files.f
	$(CHECK_SIM) dte_tb $(RESET_CHECK_WORK)/landing/files.f +test=landing > $(RESET_CHECK_WORK)/landing/landing.log 2>&1
	$(MAKE) --no-print-directory check-inv-latency INV_LATENCY_LOG=$(RESET_CHECK_WORK)/landing/landing.log

reset-check-channel:
	$(call require,$(RESET_TOP)/eco.def $(RESET_TOP_ABSTRACT))
	$(TOP_CHANNEL_CHECK) $(RESET_TOP)/eco.def --lef $(RESET_TOP_ABSTRACT)

# Every gated macro keeps its estimate in the IR-drop check of each level
reset-check-macro-floor:
	$(call require,$(SIGNOFF_OUT)/dte_encoder_1g_reset/power/instances.tsv $(SIGNOFF_OUT)/dte_top_1g_reset/power/instances.tsv)
	$(PYTHON) scripts/checks/macro_floor.py $(SIGNOFF_OUT)/dte_encoder_1g_reset/power/instances.tsv \
	    --config signoff/dte_encoder_1g_reset.toml
	$(PYTHON) scripts/checks/macro_floor.py $(SIGNOFF_OUT)/dte_top_1g_reset/power/instances.tsv \
	    --config signoff/dte_top_1g_reset.toml

# The counter mutants of release 1.3's draws, on the unchanged counter
reset-check-counter-mutants: $(RESET_SRC)/applied
	$(PYTHON) scripts/checks/counter_mutants.py $(RESET_SRC)/rtl/top/dte_counter.sv \
	    --gate $(RESET_SRC)/rtl/common/dte_clock_gate.sv --work $(RESET_CHECK_WORK)/counter_mutants

# Tables of each level's sign-off power report, for the run record
reset-power-tables:
	mkdir -p $(RESET_CHECK_WORK)
	$(PYTHON) scripts/power/power_table.py $(SIGNOFF_OUT)/dte_encoder_1g_reset \
	    --config signoff/dte_encoder_1g_reset.toml | tee $(RESET_CHECK_WORK)/power_partition.rst
	$(PYTHON) scripts/power/power_table.py $(SIGNOFF_OUT)/dte_top_1g_reset --config signoff/dte_top_1g_reset.toml \
	    --block dte_encoder | tee $(RESET_CHECK_WORK)/power_top.rst

# --------------------------------------------------------------------------
# Bench of release 1.4
# --------------------------------------------------------------------------
reset-bench: | build
	$(MAKE) --no-print-directory reset-src
	signoff run -j $(THREADS) signoff/dte_top_1g_reset.toml --only lock,design,bench \
	    --out $(SIGNOFF_OUT)-bench-dte_top_1g_reset

RESET_VERIFY = reset-verify-dte_encoder_1g_reset reset-verify-dte_top_1g_reset
.PHONY: $(RESET_VERIFY)

reset-verify: $(RESET_VERIFY)

$(RESET_VERIFY): reset-verify-%: | build
	$(MAKE) --no-print-directory reset-src
	signoff run -j $(THREADS) signoff/$*.toml --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_OUT)-verify-$*

# --------------------------------------------------------------------------
# Sign-off of release 1.4
# --------------------------------------------------------------------------
# Release 1.3's partition, the top from the patched RTL to GDS, the
# partition's sign-off, whose run the top's levels and power read, the
# top's, and the checks. Every step runs, and the target fails if any
# failed. The release run: make signoff-reset RESET_SIGNOFF_FLAGS=--release
RESET_SIGNOFF_FLAGS ?=
RESET_SIGNOFF_JOBS  ?= $(GRADE_SIGNOFF_JOBS)

signoff-reset: | build
	@failed=0; \
	$(MAKE) --no-print-directory reset-src || failed=1; \
	$(MAKE) --no-print-directory GRADE=1g_lp LEVEL=dte_encoder final views || failed=1; \
	$(MAKE) --no-print-directory GRADE=1g_reset LEVEL=dte_top final || failed=1; \
	signoff run -j $(RESET_SIGNOFF_JOBS) $(RESET_SIGNOFF_FLAGS) signoff/dte_encoder_1g_reset.toml \
	    --out $(SIGNOFF_OUT)/dte_encoder_1g_reset || failed=1; \
	signoff run -j $(RESET_SIGNOFF_JOBS) $(RESET_SIGNOFF_FLAGS) signoff/dte_top_1g_reset.toml \
	    --out $(SIGNOFF_OUT)/dte_top_1g_reset || failed=1; \
	for step in $(RESET_CHECKS) reset-power-tables; do \
	    $(MAKE) --no-print-directory $$step || { failed=1; echo "==== $$step FAILED"; }; \
	done; \
	test $$failed -eq 0
