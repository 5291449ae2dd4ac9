design = "design175.json"

[files]
synth = "build/vdu175/synth/vdu.v"
def = "build/vdu175/layout/final.def"
gds = "build/vdu175/layout/vdu.gds"

# The feed points follow the TopMetal1 straps of the layout.
[[rebuilt]]
committed = "signoff/vdu.power.toml"
built = "build/vdu175/layout/power.toml"

[[allow]]
what = "unread_input"
names = ["cfg_wdata"]
reason = "the registers use write data bits 1:0 only; the other bits are reserved and ignored"

# Both grades keep release 1.2's ports, pins, pin order and outline, as that release's routed
# base has them.
[frozen]
start = "signoff/release12_outline.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 175 MHz grade fits the same slot of the SoC as the 150 MHz grade"
