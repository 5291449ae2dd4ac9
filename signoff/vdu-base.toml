design = "design.json"

[files]
synth = "build/synth/vdu.v"
def = "build/layout/final.def"
gds = "build/layout/vdu.gds"

# The feed points follow the TopMetal1 straps of the layout.
[[rebuilt]]
committed = "signoff/vdu.power.toml"
built = "build/layout/power.toml"

[[allow]]
what = "unread_input"
names = ["cfg_wdata"]
reason = "the registers use write data bits 1:0 only; the other bits are reserved and ignored"

# Both grades keep release 1.2's ports, pins, pin order and outline, as that release's routed
# base has them.
[frozen]
start = "signoff/release12_outline.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the base revision keeps the slot of the SoC that release 1.2 was integrated into"
