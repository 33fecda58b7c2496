# Release 1.1: the 1.0 layout with the close-held error bit added by a functional ECO. The limits are
# the same locked limits. The design, bench and model are the patched copies that make writes under
# build/, and the equivalence reference is the patched RTL's own synthesis.
include = ["signoff/popayan_pd.limits.toml", "signoff/layout_1_1.toml", "signoff/block.toml"]
design = "build/eco/close_held/src/design.json"

# FROZEN LAYOUT
# The start is the 1.0 routed database before fill.
[frozen]
start = "build/flow/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 is a functional ECO on the routed 1.0 layout"

# CHANGE BOUNDS
# Derived in the plan, Release 1.1.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "nets_rerouted"
max = 150
