# ==========================================================================
# report.mk
# Release layouts timed at the grade's period
# ==========================================================================
# Included by the Makefile after scripts/checks/checks.mk, whose libraries
# and thread count it takes. Every input can be set on the command line,
# and a missing input fails the target.

GRADE_SCRIPTS     := scripts/grade
GRADE_REPORT_DIR  ?= build/grade_report

# --------------------------------------------------------------------------
# Inputs (changed design of release 1.0)
# --------------------------------------------------------------------------
GRADE_PARTITION_NETLIST   ?= build/eco/dte_encoder/final/final.v
GRADE_PARTITION_SPEF_SLOW ?= build/eco/dte_encoder/final/dte_encoder.slow.spef
GRADE_PARTITION_SPEF_FAST ?= build/eco/dte_encoder/final/dte_encoder.fast.spef
GRADE_TOP_NETLIST         ?= build/eco/dte_top/eco/eco.v
GRADE_TOP_SPEF            ?= build/eco/dte_top/eco/eco.spef
GRADE_TOP_SDC             ?= constraints/1g/dte_top.func.sdc
GRADE_PARTITION_SDC       ?= constraints/1g/dte_encoder.func.sdc

# Setup ends are listed up to the setup uncertainty, hold ends up to 10 ps
GRADE_SETUP_MARGIN ?= 30
GRADE_HOLD_MARGIN  ?= 10

GRADE_REPORT_INPUTS = $(GRADE_PARTITION_NETLIST) $(GRADE_PARTITION_SPEF_SLOW) $(GRADE_PARTITION_SPEF_FAST) \
                      $(GRADE_TOP_NETLIST) $(GRADE_TOP_SPEF) $(GRADE_TOP_SDC) $(GRADE_PARTITION_SDC) \
                      $(CHECK_LIBS_SLOW) $(CHECK_LIBS_FAST)

.PHONY: grade-report grade-report-cases

# --------------------------------------------------------------------------
# Failing ends by class
# --------------------------------------------------------------------------
grade-report: THREADS = $(CHECK_THREADS)
grade-report:
	$(call require,$(GRADE_REPORT_INPUTS))
	$(PYTHON) $(GRADE_SCRIPTS)/period_report.py --sta "$(PNR)" \
	    --top-netlist $(GRADE_TOP_NETLIST) --top-spef $(GRADE_TOP_SPEF) --top-sdc $(GRADE_TOP_SDC) \
	    --partition-netlist $(GRADE_PARTITION_NETLIST) --partition-sdc $(GRADE_PARTITION_SDC) \
	    --partition-spef-slow $(GRADE_PARTITION_SPEF_SLOW) --partition-spef-fast $(GRADE_PARTITION_SPEF_FAST) \
	    --libs-slow $(CHECK_LIBS_SLOW) --libs-fast $(CHECK_LIBS_FAST) \
	    --setup-margin $(GRADE_SETUP_MARGIN) --hold-margin $(GRADE_HOLD_MARGIN) \
	    --out $(GRADE_REPORT_DIR)

# --------------------------------------------------------------------------
# Good and bad logs of the report
# --------------------------------------------------------------------------
grade-report-cases:
	$(PYTHON) -m pytest -q -p no:cacheprovider $(GRADE_SCRIPTS)/test_period_report.py

CI_TARGETS += grade-report-cases
