set constraints_dir [file dirname [info script]]

source $constraints_dir/grade.tcl
source $constraints_dir/clocks_func.tcl

# MODE

# Functional mode holds scan and test mode off, so every group mux passes rclk.
set_case_analysis 0 [get_ports {test_mode scan_en}]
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
