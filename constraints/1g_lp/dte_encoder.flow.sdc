# ==========================================================================
# dte_encoder.flow.sdc
# Partition layout constraints, scan enable free, 1.0 GHz grade
# ==========================================================================

set constraints [file dirname [info script]]

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]

source $constraints/../margins.sdc

# --------------------------------------------------------------------------
# Ports
# --------------------------------------------------------------------------
set scan_budget 500

source $constraints/dte_encoder.ports.sdc

# The scan enable stays free during layout, so that clock gates pass the
# clock and hold on shift paths is repaired. Sign-off holds it per mode.
set_input_delay {*}$outside -max 500 [get_ports scan_en]
set_input_delay {*}$outside -min 0   [get_ports scan_en]
