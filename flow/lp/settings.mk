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
# their sinks within the aim at every corner. The slow corner's 55 ps
# keeps sign-off's clock-pin limit of 60 ps at the typical corner.
LP_LEAF_BUFFERS       ?= BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
LP_LEAF_SLEW          ?= 62
# Top trunk: fine cells trim each group, and a buffer drives each trunk
# buffer's input behind a chain of delay cells
LP_TRUNK_FINE_CELL    ?= BUFx2_ASAP7_75t_L
LP_TRUNK_FINE_STEP    ?= 14
LP_TRUNK_DRIVER_CELL  ?= BUFx2_ASAP7_75t_L
# Gates of a region within this lack of each other, and this far apart
# (um) at most, share a buffer of their own behind the region's gate feed
LP_TRUNK_BIN          ?= 24
LP_TRUNK_BIN_SPAN     ?= 40
LP_TRUNK_BIN_BUFFER   ?= BUFx4_ASAP7_75t_L

export LP_SRAM_GATE LP_LEAF_BUFFERS LP_LEAF_SLEW LP_TRUNK_FINE_CELL LP_TRUNK_FINE_STEP LP_TRUNK_DRIVER_CELL \
       LP_TRUNK_BIN LP_TRUNK_BIN_SPAN LP_TRUNK_BIN_BUFFER
