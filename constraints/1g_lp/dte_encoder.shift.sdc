# ==========================================================================
# dte_encoder.shift.sdc
# Partition constraints in scan shift mode, 1.0 GHz grade
# ==========================================================================

set constraints [file dirname [info script]]

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------
# The tester drives the clock at 100 MHz, as in every grade.
create_clock -name clk -period 10000 [get_ports clk]

source $constraints/../margins.sdc

# --------------------------------------------------------------------------
# Ports
# --------------------------------------------------------------------------
# Half the shift period each way, of which the top keeps 2500 ps for its
# wires from the scan pins at the west edge.
set scan_budget 5000

source $constraints/dte_encoder.ports.sdc

# --------------------------------------------------------------------------
# Scan enable
# --------------------------------------------------------------------------
# The enable is left free in this mode so that its own transition to every
# scan-enable and clock-gate test pin is timed. It gets the scan pins'
# budget, as in release 1.0.
set_input_delay {*}$outside -max $scan_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0            [get_ports scan_en]
