design = "eco/designc.json"

[files]
synth = "build/vduc/eco/synth/vdu.v"
def = "build/vduc/eco/layout/final.def"
gds = "build/vduc/eco/layout/vdu.gds"

# The ECO keeps the base's grid, so the feed points are the base's.
[[rebuilt]]
committed = "signoff/vduc.power.toml"
built = "build/vduc/eco/layout/power.toml"

[[allow]]
what = "unread_input"
names = ["cfg_wdata"]
reason = "the registers use write data bits 11:0 only; the other bits are reserved and ignored"

# The ECO is a change of metal and vias on the routed base: every base layer, the ports, pins,
# outline and the top via and metal layers stay as they are, and the clock tree gains only the
# spare flops that the change takes, on the leaves kept free for them.
[frozen]
start = "build/vduc/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1"]
except = ["spare_*_flop*"]
reason = "the blanking field, its slot copy and write data bits 11:2 are spare flops that the change joins to free slots of their clock leaves"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 250
