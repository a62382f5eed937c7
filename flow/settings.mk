# ==========================================================================
# settings.mk
# Layout settings of the encoder partition
# ==========================================================================
# Plain NAME ?= VALUE lines only: scripts/check_floorplan.py and
# scripts/place_pins.py read this file too.

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------
# Whole sites (0.054 um) and rows (0.27 um), sized for 54% utilization of
# the placed scan netlist: 2,046 sites by 387 rows.
DIE_WIDTH          ?= 110.484
DIE_HEIGHT         ?= 104.49
# Until the outline is frozen, only the upper bound fails the check.
UTIL_TARGET        ?= 54
UTIL_TOLERANCE     ?= 6
UTIL_MAX           ?= 62
OUTLINE_FROZEN     ?= 1

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
VALUE_MACRO        ?= fakeram_256x128
TAG_MACRO          ?= fakeram7_64x28
MACRO_HALO         ?= 2.16
# Macro origins step by 2.16 um in y (8 rows, 45 M4 tracks) and by one
# site in x, so that every macro pin lies on an M4 track.
MACRO_STEP_Y       ?= 2.16
VALUE_TOP_MARGIN   ?= 1.8
TAG_TOP_MARGIN     ?= 10
TAG_CHANNEL        ?= 21.6
# Strip beside each value macro's pin edge, kept for the hold buffers of
# its inputs (about five each)
PIN_STRIP_WIDTH    ?= 2.16

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------
TAP_CELL           ?= TAPCELL_ASAP7_75t_L
TAP_DISTANCE       ?= 25

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
PIN_LAYER          ?= M5
PIN_NORTH_PREFIX   ?= ret_
PIN_EDGE_MARGIN    ?= 2.0
PIN_LENGTH         ?= 0.192
PIN_CLOCK_TOLERANCE ?= 1.0
PIN_STRAP_CLEARANCE ?= 0.12

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------
PDN_RAIL_WIDTH     ?= 0.018
PDN_M5_WIDTH       ?= 0.12
PDN_M5_SPACING     ?= 0.072
PDN_M5_PITCH       ?= 2.7
PDN_M5_OFFSET      ?= 2.7
PDN_M6_WIDTH       ?= 0.288
PDN_M6_SPACING     ?= 0.096
PDN_M6_PITCH       ?= 5.4
PDN_M6_OFFSET      ?= 0.513
PDN_PIN_LAYER      ?= M6
IR_SUPPLY_VOLTAGE  ?= 0.63

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------
ROUTING_LAYER_MIN  ?= M2
ROUTING_LAYER_MAX  ?= M6
CLOCK_LAYER_MIN    ?= M5
CLOCK_LAYER_MAX    ?= M6
CLOCK_WIRE_LAYER   ?= M5

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
SCAN_CHAINS        ?= 16
SCAN_MAX_LENGTH    ?= 600
SCAN_ENABLE        ?= scan_en
SCAN_IN            ?= scan_in
SCAN_OUT           ?= scan_out
SCAN_FLOP          ?= SDFHx
SCAN_VT            ?= L
SCAN_OUT_BUFFER    ?= BUFx2_ASAP7_75t_L

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------
# An island is NAME:PATTERN[,PATTERN...] and lies at the centroid of the
# cells whose names match. The mix is CELL:COUNT, the same in every island.
SPARE_ISLANDS      ?=
SPARE_MIX          ?=
SPARE_CLOCK        ?= clk
SPARE_TIE_CELL     ?= TIELOx1_ASAP7_75t_L
SPARE_TIE_FANOUT   ?= 12
SPARE_PITCH_X      ?= 2.16
SPARE_PITCH_Y      ?= 1.08

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
PLACE_DENSITY      ?= 0.60
# Stage that legal placement starts from: stitch, or spares where spare
# cells are added after the first global placement
PLACE_START        ?= stitch
PLACE_SEED         ?= 1
PLACE_SDC          ?= constraints/dte_encoder.flow.sdc
JUDGE_SDC          ?= constraints/dte_encoder.func.sdc
SLVT_MAX_PCT       ?= 25

# --------------------------------------------------------------------------
# Clock tree and repair (ps)
# --------------------------------------------------------------------------
CTS_BUFFERS        ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_ROOT_BUFFER    ?= BUFx12_ASAP7_75t_L
CTS_MAX_SKEW       ?= 30
CTS_MAX_SLEW       ?= 50
# The SRAM clock pins hang on the register tree this far ahead of the
# registers' mean at the fast corner, which covers most of the macros'
# 50 ps hold there.
SRAM_CLOCK_PIN     ?= clk
SRAM_CLOCK_BUFFER  ?= BUFx12_ASAP7_75t_L
SRAM_CLOCK_OFFSET  ?= 50
SETUP_MARGIN       ?= 0
HOLD_MARGIN        ?= 10
# Hold repair stops at this share of the cells in new buffers. Every scan
# hop between two leaves of the tree needs one, and the default of 20%
# ran out at 6.8 ps of the 10 ps margin.
HOLD_BUFFER_MAX_PCT ?= 30

# --------------------------------------------------------------------------
# Routing and fill
# --------------------------------------------------------------------------
ROUTE_ITERATIONS   ?= 64
ROUTE_SEED         ?= 1
FILL_CELLS         ?= FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
