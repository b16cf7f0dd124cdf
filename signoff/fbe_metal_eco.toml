# Release 1.5: the metal-only change on release 1.4's routed layout, judged against its start
include = ["signoff/fbe_metal_eco.limits.toml", "signoff/fbe_power.toml", "signoff/fbe_common.toml"]
design = "build/eco/src/design.json"

[files]
synth = "build/fbe_eco/synth.v"
def = "build/fbe_eco/final.def"
gds = "build/fbe_eco/final.gds"

[frozen]
start = "build/fbe/final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Metal4", "Metal5", "TopMetal1", "TopMetal2", "Via3", "Via4", "TopVia1", "TopVia2"]
reason = "release 1.4's base layers are held as made; the change is wired from the placed spare cells on Metal1 to Metal3 with Via1 and Via2"

# No cell of the start is added, removed, moved or resized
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
