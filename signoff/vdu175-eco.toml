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

# The ECO is a script on the routed base: ports, pins, outline and every base cell stay where
# they are, and the clock tree gains only the ECO's flops on the leaves kept free for them.
[frozen]
start = "build/vdu175/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_cfg_port.hold_wdata*", "u_regs.blank_mask*", "u_read_sequencer.slot_blank*"]
reason = "the blanking field, its slot copy and write data bits 11:2 are new flops on reserved clock leaves"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 250
