# FUNCTIONAL CLOCKS

create_clock -name rclk -period $rclk_period [get_ports rclk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [get_clocks {rclk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {rclk cfg_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {rclk cfg_clk}]
}
