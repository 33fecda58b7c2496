set constraints_dir [file dirname [info script]]

source $constraints_dir/grade.tcl
source $constraints_dir/clocks_shift.tcl

# MODE

# Shift holds test mode and the scan enable on, so group mux k passes shift_clk<k>.
set_case_analysis 1 [get_ports {test_mode scan_en}]
# The tester parks rclk and cfg_clk low while shifting. The macros hang on the register tree below
# the group muxes, so they take their group's shift clock too.
set_case_analysis 0 [get_ports {rclk cfg_clk}]

source $constraints_dir/derates.tcl
source $constraints_dir/electrical.tcl

# PORTS

source /opt/signoff/sdc.tcl
source $constraints_dir/ports_shift.tcl

# EXCEPTIONS

source $constraints_dir/resets.tcl
