# ==========================================================================
# settings.mk
# Layout settings of the top
# ==========================================================================
# Plain NAME ?= VALUE lines only: scripts/top/*.py read this file too.

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------
# The die follows from the partition outline read from its LEF. Width is
# edge margin, two partitions, the channel and the east end. Height is two
# margins, two partitions and the spine. Margins and spine are rounded to
# whole rows (0.27 um), x positions to M5 tracks (0.048 um). A value given
# here for TOP_DIE_WIDTH or TOP_DIE_HEIGHT replaces the derived one.
TOP_DIE_WIDTH        ?=
TOP_DIE_HEIGHT       ?=
TOP_EDGE_MARGIN      ?= 3.0
TOP_CHANNEL          ?= 10.0
TOP_CHANNEL_MAX      ?= 12.0
TOP_SPINE            ?= 34.0

# East end: gap to the west trace-buffer macro, gap between the two
# macros and the funnel strip along the east edge
TOP_TBUF_WEST_GAP    ?= 7.0
TOP_TBUF_GAP         ?= 6.48
TOP_FUNNEL_STRIP     ?= 9.0

# --------------------------------------------------------------------------
# Partitions and macros
# --------------------------------------------------------------------------
TOP_PARTITION        ?= dte_encoder
TOP_PARTITION_NORTH  ?= u_enc0 u_enc1
TOP_PARTITION_SOUTH  ?= u_enc2 u_enc3
TOP_TBUF_MACRO       ?= fakeram7_2048x39
TOP_ROW_HALO         ?= 0.54
# Macro origins step by 2.16 um in y (8 rows, 45 M4 tracks), so that the
# M4 pins of the trace buffer lie on tracks.
TOP_MACRO_STEP_Y     ?= 2.16
TOP_PIN_TRACK_X      ?= 0.048

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------
TOP_TAP_CELL         ?= TAPCELL_ASAP7_75t_L
TOP_TAP_DISTANCE     ?= 25

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
TOP_PIN_LAYER_NS     ?= M5
TOP_PIN_LAYER_EW     ?= M4
TOP_PIN_LENGTH       ?= 0.192
TOP_PIN_TRACK_STEP   ?= 2
TOP_PORT_BUFFER      ?= BUFx2_ASAP7_75t_L

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------
TOP_PDN_RAIL_WIDTH   ?= 0.018
# M5 straps take the phase of the partition's own straps, counted from
# each partition's origin, at a whole multiple of their pitch. The grid
# stage fails if one stands in line with a partition pin.
TOP_PDN_M5_WIDTH     ?= 0.12
TOP_PDN_M5_SPACING   ?= 0.072
TOP_PDN_M5_PITCH     ?= 5.4
TOP_PDN_M5_OFFSET    ?= 2.7
TOP_PDN_M6_WIDTH     ?= 0.288
TOP_PDN_M6_SPACING   ?= 0.096
TOP_PDN_M6_PITCH     ?= 5.4
TOP_PDN_M6_OFFSET    ?= 0.513
TOP_PDN_M7_WIDTH     ?= 0.544
TOP_PDN_M7_SPACING   ?= 0.544
TOP_PDN_M7_PITCH     ?= 10.8
TOP_PDN_M7_OFFSET    ?= 2.0
TOP_PDN_M8_WIDTH     ?= 1.6
TOP_PDN_M8_SPACING   ?= 2.0
TOP_PDN_M8_PITCH     ?= 21.6
TOP_PDN_M8_OFFSET    ?= 4.0
TOP_PDN_M9_WIDTH     ?= 1.6
TOP_PDN_M9_SPACING   ?= 2.0
TOP_PDN_M9_PITCH     ?= 21.6
TOP_PDN_M9_OFFSET    ?= 4.0
# The deck wants 45 nm between V6 cuts (32 nm wide) and more between V8
# cuts than the generated arrays give.
TOP_PDN_V6_CUT_PITCH ?= 0.08
TOP_PDN_V8_CUT_PITCH ?= 0.114
TOP_PDN_PIN_LAYER    ?= M9
# Top straps stop this far from a block, inside the rows' halo, so that
# the rails of the rows beside it still meet them.
TOP_PDN_HALO         ?= 0.27
TOP_PDN_FENCE_LAYERS ?= M5 M6

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------
TOP_ROUTING_LAYER_MIN ?= M2
TOP_ROUTING_LAYER_MAX ?= M7

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
TOP_SCAN_CHAIN_FIRST  ?= 64
TOP_SCAN_CLK_CHAINS   ?= 7
TOP_SCAN_AXI_CHAIN    ?= 71
TOP_SCAN_MAX_LENGTH   ?= 600
TOP_SCAN_ENABLE       ?= scan_en
TOP_SCAN_IN           ?= scan_in
TOP_SCAN_OUT          ?= scan_out
TOP_SCAN_FLOP         ?= SDFHx
TOP_SCAN_VT           ?= L
TOP_SCAN_OUT_BUFFER   ?= BUFx2_ASAP7_75t_L
TOP_CLOCK             ?= clk
TOP_AXI_CLOCK         ?= axi_clk

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------
# An island is NAME:PATTERN[,PATTERN...] and lies at the centroid of the
# cells whose names match. The mix is CELL:COUNT, the same in every island.
# Spare flops are clocked from TOP_CLOCK.
TOP_SPARE_ISLANDS     ?=
TOP_SPARE_MIX         ?=
TOP_SPARE_TIE_CELL    ?= TIELOx1_ASAP7_75t_L
TOP_SPARE_TIE_FANOUT  ?= 12
TOP_SPARE_PITCH_X     ?= 2.16
TOP_SPARE_PITCH_Y     ?= 1.08

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
TOP_PLACE_DENSITY    ?= 0.60
TOP_PLACE_START      ?= stitch
TOP_PLACE_SEED       ?= 1
TOP_PLACE_SDC        ?= constraints/dte_top.flow.sdc
TOP_JUDGE_SDC        ?= constraints/dte_top.func.sdc
# Retirement inputs arrive 722 ps into the cycle, and the top may take
# 50 ps of the rest before the partition pin.
TOP_RETIRE_OUTSIDE   ?= 722
TOP_RETIRE_SHARE     ?= 50

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
TOP_CTS_WIRE_LAYER       ?= M5
TOP_CTS_ROOT_BUFFER      ?= BUFx16f_ASAP7_75t_L
TOP_CTS_BUFFERS          ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
TOP_CTS_MAX_SKEW         ?= 30
TOP_CTS_CLUSTER_SIZE     ?= 24
TOP_CTS_CLUSTER_DIAMETER ?= 30
TOP_CTS_OPTIONS          ?=
# Own clk trunk: regions along the spine, its cells, and the delay cells
# that bring every tap group to the latest at the fast corner
TOP_TRUNK_REGIONS        ?= 4
TOP_TRUNK_ROOT_BUFFER    ?= BUFx16f_ASAP7_75t_L
TOP_TRUNK_BUFFER         ?= BUFx16f_ASAP7_75t_L
TOP_TRUNK_TAP_BUFFER     ?= BUFx12f_ASAP7_75t_L
TOP_TRUNK_DELAY_CELL     ?= BUFx4_ASAP7_75t_L
TOP_TRUNK_DELAY_STEP     ?= 11
TOP_TRUNK_TOLERANCE      ?= 8
TOP_TRUNK_PARTITION_LAG  ?= 40
TOP_TRUNK_DELAY_MAX      ?= 10
TOP_TBUF_CLOCK_PIN       ?= clk
TOP_TBUF_CLOCK_BUFFER    ?= BUFx12f_ASAP7_75t_L
# The SRAM clocks lead the registers by this much at the fast corner,
# taken at most this many levels up the tree
TOP_TBUF_CLOCK_LEAD      ?= 45
TOP_TBUF_CLOCK_LEVELS    ?= 8
# axi_clk and clk may reach the register block at most this far apart.
# The axi_clk tree gets buffers at its root to meet clk there.
TOP_CLOCK_GAP_MAX        ?= 40
TOP_CLOCK_BLOCK          ?= u_reg_clk.*
TOP_AXI_BLOCK            ?= u_reg_axi.*
TOP_AXI_DELAY_CELL       ?= BUFx4_ASAP7_75t_L
TOP_AXI_DELAY_MAX        ?= 40
TOP_AXI_GAP_AIM          ?= -24
# Outputs on axi_clk, whose hold is judged with the spread of its source
# latency taken off
TOP_AXI_OUTPUTS          ?= s_axi_* scan_out[71]
TOP_AXI_OUTPUT_HOLD_MARGIN ?= 80
# Hold is repaired only where an end misses the margin. The layout's
# constraints carry the sign-off's derates and hold uncertainty, so the
# estimates of placement and global route get no margin. On the extracted
# routes the margin is the hold ECO's own, so that the ECO's flat view,
# which sign-off's extraction follows within a few ps, starts clean.
TOP_HOLD_MARGIN          ?= 0
TOP_ROUTE_HOLD_MARGIN    ?= 5

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------
TOP_CLOCK_LAYER_MIN      ?= M4
TOP_GRT_ADJUSTMENT       ?= 0.25

# --------------------------------------------------------------------------
# Fill and final views
# --------------------------------------------------------------------------
TOP_FILL_CELLS           ?= $(foreach vt,L SL,DECAPx10_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
TOP_NETLIST_SKIP_CELLS   ?= TAPCELL* FILLER* DECAP*
TOP_GDS_ALLOW_EMPTY      ?= fakeram*
