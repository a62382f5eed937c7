# ==========================================================================
# grade_1g_lp.mk
# Settings of the power-recovery grade
# ==========================================================================
# Included by the Makefile ahead of the level settings, whose ?= defaults
# these replace. Release 1.3 is the 1.0 GHz grade with release 1.2's
# function and its power recovered, built from the patched copy that
# eco/lp.mk makes into build/1g_lp/. Its stages run the grade's own copies
# of the clock-tree scripts in flow/lp/.

include flow/lp/settings.mk

$(BUILD)/synth/inputs.sha256: build/lp/src/applied

# --------------------------------------------------------------------------
# Partition
# --------------------------------------------------------------------------
PLACE_SDC            = constraints/1g_lp/dte_encoder.flow.sdc
JUDGE_SDC            = constraints/1g_lp/dte_encoder.func.sdc

LAYOUT_SCRIPT_cts        = flow/lp/cts.tcl
LAYOUT_SCRIPT_INPUTS_cts = flow/lp/settings.mk
# The tap buffer now drives the clock gate's pin, not the SRAM's
SRAM_CLOCK_BUFFER    = BUFx4_ASAP7_75t_L

# --------------------------------------------------------------------------
# Top
# --------------------------------------------------------------------------
TOP_BUILD_DIR        = build/1g_lp/dte_top
TOP_NETLIST          = build/1g_lp/dte_top/synth/synth.v
TOP_PARTITION_BUILD  = build/1g_lp/dte_encoder
TOP_PLACE_SDC        = constraints/1g_lp/dte_top.flow.sdc
TOP_JUDGE_SDC        = constraints/1g_lp/dte_top.func.sdc
TOP_STANDIN_SDC      = constraints/1g_lp/dte_encoder.func.sdc
TOP_STANDIN_TREE_SDC = constraints/1g_lp/dte_encoder.flow.sdc
TOP_RETIRE_OUTSIDE   = 650
TOP_SCRIPT_cts        = flow/lp/top/cts.tcl
TOP_SCRIPT_INPUTS_cts = flow/top/clock_trunk.tcl flow/lp/settings.mk
TOP_TBUF_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
TOP_TBUF_CLOCK_LEVELS = 16
# Delay cells of the trunk and their delay in place at the fast corner.
# BUFx2 gives a picosecond for half the energy of release 1.1's BUFx4,
# and as a buffer it tracks axi_clk's root buffers over the corners.
TOP_TRUNK_DELAY_CELL  = BUFx2_ASAP7_75t_L
TOP_TRUNK_DELAY_STEP  = 14
# The estimates of the tree stage put clk in the register block 60 ps
# later than the routed layout does (30 ps in release 1.1), and the
# routed gap between the two clocks lies 42 ps lower at the fast corner
# than at the slow one (run 036). An aim of -45 ps at the slow corner of
# the estimates brings the routed gaps to about +20 and -20 ps.
TOP_AXI_GAP_AIM       = -45

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------
# The kit has no 2:1 multiplexer. AO22x1 serves as one, with a spare
# inverter on the select.
PLACE_START          = spares
SPARE_ISLANDS        = compare:u_lookup.d_equal*,u_lookup.d_present*,u_lookup.d_hit* \
                       resync:u_resync.* \
                       packet:u_packet.w_packet*,u_fifo.write_pointer* \
                       shadow:u_shadow.* \
                       port:u_port.*
SPARE_MIX            = NAND2xp5_ASAP7_75t_L:8 NOR2xp33_ASAP7_75t_L:8 AOI21xp5_ASAP7_75t_L:6 \
                       OAI21xp5_ASAP7_75t_L:6 AOI22xp5_ASAP7_75t_L:4 OAI22xp5_ASAP7_75t_L:4 \
                       INVx2_ASAP7_75t_L:10 BUFx2_ASAP7_75t_L:6 AO22x1_ASAP7_75t_L:6 \
                       SDFHx1_ASAP7_75t_L:10

TOP_PLACE_START      = spares
TOP_SPARE_ISLANDS    = merge:u_merge.* \
                       registers:u_reg_clk.*,u_reg_axi.* \
                       packer:u_packer.*,u_tbuf* \
                       spine:u_spine.* \
                       funnel:u_funnel.*
TOP_SPARE_MIX        = NAND2xp5_ASAP7_75t_L:6 NOR2xp33_ASAP7_75t_L:6 AOI21xp5_ASAP7_75t_L:4 \
                       OAI21xp5_ASAP7_75t_L:4 AOI22xp5_ASAP7_75t_L:2 OAI22xp5_ASAP7_75t_L:2 \
                       INVx2_ASAP7_75t_L:8 BUFx2_ASAP7_75t_L:4 AO22x1_ASAP7_75t_L:4 \
                       SDFHx1_ASAP7_75t_L:8

# --------------------------------------------------------------------------
# Hold margin
# --------------------------------------------------------------------------
# Every end must keep 5 ps of hold slack beyond the uncertainty at the
# fast corner. The partition's repair after the tree aims at 14 ps, since
# the routed wires took 4.6 ps of its first aim of 10 ps (run 026).
HOLD_MARGIN          = 14
# The top's hold ECO pads to 8 ps, because sign-off's extraction read up
# to 3 ps less hold than the flow's own on the top of release 1.0.
TOP_ECO_HOLD_MARGIN  = 8
# The routed repair ahead of the ECO aims at 10 ps. At 5 ps three ends
# from the trace buffer into the funnel's skid registers, which the ECO
# did not pad, fell from over 8 ps to 6.4 ps when its cells were routed
# beside them in the funnel strip (run 029).
TOP_ROUTE_HOLD_MARGIN = 10

# --------------------------------------------------------------------------
# Partition lag
# --------------------------------------------------------------------------
# The partitions are clocked 20 ps after the top's registers. At 40 ps the
# retirement inputs missed setup flat by 22.8 ps and took 1,280 hold cells
# at the ports; at 0 ps the top's own view missed setup by 1.2 ps and the
# partitions' outputs took 473 hold cells into the spine (run 028). The
# hold ECO holds the outputs 10 ps stricter, release 1.0's 30 ps less the
# 20 ps by which the lag is shorter.
TOP_TRUNK_PARTITION_LAG = 20
TOP_ECO_OUTPUT_HOLD  = 10
