# ==========================================================================
# dte_encoder.ports.sdc
# Partition port budgets of the 1.0 GHz grade
# ==========================================================================

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]

# --------------------------------------------------------------------------
# Retirement port (outer edge)
# --------------------------------------------------------------------------
# The core's 650 ps plus the top's 50 ps for its port buffer and wire
set retire_inputs [get_ports {ret_valid ret_type* ret_addr* ret_data* ret_be* ret_ts*}]
set_input_delay  {*}$outside -max 700 $retire_inputs
set_input_delay  {*}$outside -min 0   $retire_inputs
set_output_delay {*}$outside -max 700 [get_ports ret_ready]
set_output_delay {*}$outside -min 0   [get_ports ret_ready]

# --------------------------------------------------------------------------
# Spine ports (inner edge)
# --------------------------------------------------------------------------
# Registered on both sides, each side takes half the period.
# core_id is tied at the top and is timed like the configuration inputs.
set spine_inputs  [get_ports {rst_n core_id* cfg_enable cfg_resync_period* pkt_ready inv_rx_valid* inv_rx_set*}]
set spine_outputs [get_ports {pkt_valid pkt_push pkt_data* inv_tx_valid inv_tx_set*}]
set_input_delay  {*}$outside -max 500 $spine_inputs
set_input_delay  {*}$outside -min 0   $spine_inputs
set_output_delay {*}$outside -max 500 $spine_outputs
set_output_delay {*}$outside -min 0   $spine_outputs

# --------------------------------------------------------------------------
# Scan ports
# --------------------------------------------------------------------------
set_input_delay  {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$outside -min 0            [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0            [get_ports scan_out*]
