# Sign-off of ECO 1 on release 1.0: antenna diodes at the input pins and spare cells
include = ["signoff/dre_eco1.limits.toml", "signoff/dre_shared.toml"]
design = "design.json"

[files]
synth = "build/dre/synth/dre.synth.v"
def = "build/dre_eco1/final/dre.def"
gds = "build/dre_eco1/final/dre.gds"

# The ECO starts from the final layout of release 1.0 and adds cells only in free sites, where
# fillers give way. The check counts neither fillers nor antenna diodes, so only the spare flops
# (spare_*_flop) show, as registers new to the logic and to the clock tree, since their clock pins
# are tied.
[frozen]
start = "build/dre/final/dre.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
except = ["spare_*_flop"]
reason = "spare flops, each with its clock, data, scan and reset pins tied low, are new registers that nothing reads"

# No cell of release 1.0 moves
[[goal]]
figure = "cells_moved"
max = 0

# Spares are 1% to 2% of the 65,927 standard cells of release 1.0 (659 to 1,318), and each kit of
# nine spares has at most three tie cells (1,318 + 440)
[[goal]]
figure = "cells_added"
min = 659
max = 1758

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
