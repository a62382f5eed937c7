# ==========================================================================
# grade_1g_reset.mk
# Settings of release 1.4, the top with its reset repairs
# ==========================================================================
# Included by the Makefile ahead of the level settings. Release 1.4 is
# release 1.3 with the register block's reset repairs, built from the
# patched copy that eco/reset.mk makes. The partition does not change, so
# the top is laid out again around release 1.3's partition, with release
# 1.3's constraints and layout settings.

ifeq ($(LEVEL),dte_encoder)
ifneq ($(filter $(STAGES) views equiv early,$(MAKECMDGOALS)),)
$(error release 1.4 keeps release 1.3's partition; build it with GRADE=1g_lp)
endif
endif

include flow/grade_1g_lp.mk

$(BUILD)/synth/inputs.sha256: build/reset/src/applied

SDC_DIR              = constraints/1g_lp

TOP_BUILD_DIR        = build/1g_reset/dte_top
TOP_NETLIST          = build/1g_reset/dte_top/synth/synth.v
