include = ["signoff/vdu.limits.toml", "signoff/vdu.power.toml"]
name = "vdu-$variant"
design = "design.json"

[vars]
variant = "base"

[files]
synth = "build/synth/vdu.v"
def = "build/layout/final.def"
gds = "build/layout/vdu.gds"

[[mode]]
name = "func"
sdc = ["constraints/vdu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdu_shift.sdc"]

# Scan ports are static in functional mode; their budget there is half the
# main clock period, as the constraints give them.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.333]
output_ns = [0.0, 3.333]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after the floorplan"

# Over 10,000 cells a release leaves the deck's extra rules out as well.
[decks]
extra_rules = false

# The feed points follow the TopMetal1 straps of the layout.
[[rebuilt]]
committed = "signoff/vdu.power.toml"
built = "build/layout/power.toml"
