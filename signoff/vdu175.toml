include = ["signoff/vdu175.limits.toml", "signoff/vdu.power.toml", "signoff/vdu175-$variant.toml"]
name = "vdu175-$variant"

# The 175 MHz grade: the base revision, or the blanking ECO on top of it (-D variant=eco).
[vars]
variant = "base"

[[mode]]
name = "func"
sdc = ["constraints/vdu175_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdu175_shift.sdc"]

# Scan ports are static in functional mode; their budget there is half the
# main clock period, as the constraints give them.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.857]
output_ns = [0.0, 2.857]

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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.req_level", "u_regs.ack_level"]
reason = "the register port's four-phase handshake levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_main_reset.stage_1"]
modes = ["func"]
reason = "outside pin; assertion and release are both synchronized"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset.stage_1", "u_handshake_reset.stage_1"]
modes = ["func"]
reason = "outside pin; synchronized into cfg_clk for the port and into clk for the handshake levels"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.hold_wdata", "u_cfg_port.hold_addr", "u_cfg_port.hold_we"]
reason = "held still while req_level is high; the main domain loads from them only when its synchronized req_level serves the access"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_hold"]
to = ["u_cfg_port.cfg_rdata"]
reason = "held still while ack_level is high; the port loads cfg_rdata only when its synchronized ack_level is taken"


# GOALS
# Power on release 1.1's workload scaled by 175/150 with 5% over, and cell area.
[[goal]]
figure = "power_mw"
max = 186

[[goal]]
figure = "cell_area_um2"
max = 2200000
