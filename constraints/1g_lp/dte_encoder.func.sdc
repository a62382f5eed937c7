# ==========================================================================
# dte_encoder.func.sdc
# Partition constraints in mission mode, 1.0 GHz grade
# ==========================================================================

set constraints [file dirname [info script]]

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]

source $constraints/../margins.sdc

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# Mission mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

# --------------------------------------------------------------------------
# Ports
# --------------------------------------------------------------------------
# Scan ports reach only scan inputs of flops here, and get half the period.
set scan_budget 500

source $constraints/dte_encoder.ports.sdc
