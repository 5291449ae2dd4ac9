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

Figures come from commit eb3fc6c (layout) and 743ee94 (testbench), on the runs
named in the last column. The design is **not signed off**: it is placed, not
routed, so the layout, timing and deck checks of the sign-off have not run.

| target (specification) | measured | run |
|---|---|---|
| main clock 6.666 ns at the slow corner, 5% OCV, 0.2 ns uncertainty | +0.346 ns worst setup slack after placement, ideal clocks | place-2 |
| hold at the fast corner, 0.05 ns uncertainty | not yet timed (no clock tree) | open |
| register port clock 20 ns, asynchronous | +8.55 ns after placement | place-2 |
| throughput, 32 cycles per detection at four lanes | 32.00 | bench workload |
| latency at most 93 cycles (queue empty, four lanes) | 73 alone, 85 behind a running slot | bench latency |
| two lanes: 64 cycles per detection, latency 125 | 64.00, 117 | bench at two lanes |
| about 105,000 cells | 102,073 synthesized (97,811 without buffers and ties) | synth-2 |
| outline 1.8:1, 62% starting utilization | die 2755.20 x 1527.12 um (1.804), 64.5% after placement repair | place-2 |
| detection port 3.0 ns, result port 3.3 ns, register port 10 ns | in the constraints; early sign-off passes | place-2 |
| static IR drop at most 3% per rail | not yet analyzed | open |
| sign-off | function checks pass (lock, design, bench, coverage, mutants); layout checks open | CI |

## Status

Closed:

- Specification, interface and review notes in `doc/`, and a bit-exact
  reference model in `model/`.
- The full RTL at four lanes, its self-checking testbench (ten runs, at four
  and two lanes) and the FFT unit test. The sign-off's bench, coverage and
  mutant checks pass.
- Constraints of the functional and shift modes.
- The flow through detailed placement with scan chains, placed at the slow
  corner with positive slack, and proved equal to the RTL.

Open (each listed in `signoff/pending`):

- Clock tree, routing, the GDS and the whole sign-off in both modes.
- Hold at the fast corner, the SRAM clock lead, static IR drop.
- RTL freeze and the outline's entry in the limits.
- The receive-channel blanking ECO.

## Building and testing

The test command is `make ci`. It runs the sign-off's function checks on the
RTL, the model's self-test, the FFT unit test, the testbench at two lanes, the
documents, the flow through placement, the placed-slack check, the floorplan
check, the early sign-off of the placed design and the equivalence check of the
placed netlist.

Other targets: `make synth`, `make place`, `make picture`, `make early`,
`make check-floorplan`, `make equiv`. Results go to `build/`.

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
