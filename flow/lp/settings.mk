# ==========================================================================
# settings.mk
# Layout settings of the power-recovery grade
# ==========================================================================
# Included by flow/grade_1g_lp.mk. The stage scripts of the grade read
# them, and each such stage counts this file among its inputs.

# --------------------------------------------------------------------------
# Clock trees (ps)
# --------------------------------------------------------------------------
# Each SRAM's own clock gate drives its 25 fF clock pin alone
LP_SRAM_GATE          ?= ICGx4_ASAP7_75t_L
# Partition leaves take the smallest of these that keeps the slew at
# their sinks within the aim at every corner. The slow corner's 62 ps
# keeps sign-off's clock-pin limit of 60 ps at the typical corner.
LP_LEAF_BUFFERS       ?= BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
LP_LEAF_SLEW          ?= 62
export LP_SRAM_GATE LP_LEAF_BUFFERS LP_LEAF_SLEW
