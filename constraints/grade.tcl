# RCLK GRADE
# The same layout is sold as two parts, 1100 and 1200 MHz. The grade comes from the environment
# (RCLK_GRADE_MHZ) and sets the rclk period, which every rclk budget and bound follows.
set rclk_grade_mhz 1100
if {[info exists ::env(RCLK_GRADE_MHZ)] && $::env(RCLK_GRADE_MHZ) ne ""} {
  set rclk_grade_mhz $::env(RCLK_GRADE_MHZ)
}

# Periods in ps, rounded down to 0.1 ps so that each is within its grade's clock.
array set rclk_grade_period {1100 909.1 1200 833.3}
if {![info exists rclk_grade_period($rclk_grade_mhz)]} {
  error "no rclk period for the grade $rclk_grade_mhz MHz"
}
set rclk_period $rclk_grade_period($rclk_grade_mhz)
