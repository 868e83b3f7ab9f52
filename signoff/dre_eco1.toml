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

# The ECO routes no net of release 1.0 but the 76 signal inputs, each of which gains its diode's
# branch and keeps every wire of 1.0, and the 423 new tie nets of the spares (141 kits, three ties
# each): 76 + 423 = 499. Release 1.1, which routed the inputs again whole, counted 512.
[[goal]]
figure = "nets_rerouted"
min = 499
max = 499
