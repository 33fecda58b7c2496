# RCLK AND CFG_CLK CROSSINGS

# rclk and cfg_clk are asynchronous. Each crossing is a synchronized level handshake or data that
# stays still while the handshake is in flight, so the paths keep a bound of one rclk period.
set_max_delay -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks cfg_clk] $rclk_period
# Same bound in the other direction, for the configuration copy and the cfg_clk side of the handshake.
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks rclk] $rclk_period
# No hold check between asynchronous clocks. The bound above stays.
set_false_path -hold -from [get_clocks rclk] -to [get_clocks cfg_clk]
# No hold check between asynchronous clocks. The bound above stays.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks rclk]
