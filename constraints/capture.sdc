set constraints_dir [file dirname [info script]]

source $constraints_dir/grade.tcl
source $constraints_dir/clocks_func.tcl

# MODE

# Capture runs in test mode, so the reset synchronizers are bypassed. Every group mux still passes
# rclk, which the tester pulses apart from cfg_clk.
set_case_analysis 1 [get_ports test_mode]
# Scan enable off during capture.
set_case_analysis 0 [get_ports scan_en]
# The tester keeps the shift clocks low outside shift.
set_case_analysis 0 [get_ports {shift_clk0 shift_clk1 shift_clk2 shift_clk3}]

source $constraints_dir/derates.tcl
source $constraints_dir/electrical.tcl

# PORTS

source /opt/signoff/sdc.tcl
source $constraints_dir/ports_func.tcl

# EXCEPTIONS

source $constraints_dir/crossings.tcl
source $constraints_dir/resets.tcl
