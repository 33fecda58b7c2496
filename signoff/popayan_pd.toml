include = ["signoff/popayan_pd.limits.toml", "signoff/layout.toml", "signoff/block.toml"]
design = "design.json"

# MODES
# Each mode's constraints take the rclk period of this grade.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { RCLK_GRADE_MHZ = "1100" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { RCLK_GRADE_MHZ = "1100" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { RCLK_GRADE_MHZ = "1100" }
