# The 1.2 GHz grade of the same layout, under the grade's limits.
include = ["signoff/popayan_pd_1200.limits.toml", "signoff/layout.toml", "signoff/block.toml"]
design = "design_1200.json"

# MODES
# Each mode's constraints take the rclk period of this grade.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { RCLK_GRADE_MHZ = "1200" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { RCLK_GRADE_MHZ = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { RCLK_GRADE_MHZ = "1200" }
