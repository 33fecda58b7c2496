# ASYNCHRONOUS RESETS

# rst_n and cfg_rst_n are asynchronous at the port. They reach the reset synchronizers, and in test
# mode the synchronous resets of every flop, so they are bounded by one rclk period.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}] $rclk_period
# An asynchronous port has no hold or removal relation to any clock. The bound above stays.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
