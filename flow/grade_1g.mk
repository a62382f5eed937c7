# ==========================================================================
# grade_1g.mk
# Settings of the 1.0 GHz grade
# ==========================================================================
# Included by the Makefile ahead of the level settings, whose ?= defaults
# these replace. The grade is built from the changed RTL, the patched copy
# that eco/eco.mk makes, into build/1g/.

$(BUILD)/synth/inputs.sha256: build/eco/src/applied

# --------------------------------------------------------------------------
# Partition
# --------------------------------------------------------------------------
PLACE_SDC            = constraints/1g/dte_encoder.flow.sdc
JUDGE_SDC            = constraints/1g/dte_encoder.func.sdc

# --------------------------------------------------------------------------
# Top
# --------------------------------------------------------------------------
TOP_BUILD_DIR        = build/1g/dte_top
TOP_NETLIST          = build/1g/dte_top/synth/synth.v
TOP_PARTITION_BUILD  = build/1g/dte_encoder
TOP_PLACE_SDC        = constraints/1g/dte_top.flow.sdc
TOP_JUDGE_SDC        = constraints/1g/dte_top.func.sdc
TOP_STANDIN_SDC      = constraints/1g/dte_encoder.func.sdc
TOP_STANDIN_TREE_SDC = constraints/1g/dte_encoder.flow.sdc
TOP_RETIRE_OUTSIDE   = 650
