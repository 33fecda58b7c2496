# RCLK BUDGETS
# The neighbours run at the part's grade too, so each rclk budget is a share of the period.
set lane_budget [expr {0.550 * $rclk_period}]
set release_budget [expr {0.440 * $rclk_period}]
set return_budget [expr {0.495 * $rclk_period}]
set record_budget [expr {0.352 * $rclk_period}]

# LANES

set rclk_outside [at_mean_arrival rclk]

set lane_inputs [get_ports {lane*_valid lane*_data[*]}]
set_input_delay {*}$rclk_outside -max $lane_budget $lane_inputs
set_input_delay {*}$rclk_outside -min 0 $lane_inputs
set_output_delay {*}$rclk_outside -max $lane_budget [get_ports lane*_ready]
set_output_delay {*}$rclk_outside -min 0 [get_ports lane*_ready]

# ENGINES

set engine_inputs [get_ports {eng*_credit eng*_rel_valid eng*_rel_batch[*]}]
set_input_delay {*}$rclk_outside -max $release_budget $engine_inputs
set_input_delay {*}$rclk_outside -min 0 $engine_inputs
set_output_delay {*}$rclk_outside -max $record_budget [get_ports {eng*_rec_valid eng*_rec_data[*]}]
set_output_delay {*}$rclk_outside -min 0 [get_ports {eng*_rec_valid eng*_rec_data[*]}]

# BATCH RETURNS

set_output_delay {*}$rclk_outside -max $return_budget [get_ports {ret_valid ret_batch[*]}]
set_output_delay {*}$rclk_outside -min 0 [get_ports {ret_valid ret_batch[*]}]

# SCAN PORTS OUTSIDE SHIFT

# The chains still reach the scan inputs of the flops, so the ports are timed on rclk.
set_input_delay {*}$rclk_outside -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$rclk_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$rclk_outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$rclk_outside -min 0 [get_ports {scan_out[*]}]

# REGISTER PORT

set cfg_outside [at_mean_arrival cfg_clk]

set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$cfg_outside -max 2000 $register_inputs
set_input_delay {*}$cfg_outside -min 0 $register_inputs
set_output_delay {*}$cfg_outside -max 2000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {reg_ack reg_rdata[*]}]
