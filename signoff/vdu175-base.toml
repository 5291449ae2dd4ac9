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

# The grade takes the 150 MHz grade's slot: its ports, pin positions, pin order and outline are
# those of the routed 150 MHz base (built first by make signoff); the cells inside are its own.
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 175 MHz grade fits the same slot of the SoC as the 150 MHz grade"
