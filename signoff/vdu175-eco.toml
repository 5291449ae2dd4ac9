design = "eco/design175.json"

[files]
synth = "build/vdu175/eco/synth/vdu.v"
def = "build/vdu175/eco/layout/final.def"
gds = "build/vdu175/eco/layout/vdu.gds"

# The ECO keeps the base's grid, so the feed points are the base's.
[[rebuilt]]
committed = "signoff/vdu.power.toml"
built = "build/vdu175/eco/layout/power.toml"

[[allow]]
what = "unread_input"
names = ["cfg_wdata"]
reason = "the registers use write data bits 11:0 only; the other bits are reserved and ignored"

# The ECO is a change of metal and vias on the routed base: every base layer, the ports, pins,
# outline and the top via and metal layers stay as they are, and the clock tree gains only the
# spare flops that the change takes, on the leaves kept free for them.
[frozen]
start = "build/vdu175/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1"]
except = ["spare_*_flop*"]
reason = "the blanking field, its slot copy and write data bits 11:2 are spare flops that the change joins to free slots of their clock leaves"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 250
