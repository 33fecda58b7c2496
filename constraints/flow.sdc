set constraints_dir [file dirname [info script]]

source $constraints_dir/grade.tcl
source $constraints_dir/clocks_func.tcl
source $constraints_dir/clocks_shift.tcl

# MODE

# test_mode and scan_en stay free here, so that placement and repair see func, capture and shift
# paths at once. Behind each group mux the functional and shift clocks never run together.
set_clock_groups -logically_exclusive -group [get_clocks {rclk cfg_clk}] -group [get_clocks shift_clk*]

source $constraints_dir/derates.tcl
source $constraints_dir/electrical.tcl

# PORTS

source /opt/signoff/sdc.tcl
source $constraints_dir/ports_func.tcl
source $constraints_dir/ports_shift.tcl

# EXCEPTIONS

source $constraints_dir/crossings.tcl
source $constraints_dir/resets.tcl

# test_mode and scan_en change only while every clock is stopped. They are timed from the rclk edge
# so that their buffer trees are built, without a hold relation.
set_input_delay 0 -clock rclk [get_ports {test_mode scan_en}]
# No hold relation for a static input. Setup from the rclk edge stays.
set_false_path -hold -from [get_ports {test_mode scan_en}]
