# ==========================================================================
# checks.mk
# Project checks that sign-off does not make
# ==========================================================================
# Included by the Makefile after tools/tools.mk, which gives PNR. Every
# input can be set on the command line, and a missing input fails its
# target.

CHECKS       := scripts/checks
CHECK_WORK   ?= build/checks
CHECK_SIM    ?= bash tools/sim_run.sh
# The layout tool's thread count while it serves a check
CHECK_THREADS ?= 3

require = @for file in $(1); do test -f "$$file" || { echo "$@: missing $$file" >&2; exit 1; }; done

.PHONY: checks check-slvt check-reset-x check-scan-shift check-ir check-flat-timing \
        check-inv-latency check-cases

checks: check-slvt check-reset-x check-scan-shift check-ir check-flat-timing check-inv-latency

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------
CHECK_PLATFORM   := $(FLOW_HOME)/platforms/asap7
CHECK_MACROS     := $(sort $(MACROS_dte_encoder) $(MACROS_dte_top))
CHECK_LEFS       ?= $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                    $(foreach vt,L SL R,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                    $(foreach macro,$(CHECK_MACROS),$(CHECK_PLATFORM)/lef/$(macro).lef)
CHECK_MACRO_LIBS := $(foreach macro,$(CHECK_MACROS),$(ASAP7_LIB)/$(macro).lib)
CHECK_LIBS_SLOW  ?= $(LIB_LVT) $(LIB_SLVT) $(LIB_RVT_SEQ) $(CHECK_MACRO_LIBS)
CHECK_LIBS_FAST  ?= $(subst _SS_,_FF_,$(LIB_LVT) $(LIB_SLVT) $(LIB_RVT_SEQ)) $(CHECK_MACRO_LIBS)

# --------------------------------------------------------------------------
# SLVT share (netlist or DEF of each level)
# --------------------------------------------------------------------------
SLVT_PARTITION ?= build/dte_encoder/final/final.def
SLVT_TOP       ?= build/dte_top/eco/eco.def

check-slvt:
	$(call require,$(SLVT_PARTITION) $(SLVT_TOP))
	$(PYTHON) $(CHECKS)/slvt_share.py --partition $(SLVT_PARTITION) --top $(SLVT_TOP)

# --------------------------------------------------------------------------
# Four-state reset (RTL, or a netlist with RESET_X_NETLIST=1)
# --------------------------------------------------------------------------
# RESET_X_FILES lists the design sources one a line; empty takes the RTL.
RESET_X_FILES   ?=
RESET_X_NETLIST ?= 0

check-reset-x:
	$(call require,designs/dte_top.json tests/reset_x/reset_x_tb.sv $(RESET_X_FILES))
	$(PYTHON) $(CHECKS)/reset_x.py --sim "$(CHECK_SIM)" --work $(CHECK_WORK)/reset_x \
	    $(if $(RESET_X_FILES),--files $(RESET_X_FILES)) $(if $(filter 1,$(RESET_X_NETLIST)),--netlist)

# --------------------------------------------------------------------------
# Scan shift (stitched DEF of one level)
# --------------------------------------------------------------------------
# For the top, SCAN_SHIFT_DEF lists the top's DEF and then the partition's,
# and SCAN_SHIFT_LEFS adds the partition's abstract.
SCAN_SHIFT_LEVEL    ?= dte_encoder
SCAN_SHIFT_DEF      ?= build/$(SCAN_SHIFT_LEVEL)/final/final.def
SCAN_SHIFT_NETLISTS ?=
SCAN_SHIFT_LEFS     ?=

check-scan-shift: THREADS = $(CHECK_THREADS)
check-scan-shift:
	$(call require,$(SCAN_SHIFT_DEF) $(SCAN_SHIFT_NETLISTS) $(CHECK_LEFS) $(SCAN_SHIFT_LEFS))
	$(PYTHON) $(CHECKS)/scan_shift.py --top $(SCAN_SHIFT_LEVEL) $(foreach def,$(SCAN_SHIFT_DEF),--def $(def)) \
	    --lef $(CHECK_LEFS) $(SCAN_SHIFT_LEFS) --def-command "$(PNR)" --sim "$(CHECK_SIM)" \
	    --work $(CHECK_WORK)/scan_shift_$(SCAN_SHIFT_LEVEL) $(SCAN_SHIFT_NETLISTS)

# The top's chains run through the partitions, so the top's DEF is read
# with the partition's and the top's own abstract of it
.PHONY: check-scan-shift-top
check-scan-shift-top:
	$(MAKE) --no-print-directory check-scan-shift SCAN_SHIFT_LEVEL=dte_top \
	    SCAN_SHIFT_DEF="build/dte_top/eco/eco.def build/dte_encoder/final/final.def" \
	    SCAN_SHIFT_LEFS=build/dte_top/abstract/dte_encoder.lef

# --------------------------------------------------------------------------
# IR drop of both levels added (sign-off reports)
# --------------------------------------------------------------------------
IR_PARTITION_REPORT ?= $(SIGNOFF_OUT)/dte_encoder/report.json
IR_TOP_REPORT       ?= $(SIGNOFF_OUT)/dte_top/report.json

check-ir:
	$(call require,$(IR_PARTITION_REPORT) $(IR_TOP_REPORT))
	$(PYTHON) $(CHECKS)/ir_total.py --partition $(IR_PARTITION_REPORT) --top $(IR_TOP_REPORT)

# --------------------------------------------------------------------------
# Flat timing of both levels (final netlists and parasitics)
# --------------------------------------------------------------------------
FLAT_PARTITION_NETLIST ?= build/dte_encoder/final/final.v
FLAT_PARTITION_SPEF    ?= build/dte_encoder/final/dte_encoder.slow.spef
FLAT_TOP_NETLIST       ?= build/dte_top/eco/eco.v
FLAT_TOP_SPEF          ?= build/dte_top/eco/eco.spef
FLAT_MODES             ?= func shift
FLAT_SDC_DIR           ?= constraints
# Least hold slack in ps. Release 1.0's limit is no negative slack, and the
# 1.0 GHz grade keeps 5 ps beyond the uncertainty, so its targets give 5.
FLAT_HOLD_MIN_PS       ?= 0

check-flat-timing: THREADS = $(CHECK_THREADS)
check-flat-timing:
	$(call require,$(FLAT_PARTITION_NETLIST) $(FLAT_PARTITION_SPEF) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) \
	    $(CHECK_LIBS_SLOW) $(CHECK_LIBS_FAST) $(foreach mode,$(FLAT_MODES),$(FLAT_SDC_DIR)/dte_top.$(mode).sdc))
	$(PYTHON) $(CHECKS)/flat_timing.py --sta "$(PNR)" \
	    --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) \
	    --partition-netlist $(FLAT_PARTITION_NETLIST) --partition-spef $(FLAT_PARTITION_SPEF) \
	    --libs-slow $(CHECK_LIBS_SLOW) --libs-fast $(CHECK_LIBS_FAST) \
	    $(foreach mode,$(FLAT_MODES),--mode $(mode)=$(FLAT_SDC_DIR)/dte_top.$(mode).sdc) \
	    --hold-min-ps $(FLAT_HOLD_MIN_PS) --log-dir $(CHECK_WORK)/flat_timing

# --------------------------------------------------------------------------
# Invalidation latency (landing run of the testbench)
# --------------------------------------------------------------------------
# landing-log writes the log from the landing run of the RTL, and
# check-inv-latency reads whichever log INV_LATENCY_LOG names.
INV_LATENCY_LOG   ?= $(CHECK_WORK)/landing/landing.log
LANDING_FILES      = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/dte_top.json"))["files"]))') \
                     $(wildcard rtl/models/*.sv) \
                     $(CHECK_PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                     $(shell $(PYTHON) -c 'import json; print(" ".join(f for f in json.load(open("designs/dte_encoder.json"))["bench"]["files"] if f.startswith("tb/")))')

.PHONY: landing-log
landing-log:
	$(call require,$(LANDING_FILES))
	mkdir -p $(CHECK_WORK)/landing
	printf '%s\n' $(LANDING_FILES) > $(CHECK_WORK)/landing/files.f
	$(CHECK_SIM) dte_tb $(CHECK_WORK)/landing/files.f +test=landing > $(INV_LATENCY_LOG) 2>&1

check-inv-latency:
	$(call require,$(INV_LATENCY_LOG))
	$(PYTHON) $(CHECKS)/inv_latency.py $(INV_LATENCY_LOG)

# --------------------------------------------------------------------------
# Good and bad inputs of every check
# --------------------------------------------------------------------------
# The reset checks read the patched copies of releases 1.3 and 1.4
check-cases: $(RESET_SRC)/applied
	CHECK_SIM="$(CHECK_SIM)" $(PYTHON) -m pytest -q tests/test_checks.py

# --------------------------------------------------------------------------
# The changed design (resynchronization ECO)
# --------------------------------------------------------------------------
# The same checks on the ECO layouts of both levels and on the patched RTL
ECO_CHECK_WORK = build/eco/checks
ECO_PARTITION_DEF = build/eco/dte_encoder/final/final.def
ECO_TOP_DEF       = build/eco/dte_top/eco/eco.def
ECO_RTL_FILES     = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/dte_top_eco.json"))["files"]))' 2>/dev/null)
ECO_LANDING_FILES = $(ECO_RTL_FILES) $(wildcard rtl/models/*.sv) \
                    $(CHECK_PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                    $(shell $(PYTHON) -c 'import json; print(" ".join(f for f in json.load(open("designs/dte_encoder_eco.json"))["bench"]["files"] if "/tb/" in f))' 2>/dev/null)

ECO_CHECKS = eco-check-slvt eco-check-reset-x eco-check-scan-shift eco-check-scan-shift-top \
             eco-check-ir eco-check-flat-timing eco-check-inv-latency
.PHONY: eco-checks $(ECO_CHECKS)

eco-checks: $(ECO_CHECKS)

eco-check-slvt:
	$(MAKE) --no-print-directory check-slvt SLVT_PARTITION=$(ECO_PARTITION_DEF) SLVT_TOP=$(ECO_TOP_DEF)

eco-check-reset-x:
	mkdir -p $(ECO_CHECK_WORK)
	printf '%s\n' $(ECO_RTL_FILES) > $(ECO_CHECK_WORK)/reset_x_files.f
	$(MAKE) --no-print-directory check-reset-x RESET_X_FILES=$(ECO_CHECK_WORK)/reset_x_files.f CHECK_WORK=$(ECO_CHECK_WORK)

eco-check-scan-shift:
	$(MAKE) --no-print-directory check-scan-shift SCAN_SHIFT_DEF=$(ECO_PARTITION_DEF) CHECK_WORK=$(ECO_CHECK_WORK)

eco-check-scan-shift-top:
	$(MAKE) --no-print-directory check-scan-shift SCAN_SHIFT_LEVEL=dte_top \
	    SCAN_SHIFT_DEF="$(ECO_TOP_DEF) $(ECO_PARTITION_DEF)" \
	    SCAN_SHIFT_LEFS=build/eco/dte_top/abstract/dte_encoder.lef CHECK_WORK=$(ECO_CHECK_WORK)

eco-check-ir:
	$(MAKE) --no-print-directory check-ir IR_PARTITION_REPORT=$(SIGNOFF_OUT)/dte_encoder_eco/report.json \
	    IR_TOP_REPORT=$(SIGNOFF_OUT)/dte_top_eco/report.json

eco-check-flat-timing:
	$(MAKE) --no-print-directory check-flat-timing CHECK_WORK=$(ECO_CHECK_WORK) \
	    FLAT_PARTITION_NETLIST=build/eco/dte_encoder/final/final.v \
	    FLAT_PARTITION_SPEF=build/eco/dte_encoder/final/dte_encoder.slow.spef \
	    FLAT_TOP_NETLIST=build/eco/dte_top/eco/eco.v FLAT_TOP_SPEF=build/eco/dte_top/eco/eco.spef

eco-check-inv-latency:
	$(call require,$(ECO_LANDING_FILES))
	mkdir -p $(ECO_CHECK_WORK)/landing
	printf '%s\n' $(ECO_LANDING_FILES) > $(ECO_CHECK_WORK)/landing/files.f
	$(CHECK_SIM) dte_tb $(ECO_CHECK_WORK)/landing/files.f +test=landing > $(ECO_CHECK_WORK)/landing/landing.log 2>&1
	$(MAKE) --no-print-directory check-inv-latency INV_LATENCY_LOG=$(ECO_CHECK_WORK)/landing/landing.log

# --------------------------------------------------------------------------
# The 1.0 GHz grade
# --------------------------------------------------------------------------
# The same checks on the grade's layouts of both levels, which are built
# from the changed RTL into build/1g
GRADE_CHECK_WORK    = build/1g/checks
GRADE_PARTITION_DEF = build/1g/dte_encoder/final/final.def
GRADE_TOP_DEF       = build/1g/dte_top/eco/eco.def
GRADE_RTL_FILES     = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/dte_top_1g.json"))["files"]))' 2>/dev/null)
GRADE_LANDING_FILES = $(GRADE_RTL_FILES) $(wildcard rtl/models/*.sv) \
                      $(CHECK_PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                      $(shell $(PYTHON) -c 'import json; print(" ".join(f for f in json.load(open("designs/dte_encoder_1g.json"))["bench"]["files"] if "/tb/" in f))' 2>/dev/null)

GRADE_CHECKS = grade-check-slvt grade-check-reset-x grade-check-scan-shift grade-check-scan-shift-top \
               grade-check-ir grade-check-flat-timing grade-check-inv-latency
.PHONY: grade-checks $(GRADE_CHECKS)

grade-checks: $(GRADE_CHECKS)

grade-check-slvt:
	$(MAKE) --no-print-directory check-slvt SLVT_PARTITION=$(GRADE_PARTITION_DEF) SLVT_TOP=$(GRADE_TOP_DEF)

grade-check-reset-x:
	mkdir -p $(GRADE_CHECK_WORK)
	printf '%s\n' $(GRADE_RTL_FILES) > $(GRADE_CHECK_WORK)/reset_x_files.f
	$(MAKE) --no-print-directory check-reset-x RESET_X_FILES=$(GRADE_CHECK_WORK)/reset_x_files.f CHECK_WORK=$(GRADE_CHECK_WORK)

grade-check-scan-shift:
	$(MAKE) --no-print-directory check-scan-shift SCAN_SHIFT_DEF=$(GRADE_PARTITION_DEF) CHECK_WORK=$(GRADE_CHECK_WORK)

grade-check-scan-shift-top:
	$(MAKE) --no-print-directory check-scan-shift SCAN_SHIFT_LEVEL=dte_top \
	    SCAN_SHIFT_DEF="$(GRADE_TOP_DEF) $(GRADE_PARTITION_DEF)" \
	    SCAN_SHIFT_LEFS=build/1g/dte_top/abstract/dte_encoder.lef CHECK_WORK=$(GRADE_CHECK_WORK)

grade-check-ir:
	$(MAKE) --no-print-directory check-ir IR_PARTITION_REPORT=$(SIGNOFF_OUT)/dte_encoder_1g/report.json \
	    IR_TOP_REPORT=$(SIGNOFF_OUT)/dte_top_1g/report.json

grade-check-flat-timing:
	$(MAKE) --no-print-directory check-flat-timing CHECK_WORK=$(GRADE_CHECK_WORK) FLAT_SDC_DIR=constraints/1g FLAT_HOLD_MIN_PS=5 \
	    FLAT_PARTITION_NETLIST=build/1g/dte_encoder/final/final.v \
	    FLAT_PARTITION_SPEF=build/1g/dte_encoder/final/dte_encoder.slow.spef \
	    FLAT_TOP_NETLIST=build/1g/dte_top/eco/eco.v FLAT_TOP_SPEF=build/1g/dte_top/eco/eco.spef

grade-check-inv-latency:
	$(call require,$(GRADE_LANDING_FILES))
	mkdir -p $(GRADE_CHECK_WORK)/landing
	printf '%s\n' $(GRADE_LANDING_FILES) > $(GRADE_CHECK_WORK)/landing/files.f
	$(CHECK_SIM) dte_tb $(GRADE_CHECK_WORK)/landing/files.f +test=landing > $(GRADE_CHECK_WORK)/landing/landing.log 2>&1
	$(MAKE) --no-print-directory check-inv-latency INV_LATENCY_LOG=$(GRADE_CHECK_WORK)/landing/landing.log
