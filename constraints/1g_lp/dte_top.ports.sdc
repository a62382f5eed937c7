# ==========================================================================
# dte_top.ports.sdc
# Top port budgets of the 1.0 GHz grade
# ==========================================================================

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside     [at_mean_arrival clk]
set outside_axi [at_mean_arrival axi_clk]

# --------------------------------------------------------------------------
# Retirement ports (north and south edges)
# --------------------------------------------------------------------------
set retire_inputs  [get_ports {ret*_valid ret*_type* ret*_addr* ret*_data* ret*_be* ret*_ts*}]
set retire_outputs [get_ports {ret*_ready}]
set_input_delay  {*}$outside -max 650 $retire_inputs
set_input_delay  {*}$outside -min 0   $retire_inputs
set_output_delay {*}$outside -max 650 $retire_outputs
set_output_delay {*}$outside -min 0   $retire_outputs

# --------------------------------------------------------------------------
# Funnel port (east edge)
# --------------------------------------------------------------------------
set_input_delay  {*}$outside -max 400 [get_ports fnl_ready]
set_input_delay  {*}$outside -min 0   [get_ports fnl_ready]
set_output_delay {*}$outside -max 400 [get_ports {fnl_valid fnl_data*}]
set_output_delay {*}$outside -min 0   [get_ports {fnl_valid fnl_data*}]

# --------------------------------------------------------------------------
# Register port (west edge, axi_clk)
# --------------------------------------------------------------------------
set axi_inputs  [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay  {*}$outside_axi -max 1000 $axi_inputs
set_input_delay  {*}$outside_axi -min 0    $axi_inputs
set_output_delay {*}$outside_axi -max 1000 $axi_outputs
set_output_delay {*}$outside_axi -min 0    $axi_outputs

# --------------------------------------------------------------------------
# Resets (west edge)
# --------------------------------------------------------------------------
# Both resets come from flops of the reset controller outside and are
# sampled by a register at the west edge. Each gets half its clock's period.
set_input_delay  {*}$outside     -max 500  [get_ports rst_n]
set_input_delay  {*}$outside     -min 0    [get_ports rst_n]
set_input_delay  {*}$outside_axi -max 1000 [get_ports axi_rst_n]
set_input_delay  {*}$outside_axi -min 0    [get_ports axi_rst_n]

# --------------------------------------------------------------------------
# Scan ports (west edge)
# --------------------------------------------------------------------------
# Chain 71 holds the axi_clk flops, the other chains hold clk flops.
set scan_inputs  {}
set scan_outputs {}
for {set chain 0} {$chain < 71} {incr chain} {
    lappend scan_inputs  "scan_in\[$chain\]"
    lappend scan_outputs "scan_out\[$chain\]"
}
set_input_delay  {*}$outside     -max $scan_budget [get_ports $scan_inputs]
set_input_delay  {*}$outside     -min 0            [get_ports $scan_inputs]
set_output_delay {*}$outside     -max $scan_budget [get_ports $scan_outputs]
set_output_delay {*}$outside     -min 0            [get_ports $scan_outputs]
set_input_delay  {*}$outside_axi -max $scan_budget [get_ports {scan_in[71]}]
set_input_delay  {*}$outside_axi -min 0            [get_ports {scan_in[71]}]
set_output_delay {*}$outside_axi -max $scan_budget [get_ports {scan_out[71]}]
set_output_delay {*}$outside_axi -min 0            [get_ports {scan_out[71]}]
