# ON-CHIP VARIATION

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MACRO CORNER DERATES

# The fakeregfile macros have a typical view only. Their delays and setup checks are scaled by
# the kit's own SS/TT and FF/TT ratios of its flops (1.49 and 0.71, measured on DFFHQNx1 and
# SDFHx1 clock-to-output tables) with the 5% OCV on top, and never by less than 10%.
# Without a corner, as in a session that holds several, both extremes apply.
set corner_role ""
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set corner_role $::env(SIGNOFF_ROLE)
} elseif {[info exists ::SIGNOFF_ROLE]} {
  set corner_role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_CORNER)]} {
  switch -glob -- [string toupper $::env(SIGNOFF_CORNER)] {
    SS* - WC* { set corner_role slow }
    FF* - BC* { set corner_role fast }
    default   { set corner_role typical }
  }
}
switch -- $corner_role {
  slow    { set macro_late 1.56; set macro_early 0.90 }
  fast    { set macro_late 1.10; set macro_early 0.67 }
  typical { set macro_late 1.10; set macro_early 0.90 }
  default { set macro_late 1.56; set macro_early 0.67 }
}

set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay $macro_late $macro_cells
set_timing_derate -late -cell_check $macro_late $macro_cells
set_timing_derate -early -cell_delay $macro_early $macro_cells
