include = ["signoff/vduc.limits.toml", "signoff/vduc.power.toml", "signoff/vduc-$variant.toml"]
name = "vduc-$variant"

# The compact derivative VDU-C: the header queue in a thirteenth macro, at 150 MHz with the
# 150 MHz constraints. The base revision, or the blanking ECO on top of it (-D variant=eco).
[vars]
variant = "base"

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

# The header macro writes its entries' bits 31:20 as zero (A_DIN tied low) and leaves
# A_DOUT[31:20] open, since an entry is 20 bits wide. The structure check lists unread
# inputs of the block, not open macro outputs, and passes on both revisions with no
# [[allow]] entry for them; the equivalence and register checks compare the macro at its pins.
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

# OWN BENCH
# Random traffic with backpressure, the DR-21 header run across a release and headers written to
# the slot under the pointer. It checks every result's header against its own scoreboard. Its
# probes and queue and lane rules need inner names, which the mutants' flattened netlist lacks,
# so it is built here from the ports alone.
[[extra_bench]]
top = "vduc_compare_tb"
files = ["tests/vduc/vduc_compare_tb.sv"]
defines = ["VDUC_PORTS_ONLY"]
plusargs = ["+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3", "+test=dr21 +seed=1",
            "+test=head +seed=1"]

# GOALS OF THE DERIVATIVE
# Power on the workload below the 150 MHz base's 151.58 mW of release 2.1, which the plan
# expected with the queue's flops gone; the kept floorplan's base gives 150.84 mW (run
# vduc-route-5). Cell area at most that run's 1,611,399 um2 rounded up, below the first
# pass's 1,633,626 um2.
[[goal]]
figure = "power_mw"
max = 151.58

[[goal]]
figure = "cell_area_um2"
max = 1612000
