# VDU: velocity disambiguation unit

The VDU takes CFAR detections of a 77 GHz corner radar that transmits on four
antennas in time-division MIMO, tests the four Doppler fold hypotheses of each
detection with a 32-point angle FFT per fold, and reports the unfolded Doppler,
the angle bin, the peak power and the margin to the runner-up fold. It is one
flat block in IHP SG13G2 at 150 MHz, with about 100,000 standard cells and
twelve 256x32 single-port SRAMs that queue up to 256 detections. Four lanes
process one detection every 32 cycles.

![Placed layout: SRAM field in facing pairs on the west side, header queue north and south of it, four lane bands to the east, fold selector and egress at the east edge](doc/vdu_placed.png)

The picture is the placed design of run place-2 (commit eb3fc6c).

## Targets and results

Figures come from commit e26810f (routed layout of run route-1 in
`runs/runs.csv`); the RTL is frozen at commit 0c18741. On that commit the
sign-off command gives **SIGNOFF PASS** (verdict lines in
`runs/signoff_route1.txt`, figures in `runs/signoff.csv`). The block is still
**not signed off** as a whole, because two of our own checks miss: the clock
check reads 0.330 ns of skew at the slow corner against the clock plan's
0.3 ns, and the router's own check leaves 12 Metal1 markers beside the macros
(see Status).

| target (specification) | measured | run |
|---|---|---|
| main clock 6.666 ns at the slow corner, 5% OCV, 0.2 ns uncertainty | setup slack +0.040 ns (sign-off, extracted) | route-1 |
| hold at the fast corner, 0.05 ns uncertainty | hold slack +0.038 ns (sign-off, extracted) | route-1 |
| shift mode at 50 MHz | setup +5.79 ns, hold +0.038 ns | route-1 |
| register port clock 20 ns, asynchronous | crossings bounded and listed; cfg_clk paths +8.2 ns | route-1 |
| throughput, 32 cycles per detection at four lanes | 32.0 | bench workload |
| latency at most 93 cycles (queue empty, four lanes) | 73 alone, 85 behind a running slot | bench latency |
| two lanes: 64 cycles per detection, latency 125 | 64.0, 117 | bench at two lanes |
| about 105,000 cells | 102,061 synthesized (97,799 logic cells) | route-1 |
| outline 1.8:1, 62% starting utilization | die 2755.20 x 1527.12 um (4.208 mm2, 1.804:1), sized at 62%, 67.5% routed | route-1 |
| port budgets 3.0 / 3.3 / 10 ns | met in both modes (sign-off sdc, slack, clocks) | route-1 |
| static IR drop at most 3% per rail | 0.17% (2.0 mV), fed at the SoC strap crossings | route-1 |
| DRC and LVS | 0 markers; LVS clean | route-1 |
| equivalence, routed netlist against the RTL | proved (scan_en held at 0) | route-1, CI |
| power on the workload | 171.9 mW | route-1 |

## Status

Closed:

- Specification, interface, review and integration notes in `doc/`, and a
  bit-exact reference model in `model/`.
- RTL at four lanes, frozen at commit 0c18741. Its self-checking testbench
  (ten runs, at four and two lanes), the FFT unit test, coverage (100% of
  lines, 99.7% of branches) and mutants (29 of 30, 19 of 20 in control logic).
- Constraints of the functional and shift modes, and the flow from RTL to GDS
  with scan chains, clock tree, macro clock lead, routing and fill.
- Scan shift through all sixteen chains, and no unknown control output after
  reset, on the placed netlist.
- Equivalence of the routed netlist with the RTL.

Open (listed in `signoff/pending`):

- Clock skew at the slow corner 0.330 ns against the clock plan's 0.3 ns.
- 12 Metal1 spacing markers of the router's own check beside the macros' pin
  edges, which the sign-off's routing check and the DRC deck do not show.
- Two mutants that reach no port (`runs/verification.rst`), and no bench run
  that isolates the register handshake's double-service window
  (`doc/design_review.rst`, row D-1).
- The receive-channel blanking ECO.

## Building and testing

The test command is `make ci`. It runs the sign-off's function checks on the
RTL, the model's self-test, the FFT unit test, the testbench at two lanes, the
documents, the flow through placement with the placed-slack, floorplan, scan
shift and reset checks, the early sign-off of the placed design, the flow on
to the GDS with the router-marker and routed-slack checks, and the
equivalence check of the routed netlist. `make signoff` builds the GDS, runs
the whole sign-off and then our own clock, routing, scan and reset checks.

Other targets: `make synth`, `make place`, `make route`, `make gds`,
`make picture`, `make early`, `make check-floorplan`, `make check-clock`,
`make equiv`. Results go to `build/`.

The project needs these installed tools:

- `signoff`, the machine's sign-off command, which judges the design. Only its
  SIGNOFF PASS counts as signed off.
- The synthesis, place-and-route, simulation and equivalence tools named in
  `tools/README.rst`, which also gives their versions and the step each runs.
- OpenROAD (pictures and the floorplan check), Verilator, KLayout, Python 3,
  Tcl, and `rst2html` from Debian's `python3-docutils`.
- The IHP SG13G2 PDK in `$PDK_ROOT`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | reference model and the generator of `tests/cases/` |
| `tb/` | top-level testbench |
| `tests/` | FFT unit test and generated cases |
| `constraints/` | SDC of the functional, shift and flow modes |
| `flow/` | layout scripts, one per stage |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and run records |
| `tools/` | everything specific to the team's tools |
