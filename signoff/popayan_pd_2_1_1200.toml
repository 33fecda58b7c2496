# Release 2.1 at 1.2 GHz: the 2.0 layout with the extra-credit guard and the
# reset rule of reg_ack, made in metal alone on its spare cells.
# The design, bench and model are the patched copies that make writes under build/, and the
# equivalence reference is the patched RTL's own synthesis.
include = ["signoff/popayan_pd_1200.limits.toml", "signoff/layout_2_1.toml", "signoff/block.toml"]
design = "build/eco/extra_credit/src/design_1200.json"

# MODES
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

# FROZEN LAYOUT
# The start is the 2.0 final layout, read from its DEF. Only metal may change, and not on the grid's layers.
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 2.1 is a metal-only change on the 2.0 layout, made with its spare cells"

# CHANGE BOUNDS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

# EXTRA-CREDIT CROSSING
# The capture flop, credit_hold in the RTL, is the spare flop of group 15 in the layout.
[[crossing]]
scheme = "qualified"
from = ["spare_15_dff"]
reason = "extra-credit bit captured at the copy and held; the cfg_clk side reads it only after the acknowledge has passed its synchronizer"
