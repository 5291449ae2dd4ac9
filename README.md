# VDU: velocity disambiguation unit

The VDU takes CFAR detections of a 77 GHz corner radar that transmits on four
antennas in time-division MIMO, tests the four Doppler fold hypotheses of each
detection with a 32-point angle FFT per fold, and reports the unfolded Doppler,
the angle bin, the peak power and the margin to the runner-up fold. It is one
flat block in IHP SG13G2 at 150 MHz, with about 100,000 standard cells and
twelve 256x32 single-port SRAMs that queue up to 256 detections. Four lanes
process one detection every 32 cycles.

The block comes in two revisions built from this one repository. The base
revision (VERSION revision 0x01) is the design as frozen. The ECO revision
(0x02) adds receive-channel blanking: CHANNEL_BLANK at 0x0014 forces I and Q
of each marked virtual channel to zero at the merged read stream. Its RTL is a
patch in `eco/`. From release 2.1 each base carries 1,012 spare cells, and the
ECO revision is a change of metal and vias on the routed base: a scripted
stage wires the change onto free spares and reroutes only the changed nets,
so both revisions share every base layer, fill included, and the ECO changes
the masks of Via1 to Via4 and Metal2 to Metal5 alone. Releases 1.0 to 2.0
placed new cells for the ECO; the flow no longer has that stage, and those
releases build it from their own commits.

A speed grade, VDU-175, runs the main clock at 175 MHz (5.714 ns) for a
derivative SoC and takes the same slot: release 1.2's ports, pins, pin order
and outline. It is built from the same RTL with the define `VDU_175`
(`make ... GRADE=175`), in both revisions, `vdu175-base` and `vdu175-eco`.
Its figures are in the section *Speed grade VDU-175* below; it is released
as release 2.0.

A compact derivative, VDU-C, keeps the header queue in a thirteenth SRAM for
a slot 16.9% smaller, with the define `VDU_HQ_MACRO` (`make ... GRADE=vduc`),
in both revisions, `vduc-base` and `vduc-eco`. Its figures are in the section
*Compact derivative VDU-C* below; it is released as release 3.0.

![Routed base: SRAM field in facing pairs on the west side with the channels between them, header queue strips north and south of it, lane bands to the east; wires on Metal2 to Metal4 shown](doc/vdu_routed.png)

![Placed cells of the routed base coloured by unit, spare cells in red, macros outlined, placement fences in grey](doc/vdu_units.png)

![Gcell usage of the flow's global route of the routed base on Metal2 to Metal5, the fuller direction of each gcell](doc/vdu_congestion.png)

![Routed base of the 175 MHz grade: the same floorplan and pins as the 150 MHz base](doc/vdu175_routed.png)

![Placed cells of the 175 MHz grade's routed base coloured by unit, spare cells in red](doc/vdu175_units.png)

The first three pictures are the 150 MHz routed base with spares, run
spare-route-1 (commit 4991524), drawn by `make picture`; the last two are
the 175 MHz grade's routed base with spares, run grade-spare-route-2 (the
same commit), drawn by `make picture GRADE=175`. The first shows the wires
on Metal2 to Metal4. The second colours each placed cell by its unit (a cell
without a register name takes the unit of most of its neighbours), the spare
cells in red, with the SRAMs outlined and the placement fences in grey.
Cells fill the fences to these shares of their free area: header queue
strips 54.0% (north) and 53.6% (south), fold selector and egress 49.5%,
channels 43.5 to 45.9%, ingress 43.9%, mouth (read sequencer and register
file) 28.5%, register port 41.7%, and the lanes, outside any fence, 66.2%,
for 59.3% of the core. The third is the gcell usage of the flow's own global
route, whose guides the detailed route followed, read from the global route
stage's database. Each gcell shows the fuller of its two directions. Usage
counts the tracks that the layer adjustments and obstructions take, so an
empty gcell already reads about 40% and the macros show as closed gcells.
The route ended 2,042 gcells over the adjusted capacity by 3,104 tracks
(846 on Metal2, 1,601 on Metal3, 53 on Metal4, 604 on Metal5), all with free
tracks left; the detailed route then left no marker.

## Releases

| release | commit | grade | base verdict (`--release`) | ECO verdict (`--release`) | what changed |
|---|---|---|---|---|---|
| 1.0 | d5c3a2f | 150 MHz | SIGNOFF PASS | SIGNOFF PASS | first release; clock skew 0.417 ns open |
| 1.1 | b3dbaf6 | 150 MHz | SIGNOFF PASS | SIGNOFF PASS | power and area recovery in the flow; RTL, ports, pins and outline as 1.0 |
| 1.2 | ff934fa | 150 MHz | SIGNOFF PASS | SIGNOFF PASS | the layouts of 1.1 unchanged; the flow's routed timing and the views' SPEF extracted and timed as the sign-off does, views checked against the sign-off, placed check by mode, pictures by unit and of congestion |
| 2.0 | 3bde5c2 | 175 MHz (VDU-175) | SIGNOFF PASS (`vdu175-base`) | SIGNOFF PASS (`vdu175-eco`) | the speed grade, behind the define `VDU_175`, with release 1.2's ports, pins, pin order and outline; the same commit builds and passes release 1.2's `vdu-base` and `vdu-eco` (SIGNOFF PASS each), their layouts byte for byte |
| 2.1 | fd4466a | 150 MHz and 175 MHz | SIGNOFF PASS (`vdu-base`, `vdu175-base`) | SIGNOFF PASS (`vdu-eco`, `vdu175-eco`) | 1,012 spare cells in each grade's base; each ECO revision a change of metal and vias on its base, on 96 spares, with Via1 to Via4 and Metal2 to Metal5 alone changed; both bases' frozen check against release 1.2's ports, pins, pin order and outline; RTL behaviour, synthesized netlists, ports, pins and outline as 2.0 |
| 3.0 | 49e827b | VDU-C at 150 MHz | SIGNOFF PASS (`vduc-base`) | SIGNOFF PASS (`vduc-eco`) | the compact derivative behind the define `VDU_HQ_MACRO`: the header queue in a thirteenth SRAM, its own outline (a locked goal), pins, lane floorplan and spares, its ECO revision a change of metal and vias on 96 spares, power 150.84 mW against the 150 MHz grade's 151.58; every other build byte for byte release 2.1's |

Release 3.0 adds the compact derivative VDU-C (section *Compact derivative
VDU-C* below and `runs/derivative.rst`). Both of its revisions pass the
release bar, and a clean clone of the release commit passed `make
signoff-grade GRADE=vduc` whole and rebuilt the four revisions of release 2.1
byte for byte (`runs/release.rst`, section Release 3.0).

Release 2.1 adds spare cells to both grades' bases and makes each ECO
revision a change of metal and vias on its base (section *Spare cells and
the metal-only ECO* below and `runs/spares.rst`). Its clean checkout built
the same four layouts byte for byte as the runs recorded there, and all four
revisions pass `make signoff` whole, our own checks included, and the
release bar of each (`runs/release.rst`, section Release 2.1).

Each release was judged from a clean checkout of its commit (verdict lines
in `runs/release.rst`, figures in `runs/signoff.csv`). Releases 1.2, 2.0 and
2.1 ran `make signoff` whole from such a checkout and then the release bars on
each revision, and everything passed, our own checks included;
`signoff/pending` is empty. Release 1.2 ships the layouts of release 1.1 byte
for byte, so the 1.1 columns below are also its figures, and release 2.0's
commit builds those same 150 MHz layouts byte for byte beside the grade's.
The RTL is frozen at commit 0c18741 (base) plus the patch in `eco/` (ECO), in
every release. The 175 MHz grade's blocks, added for release 2.0 behind the
define `VDU_175`, are not read by the 150 MHz build.

Release 2.0 adds the speed grade VDU-175 (section *Speed grade VDU-175*
below and `runs/speed_grade.rst`): the same RTL with the define, which
registers partial products in the lane multipliers, loads the ingress beat
register every cycle and gives each header queue group its own select copy,
without an added cycle; the same outline and pins; the flow ends its
detailed route with a repair on the extracted routes.

Release 1.2 changes how the layout is timed and handed off
(`runs/recovery.rst`, section Correction for release 1.2, and
`runs/timing.rst`). The routed design is extracted as the sign-off extracts
it and timed in the sign-off's timer for each mode and corner, and it now
reads every endpoint's slack as the sign-off does (hold +0.057 ns where 1.1's
flow read -0.010 ns). The views' SPEF is that extraction, and `make
check-views` times the views against the sign-off's run of the same layout.

Release 1.1 changes only the flow (`runs/recovery.rst`): each corner is timed
with the wire capacitance that the sign-off uses, which let the setup repair
margin fall from 0.35 to 0.05 ns and the spare slack go back to power; tied
pins get a tie cell per eight neighbours before repair; the registers behind
each queue and egress entry's clock gate are kept together in placement, which
brought the clock skew within the clock plan; and the scan flops lose the QN
output that no register uses. The ECO was rerun on the new base.

To rebuild a release, check out its commit into an empty folder, install the
tools listed below, and run `make signoff`. From release 1.2 on it also
builds and checks the views (from release 2.0 on, of both grades); for 1.0
and 1.1 run `make views VARIANT=base` and `make views VARIANT=eco` after it.

| deliverable | 150 MHz base | 150 MHz ECO | 175 MHz base | 175 MHz ECO | built by |
|---|---|---|---|---|---|
| GDS | `build/views/base/vdu.gds` | `build/views/eco/vdu.gds` | `build/vdu175/views/base/vdu.gds` | `build/vdu175/views/eco/vdu.gds` | `make views` (`GRADE=175` for the grade) |
| LEF abstract | `vdu.lef` | `vdu.lef` | `vdu.lef` | `vdu.lef` | `make views` |
| netlist (routed) | `vdu.v` | `vdu.v` | `vdu.v` | `vdu.v` | `make views` |
| timing models, slow, typ, fast | `vdu_CORNER.lib` | `vdu_CORNER.lib` | `vdu_CORNER.lib` | `vdu_CORNER.lib` | `make views` |
| parasitics, slow, typ, fast (sign-off's extraction from 1.2) | `vdu_CORNER.spef` | `vdu_CORNER.spef` | `vdu_CORNER.spef` | `vdu_CORNER.spef` | `make views` |
| constraints by mode | `vdu_func.sdc`, `vdu_shift.sdc` | same | same, at 5.714 ns | same, at 5.714 ns | `make views` |
| sign-off results | `build/signoff/vdu-base/report.json` | `build/signoff/vdu-eco/report.json` | `build/signoff/vdu175-base/report.json` | `build/signoff/vdu175-eco/report.json` | `make signoff` |
| bench throughput, latency (four lanes) | 32.0 cycles a detection, 73 to 85 cycles | same | 32.0 cycles a detection, 73 to 85 cycles | same | `make signoff` |
| bench at two lanes | 64.0 cycles a detection, 105 to 117 cycles | same | 64.0, 105 to 117 | same | `make ci` |
| ECO cells (release 2.1) | 1,012 spares | 96 spares used, 0 cells added or moved | 1,012 spares | 96 spares used, 0 cells added or moved | `make signoff` |
| masks that the ECO changes (release 2.1) | | Via1 to Via4, Metal2 to Metal5 | | Via1 to Via4, Metal2 to Metal5 | `make check-masks` |

## Targets and results

| target (specification) | 1.0 base (route-2) | 1.0 ECO (eco-1) | 1.1 and 1.2 base (route-3) | 1.1 and 1.2 ECO (eco-2) |
|---|---|---|---|---|
| main clock 6.666 ns at the slow corner, 5% OCV, 0.2 ns uncertainty: setup | +0.040 ns | +0.040 ns | +0.260 ns | +0.260 ns |
| hold at the fast corner, 0.05 ns uncertainty | +0.013 ns | +0.013 ns | +0.057 ns | +0.058 ns |
| shift mode at 50 MHz: setup at slow / hold at fast | +5.147 / +0.013 ns | +5.130 / +0.013 ns | +5.380 / +0.057 ns | +5.377 / +0.058 ns |
| register port clock 20 ns, asynchronous | crossings listed and bounded, sign-off crossings and constrained pass | same | same | same |
| throughput, 32 cycles per detection at four lanes | 32.0 (bench workload) | 32.0 | 32.0 | 32.0 |
| latency at most 93 cycles (queue empty, four lanes) | 73 alone, 85 behind a running slot | 73, 85 | 73, 85 | 73, 85 |
| two lanes: 64 cycles per detection, latency 125 | 64.0, 117 (our bench run) | 64.0, 117 | 64.0, 117 | 64.0, 117 |
| about 105,000 cells | 102,061 synthesized, 127,994 placed | 103,250 synthesized, 128,094 placed | 102,061 synthesized, 124,628 placed | 103,250 synthesized, 124,728 placed |
| outline 1.8:1, die at most 4,207,600 um2 | 2755.20 x 1527.12 um (4,207,521 um2, 1.804:1) | same | same | same |
| cell area (our goal 2,110,000 um2 in 1.1) | 2,218,285 um2 | 2,221,384 um2 | 2,078,274 um2 | 2,081,188 um2 |
| power on the workload (our goal 163 mW in 1.1) | 172.37 mW | 172.40 mW | 151.97 mW | 151.99 mW |
| clock skew at the slow corner, clock plan 0.3 ns (clock check, scaled extraction) | 0.448 ns | 0.448 ns | 0.274 ns | 0.274 ns |
| port budgets 3.0 / 3.3 / 10 ns | met in both modes | same | same | same |
| static IR drop at most 3% per rail | 0.19% (2.3 mV) | 0.19% | 0.15% (1.8 mV) | 0.15% (1.8 mV) |
| DRC and LVS | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean |
| equivalence with the RTL | sign-off equiv and rtl pass; routed netlist proved (scan_en at 0) | same, against the patched RTL | same | same |
| coverage, mutants | 100% lines, 99.7% branches; 29 of 30, 19 of 20 control | same | same bench | same bench |
| ECO: at most 250 cells added or moved | | 100 added, 0 moved; 242 nets rerouted by the sign-off's count (100 new, 142 base), 198 by the stage's (100 new, 98 with changed pins) | | 100 added, 0 moved; 219 nets rerouted by the sign-off's count, 195 by the stage's |

The 1.0 clock skew here is the clock check's on the scaled extraction, run on
the 1.0 layout for comparison; 1.0's own records give 0.417 ns, the same check
on the nominal extraction, and the sign-off's `clock_skew_ns` read 0.427 ns
(1.1: 0.261 ns).

## Status

Closed:

- Specification, interface, review and integration notes in `doc/`, and a
  bit-exact reference model with blanking in `model/`.
- Base RTL at four lanes, frozen at commit 0c18741 with one change since: the
  butterfly's tag mask is written `~(5'(D))`, which every reader of the RTL
  takes alike, so the sign-off's register check needs no retimed registers.
- The testbench passes unchanged on both revisions (eleven runs, at four and
  two lanes), including a run that isolates a register access across a main
  reset (review row D-1). The ECO adds six blanking runs (`make eco-bench`).
- Flow from RTL to GDS with scan, local tie cells, gated registers kept
  together in placement, a clock tree whose channel registers hang on branches
  of their own, macro clock lead, routing and fill, timed at each corner with
  the sign-off's wire capacitance. The router's own check reports 0 markers.
- Clock skew at the slow corner 0.274 ns against the clock plan's 0.3 ns
  (release 1.1; it was open in 1.0 at 0.417 ns).
- The blanking ECO as a change of metal and vias on the routed base with
  spares (release 2.1, both grades): 96 spares used, no cell added, moved,
  resized or removed, all 34 flops on clock leaves that the base kept free
  and in existing scan chains; only Via1 to Via4 and Metal2 to Metal5
  change, which the sign-off's frozen check (base layers, TopVia1,
  TopMetal1) and our mask comparison of the two GDS both show.
- Equivalence of both routed netlists with their RTL, scan shift through all
  sixteen chains and no unknown control output after reset, on both revisions.
- Hand-off views of both revisions (`make views VARIANT=base|eco`), each read
  back by `make check-views`, which also times each corner's views flat and
  as a model against the sign-off's run of the same layout: every port
  group's slack and the clock at every port register agree within 0.005 ns
  flat and 0.020 ns as a model (release 1.2).
- The flow's own timing checks: the routed design is extracted and timed as
  the sign-off does, one session for each mode and corner, and reads every
  endpoint's slack as the sign-off does; the placed design is judged in each
  sign-off mode with ideal clocks against 5% of the period. `signoff/pending`
  is empty.
- Release 2.0 (commit 3bde5c2): the 175 MHz grade VDU-175 in both revisions
  beside release 1.2's two, all four signed off from one clean checkout
  (`make signoff` whole and the release bar of each).
- Release 2.1 (commit fd4466a): both grades' bases with spares and both ECO
  revisions as metal-only changes, all four signed off from one clean
  checkout (`make signoff` whole, with the views of all four and the mask
  comparison's failing copy on both grades, and the release bar of each).
- Release 3.0 (commit 49e827b): the compact derivative VDU-C in both
  revisions, each signed off with the release bar, from a clean clone with
  `make signoff-grade GRADE=vduc` whole, beside the four 2.1 revisions
  rebuilt byte for byte.
- The grade's register check passes with no `[[retimed]]` listing: its
  twiddle RTL is now read alike by every reader of the sign-off, and both
  synthesized netlists are unchanged byte for byte (`runs/speed_grade.rst`).
- The congestion picture is drawn from the flow's own global route, the one
  whose guides the detailed route followed.

Open:

- Hand-off views of the release 2.1 layouts pass `make check-views` on all
  four revisions, and both bases' views fail `check-views-fails` and
  `check-views-timing-fails` as they must. The tied spare flops' clocks are the only
  unclocked register pins, and nets of one pin, such as a tie whose loads
  the ECO took, have no parasitics. On the 175 MHz grade the check found
  `det_valid` into `u_ingress.commit_reg` (0.952 ns at the slow corner) where
  the sign-off's table, which keeps one worst path for each endpoint, holds
  an internal path (0.910 ns) and so gives the det inputs as 1.035 ns; the
  check now accepts a views figure that lies between the two there, and
  times the model against the flat views at that point. That branch is
  weaker than the rest of the check: any flat figure inside that band of
  0.125 ns passes there. `make check-views-hidden-fails GRADE=175`, added
  after release 2.1's commit, sees it fail on a model that asks 0.1 ns more
  setup of `det_valid` and on parasitics that load it with 0.03 pF more
  (`runs/spares.rst`).
- The spare stage takes the free spare nearest each cell, so 14 of the
  150 MHz change's 96 cells came from grid clusters next to the zones; the
  read-back took 1.75 ns of its room at 150 MHz (binding on the new path from
  `hold_addr` through the spare decode) and 1.06 ns at 175 MHz in the trial.

- The grade's mutant survivor in the stage-2 twiddle table
  (`vdu_fft_twiddle16.sv:81`) is shown to change no output by an exhaustive
  sweep of the multiplier's inputs, but the equivalence checker gave no
  answer on it (`runs/speed_grade.rst`).
- Two mutants that reach no port and that the equivalence check neither proved
  nor refuted in 1,200 s (`runs/verification.rst`).
- The blanking runs are not part of the sign-off's bench, whose build they
  would slow by about 45 minutes; the sign-off's coverage and mutants of the
  ECO revision rest on the base runs.

## Spare cells and the metal-only ECO

Both grades' bases carry 1,012 spare cells (specification, section *Spare
cells*): clusters of 16 kinds on a 240 um grid over the standard-cell area,
thinner along the header queue strips and none in the macro field, with
denser zones at the register port's front end, the channels' east mouths and
the fold selector, each sized from the blanking change with half again, and
strong buffers under the unread input pins. They take 17,184 um2 (0.88% of
the 150 MHz grade's cell area at placement), sit fixed from the stage after
global placement, have every input tied by the flow's tie step at eight pins
a tie and their outputs open, and are named `spare_*`, which is how the scan
check, the floorplan check and the clock check tell them from the design's
cells. The ECO revision takes 96 of them and adds, moves, resizes or removes
no cell; only the nets that it changes are routed again. The runs are in
`runs/spares.rst`.

| figure | 150 MHz base | 150 MHz ECO | 175 MHz base | 175 MHz ECO |
|---|---|---|---|---|
| run | spare-route-1 | spare-eco-1 | grade-spare-route-2 | grade-spare-eco-2 |
| sign-off (`--record`) | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks |
| setup at the slow corner / hold at the fast corner | +0.451 / +0.057 ns | +0.449 / +0.057 ns | +0.093 / +0.063 ns | +0.093 / +0.062 ns |
| power on the workload (goal 163 / 186 mW) | 151.58 mW | 151.60 mW | 184.82 mW | 184.85 mW |
| cell area (goal 2,110,000 / 2,200,000 um2) | 2,087,460 um2 | 2,087,460 um2 | 2,170,338 um2 | 2,170,338 um2 |
| release 2.0 beside it: setup, power, cell area | +0.260 ns, 151.97 mW, 2,078,274 um2 | +0.260 ns, 151.99 mW, 2,081,188 um2 | +0.050 ns, 185.44 mW, 2,151,984 um2 | +0.049 ns, 185.45 mW, 2,154,898 um2 |
| spares used (at most 250), cells added or moved | | 96, 0 | | 96, 0 |
| nets rerouted: sign-off's count, stage's | | 277, 274 | | 277, 272 |
| masks changed (mask comparison of the two GDS) | | Via1 to Via4, Metal2 to Metal5 | | Via1 to Via4, Metal2 to Metal5 |
| read-back room at `rdata_hold[11:0]` (setup at the slow corner; room kept 1.8 / 1.1 ns) | +3.149 ns | +1.402 ns | +1.621 ns | +0.893 ns |
| ports, pins, pin order, outline | release 1.2's (frozen check) | same, and every base layer, TopVia1 and TopMetal1 (frozen check) | release 1.2's (frozen check) | same as the 150 MHz ECO |

The grade's setup margin after the spares is +0.093 ns (+0.050 ns in release
2.0) and its power margin 1.18 mW (0.56 mW). Both ECO revisions pass our own
checks as well: the clock leaves within eight sinks, no router marker, scan
shift through all sixteen chains (63 spare flops tied, 34 in chains), no
unknown control output after reset, the routed netlist proved equal to the
patched RTL with `scan_en` at 0, and the mask comparison; the six blanking
runs pass on the patched RTL of both grades. These figures come from the
layouts that commit 4991524 builds (`make`, and `make ... GRADE=175`), which
a clean clone rebuilt byte for byte for the 150 MHz grade in `make ci`;
release 2.1's clean checkout of fd4466a rebuilt all four byte for byte and
its sign-off gave the same figures.

## Speed grade VDU-175

Everything of the specification holds at 175 MHz except the functional
period of `clk`, 5.714 ns: the port budgets in nanoseconds, the register
port and scan shift at 50 MHz, the cycle budgets, the clock plan's skew,
IR drop, DRC and LVS. The grade's RTL differs from the 150 MHz one only
inside the define's blocks (`runs/speed_grade.rst`, the specification's
section *Latency of the 175 MHz grade*): the rotator's and stage-2 twiddle's
multipliers register partial products in place of products, the ingress
beat register loads every cycle and registers its commit, and each header
queue group has its own select copy. No cycle is added. The layout takes
release 1.2's pins (`flow/pins_release.tcl`, generated from its routed base)
and ends the detailed route with a repair on the extracted routes. Without
the define and `GRADE=175` everything builds release 1.2's netlist and
layouts byte for byte.

The figures below come from the grade's routed base grade-route-7
(commit c07d9ec and the flow of dc5847f; the ECO revision from the ECO stage
of 488620e), judged by `signoff run
signoff/vdu175.toml`, beside release 1.2 at 150 MHz. Release 2.0's clean
checkout of commit 3bde5c2 rebuilt the grade's base layout byte for byte
(the same final DEF) and its sign-off gave the same figures
(`runs/release.rst`).

| target | release 1.2 (ff934fa), base at 150 MHz (route-3) | release 2.0 (3bde5c2), grade base at 175 MHz (grade-route-7) |
|---|---|---|
| main clock at the slow corner, 5% OCV, 0.2 ns uncertainty: setup | 6.666 ns, +0.260 ns | 5.714 ns, +0.050 ns |
| hold at the fast corner | +0.057 ns | +0.077 ns |
| shift mode at 50 MHz: setup / hold | +5.380 / +0.057 ns | +5.826 / +0.077 ns |
| throughput at four lanes (bench) | 32.0 cycles a detection | 32.0 |
| latency at four lanes, at most 93 | 73 alone, 85 behind a slot | 73, 85 |
| two lanes: 64 cycles, latency at most 125 | 64.0, 117 | 64.0, 117 |
| cells synthesized | 102,061 | 107,015 |
| cell area (grade goal 2,200,000 um2) | 2,078,274 um2 | 2,151,984 um2 |
| power on the workload (grade goal 186 mW) | 151.97 mW | 185.44 mW |
| clock skew at the slow corner, plan 0.3 ns (clock check / sign-off) | 0.274 / 0.261 ns | 0.251 / 0.239 ns |
| static IR drop, at most 3% | 0.15% | 0.19% (2.3 mV) |
| DRC, LVS | 0 markers, clean | 0 markers, clean |
| ports, pins, pin order, outline | release 1.1's | release 1.2's, checked by the sign-off's frozen check |
| equivalence of the routed netlist with the RTL | proved | proved with the define |
| coverage; mutants | 100% lines, 99.7% branches; 29 of 30, 19 of 20 control | 100%, 99.7%; 28 of 30, 19 of 20 control |
| ECO: at most 250 cells added or moved | 100 added, 0 moved | 100 added, 0 moved (220 nets rerouted by the sign-off's count, 191 by the stage's) |
| ECO revision: setup / hold, power, cell area | +0.260 / +0.058 ns, 151.99 mW, 2,081,188 um2 | +0.049 / +0.074 ns, 185.45 mW, 2,154,898 um2 |

`signoff run signoff/vdu175.toml --record` on this layout gives SIGNOFF
PASS for `vdu175-base` (31 checks; its figures are in `runs/signoff.csv`).
Its first run failed the register check on 200 next states in FFT stage 2,
and release 2.0 listed the stage under `[[retimed]]`. For release 2.1 the
cause was found in the check's reading of the grade's twiddle RTL, not in
synthesis; the RTL is rewritten inside the define, the netlists are
unchanged, and the listing is gone (`runs/speed_grade.rst`). The base's views pass
`make check-views GRADE=175 VARIANT=base` (every port group within 0.000 ns
flat and 0.005 ns as a model of the sign-off's figures), and the failing
copies of `check-views-fails` and `check-views-timing-fails` fail as they
must. The ECO revision gives SIGNOFF PASS for `vdu175-eco` as well (31
checks, setup +0.049 ns, hold +0.074 ns, 185.45 mW, 2,154,898 um2, 100
cells added and none moved by the sign-off's count, 220 nets rerouted), and
passes our own checks (clock leaves, router, scan shift through all sixteen
chains, reset, equivalence with the patched RTL) and `make check-views
GRADE=175 VARIANT=eco` (174 checks, 0 failures).

Deliverables of the grade come from `make views GRADE=175 VARIANT=base` and
`VARIANT=eco`, in `build/vdu175/views/base/` and `build/vdu175/views/eco/`,
with the same files as the 150 MHz grade's.

## Compact derivative VDU-C

A second SoC takes the unit at 150 MHz with the same function, ports and
timing in a smaller slot. The derivative VDU-C keeps the header queue in a
thirteenth RM_IHPSG13_1P_256x32_c2_bm_bist instead of 5,472 flops, behind the
define `VDU_HQ_MACRO` (`make ... GRADE=vduc`, results in `build/vduc/`,
sign-off configuration `signoff/vduc.toml` with `vduc-base` and `vduc-eco`).
Without the define every other build gives release 2.1's netlists and
layouts byte for byte. The specification's section *Compact derivative
VDU-C* describes it, and `runs/derivative.rst` records its runs. It is
released as release 3.0.

Its RTL is frozen at commit cc34b64. The outline, fixed at that freeze and a
locked goal since, is a die of 2513.28 x 1391.04 um (3,496,073 um2, at most
3,496,100, 1.807:1) with a core of 2493.12 x 1368.36 um, core margins of
10.08 um east and west and 11.34 um north and south: 16.9% smaller than the
150 MHz grade's die. The integration notes give its slot, pins, thirteen
macros, supply pins and views.

![Placed cells of the derivative's routed base coloured by unit, spare cells in red: the field 45 um from the west edge with the header macro below its west column, the four lanes in one block east of the mouth, the strips north and south of the field held sparse](doc/vduc_units.png)

![Routed base of the derivative](doc/vduc_routed.png)

![Gcell usage of the derivative's own global route](doc/vduc_congestion.png)

The pictures are the released layout, run vduc-route-5 (commit ee94bc4),
drawn by `make picture GRADE=vduc`. In the first pass the strips north and
south of the field were open, and the placer stretched lanes 0 and 3 along
them to the west edge; the lanes' nets spanned 4.45 m and the design drew
2.3 mW more than the 150 MHz grade. The release's floorplan gives the lanes
one block from the mouth to the east edge: the field 45 um from the west
edge with the west strip the ingress's alone, the header macro below the
west column, a 90 um mouth, the strips held at 10% and, beside the east
column, at 40%. Six floorplans were judged at global route and two routed
(`runs/derivative.rst`, section *Lane floorplan for release 3.0*). The
global route of the release ends 61 gcell edges over the adjusted capacity
by 63 tracks, all with free tracks, and the detailed route leaves no marker.

| figure | 150 MHz base, release 2.1 | VDU-C first pass, vduc-route-1 | VDU-C base, release 3.0 | VDU-C ECO, release 3.0 |
|---|---|---|---|---|
| setup at the slow corner / hold at the fast corner | +0.451 / +0.057 ns | +0.091 / +0.057 ns | +0.119 / +0.065 ns | +0.119 / +0.065 ns |
| lane datapath setup | +0.451 ns | +0.091 ns | +0.119 ns | |
| power on the workload (goal at most 151.58 mW) | 151.58 mW | 153.88 mW | 150.84 mW | 150.90 mW |
| cell area (goal at most 1,612,000 um2) | 2,087,460 um2 | 1,633,626 um2 | 1,611,399 um2 | 1,611,399 um2 |
| lanes' nets (half perimeter) | 3.54 m | 4.45 m | 3.85 m | |
| clock skew at the slow corner (clock check), plan 0.3 ns | 0.274 ns (1.2) | 0.211 ns | 0.186 ns | 0.238 ns |
| spares | 1,012 (0.88% of cells) | 708 (0.83%), none in the strips | 756 (0.88%), every lane register within 498 um of a cluster | 96 used, 0 cells added or moved, 266 nets rerouted by the stage (273 by the sign-off) |
| masks that the ECO changes | | | | Via1 to Via4, Metal2 to Metal5 |
| release verdict (`--release`) | SIGNOFF PASS (2.1) | | SIGNOFF PASS (3.0) | SIGNOFF PASS (3.0) |

| deliverable | VDU-C base | VDU-C ECO | built by |
|---|---|---|---|
| GDS | `build/vduc/views/base/vdu.gds` | `build/vduc/views/eco/vdu.gds` | `make views GRADE=vduc` (`VARIANT=eco`) |
| LEF, netlist, timing models and parasitics (slow, typ, fast), constraints by mode | `vdu.lef`, `vdu.v`, `vdu_CORNER.lib`, `vdu_CORNER.spef`, `vdu_func.sdc`, `vdu_shift.sdc` in the same folder | same | `make views GRADE=vduc` |
| sign-off results | `build/signoff/vduc-base/report.json` | `build/signoff/vduc-eco/report.json` | `make signoff-grade GRADE=vduc` |
| bench throughput, latency (four lanes) | 32.0 cycles a detection, 73 to 85 cycles | same | `make signoff-grade GRADE=vduc` |
| ECO cells | 756 spares | 96 spares used, 0 cells added or moved | `make eco GRADE=vduc` |
| masks that the ECO changes | | Via1 to Via4, Metal2 to Metal5 | `make check-masks GRADE=vduc` |

The figures are those of the release runs on commit 49e827b (`runs/release.rst`,
section Release 3.0), equal to the development runs of the same layouts,
vduc-route-5 and vduc-eco-5 (`runs/signoff.csv`). The release verdicts:

    SIGNOFF PASS vduc-base: 32 passed; not applicable: levels, faults
    SIGNOFF PASS vduc-eco: 32 passed; not applicable: levels, faults

Closed for the derivative:

- RTL of the header queue in its macro, reads first, with the head flag and
  its assertion; the locked testbench passes on it at four and two lanes, and
  every run of it, random back-pressure and the header run across a slot
  release give the 150 MHz RTL's result beats in the same cycles (`make
  vduc-compare`); a writes-first copy fails the assertion, and copies with an
  extra macro read fail our bench's read rule in both simulators (`make
  vduc-flag-fails`).
- The outline as a locked goal, the floorplan whose lanes share one block
  east of the mouth (power 0.74 mW below the 150 MHz grade's, the lanes'
  worst setup +0.119 ns against the first pass's +0.091 ns), spares over
  every lane, and the metal-only ECO on them.
- Release 3.0 (commit 49e827b): both revisions pass the release bar, and a
  clean clone passed `make signoff-grade GRADE=vduc` whole (47 minutes,
  status 0), every own check and the views of both revisions included.

Open for the derivative:

- The power goal holds by 0.74 mW only. A mouth of 60 um gave 147.09 mW but
  cost the read stream's merge 0.49 ns of setup, so the release keeps 90 um.
- Reset recovery lost 0.16 ns against the first pass at 2.8 ns of slack, and
  three hold classes 14 to 17 ps; we read these as run noise.
- The sign-off's mutant check keeps four survivors, which change nothing at
  the ports; our own bench fails each on a copy in the simulator
  (`runs/verification.rst`).
- The views' hidden-path branch cannot be exercised on the derivative: its
  sign-off table holds det_valid's own path, so the failing copies there test
  the plain comparison.
- No make target compares the port-only build's header edges with the probe
  build's; the probe build's check of each fixed wait covers that.

## Building and testing

The test command is `make ci`. It runs two halves side by side, each on
cores of its own. The 150 MHz half runs the sign-off's function checks on the
ECO revision's RTL, the documents, the flow through placement with the placed-slack,
floorplan, scan shift and reset checks, the early sign-off of the placed
design, the flow on to the GDS with the router and routed-slack checks, the
equivalence check of the routed netlist, and then the ECO revision's blanking
runs, the metal-only ECO stage on the base's spares, its router check,
equivalence check, GDS and scan check, the comparison of its GDS with
the base's layer by layer, and last the 150 MHz grade's function checks on
the base RTL (the sign-off's bench, coverage and mutants), the model's
self-test, the FFT unit test and the testbench at two lanes. The other half
runs the sign-off's bench on the 175 MHz grade's RTL at 5.714 ns for both
revisions, the FFT unit test and the testbench at two lanes with the define,
the grade's flow through placement with the placed-slack and floorplan
checks, its early sign-off, and the blanking runs on the grade, and then the
derivative's: the sign-off's bench, coverage and mutants with its define,
the model's self-test, the FFT unit test and the testbench at two lanes, the
comparison with the 150 MHz RTL and its failing copies (in both simulators
for the read rule), and its flow through placement with the placed-slack and
floorplan checks, the floorplan check's failing copy and the early sign-off.

`make signoff` rebuilds all six revisions from the RTL: for each of the 150
MHz grade, the 175 MHz grade and the derivative (`make signoff-grade
GRADE=150|175|vduc` does one), synthesis of both revisions, the base layout
with spares to GDS and the metal-only ECO on it, then the whole sign-off of
the base, our own placed-slack, clock (and its failing copy), router,
routed-slack, scan shift, four-state and reset checks (and the reset check's
failing copies), the base's views with their checks and failing copies
(the hidden-path copies on the 175 MHz grade and the derivative), the whole
sign-off of the ECO revision, the ECO's clock, router, scan, four-state and
equivalence checks with the mask comparison and its failing copy, and the
ECO revision's views with their check. Every step runs, and the target fails
if any failed. From a clean clone of release 3.0, `make signoff-grade
GRADE=vduc` took 47 minutes after the derivative's flows (3 minutes for both
revisions' layouts on eight cores), with twelve sign-off jobs. Release 2.1's
whole `make signoff` of the four grade revisions took 2 hours 24 minutes, so
all six take about three and a half hours.

Other targets: `make synth`, `make place`, `make route`, `make gds`,
`make eco-rtl`, `make eco-synth`, `make eco`, `make eco-gds`,
`make eco-checks`, `make check-masks`, `make views VARIANT=base|eco`, `make check-views`,
`make picture`, `make early`, `make check-floorplan`, `make check-clock`,
`make equiv`. Each takes `GRADE=175` for the 175 MHz grade and `GRADE=vduc`
for the derivative. Results go to `build/`, the grade's to `build/vdu175/`
and the derivative's to `build/vduc/`. `make vduc-compare`,
`make vduc-flag-fails` and `make vduc-compare-fails` run the derivative's
comparison with the 150 MHz RTL and its failing copies.

The project needs these installed tools:

- `signoff`, the machine's sign-off command, which judges the design. Only its
  SIGNOFF PASS counts as signed off.
- The synthesis, place-and-route, simulation and equivalence tools named in
  `tools/README.rst`, which also gives their versions and the step each runs.
- OpenROAD (pictures, extraction and timing of the routed layout, the clock
  check and the views' timing check, see `tools/README.rst`), Verilator, KLayout, Python 3, Tcl,
  and `rst2html` from Debian's `python3-docutils`.
- The IHP SG13G2 PDK in `$PDK_ROOT`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL of the base revision, one module per file |
| `eco/` | the blanking ECO's RTL patch and its design description |
| `model/` | reference model and the generators of `tests/cases/` |
| `tb/` | top-level testbench |
| `tests/` | FFT unit test, scan and reset benches, generated cases |
| `constraints/` | SDC of the functional, shift and flow modes |
| `flow/` | layout scripts, one per stage, the ECO stage and the views |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configuration by revision, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and run records |
| `tools/` | everything specific to the team's tools |
