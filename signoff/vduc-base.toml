design = "designc.json"

[files]
synth = "build/vduc/synth/vdu.v"
def = "build/vduc/layout/final.def"
gds = "build/vduc/layout/vdu.gds"

# The feed points follow the TopMetal1 straps of the derivative's own outline.
[[rebuilt]]
committed = "signoff/vduc.power.toml"
built = "build/vduc/layout/power.toml"

[[allow]]
what = "unread_input"
names = ["cfg_wdata"]
reason = "the registers use write data bits 1:0 only; the other bits are reserved and ignored"

# The derivative has an outline of its own, set at its RTL freeze, but keeps release 1.2's
# ports and each pin's edge and order along it.
[frozen]
start = "signoff/release12_outline.def"
keep = ["ports", "pin_order"]
reason = "the derivative's pins keep the edges, order and groups of the 150 MHz grade's; their positions follow the smaller outline by the rule of the integration notes"
