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
