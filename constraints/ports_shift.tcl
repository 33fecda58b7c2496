# SCAN AND FUNCTIONAL PORTS IN SHIFT

# Which group reads a functional port is known only after stitching, so every functional port is
# timed against every shift clock. Its 500 ps budget fits the 1250 ps between neighbouring phases.
set functional_inputs [get_ports {lane*_valid lane*_data[*] eng*_credit eng*_rel_valid eng*_rel_batch[*]
                                  reg_req reg_we reg_addr[*] reg_wdata[*]}]
set functional_outputs [get_ports {lane*_ready eng*_rec_valid eng*_rec_data[*] ret_valid ret_batch[*]
                                   reg_ack reg_rdata[*]}]

# Chain c belongs to group c/4
foreach {group chains} {0 {0 1 2 3} 1 {4 5 6 7} 2 {8 9 10 11} 3 {12 13 14 15}} {
  set shift_outside [at_mean_arrival shift_clk$group]

  set scan_inputs [get_ports [lmap chain $chains {format {scan_in[%d]} $chain}]]
  set scan_outputs [get_ports [lmap chain $chains {format {scan_out[%d]} $chain}]]
  set_input_delay {*}$shift_outside -max 2000 -add_delay $scan_inputs
  set_input_delay {*}$shift_outside -min 0 -add_delay $scan_inputs
  set_output_delay {*}$shift_outside -max 2000 -add_delay $scan_outputs
  set_output_delay {*}$shift_outside -min 0 -add_delay $scan_outputs

  set_input_delay {*}$shift_outside -max 500 -add_delay $functional_inputs
  set_input_delay {*}$shift_outside -min 0 -add_delay $functional_inputs
  set_output_delay {*}$shift_outside -max 500 -add_delay $functional_outputs
  set_output_delay {*}$shift_outside -min 0 -add_delay $functional_outputs
}
