=================================================
Compact derivative VDU-C, trial and first pass
=================================================

The derivative keeps the header queue in a thirteenth macro
(specification, section Compact derivative VDU-C). These runs took it from
its first RTL (commit cc34b64) through trial synthesis, a designed floorplan
at the trial outline, placement, the clock tree, routing and GDS, the
metal-only ECO stage on its routed base with spares, and the sign-off of
both revisions. The flow is that of commit 231a088, built with
``make ... GRADE=vduc`` in ``build/vduc``. Figures beside the 150 MHz grade
are those of its release 2.1 base (spare-route-1), read from the same
scripts.

Trial synthesis
===============

Synthesis of the derivative at 6.666 ns gives 91,514 cells, of which 10,910
are registers and 69 clock gates, with 1,313,862 um2 of standard cells
before scan and 643,350 um2 of macros. By unit, with every flop counted at
the scan flop's area (``scripts/synth_units.tcl``, which labels the cells
without a register name by their neighbours, as global placement does):

==================  ===============  ===================  ===============  ===================
unit                cells, 150 MHz   area um2, 150 MHz    cells, VDU-C     area um2, VDU-C
==================  ===============  ===================  ===============  ===================
header queue        10,679           406,072              79               3,739
channel store       1,737            78,134               1,703            77,678
lanes 0 to 3        85,745           1,290,831            85,882           1,296,413
fold and egress     3,108            69,577               3,049            69,285
sequencer, regs     491              11,971               508              12,205
ingress             183              7,132                157              6,982
register port       86               4,121                94               4,180
reset, unlabelled   32               430                  29               403
**total**           **102,061**      **1,868,268**        **91,501**       **1,470,885**
==================  ===============  ===================  ===============  ===================

The totals leave out the 12 and 13 macros. The queue
held 5,472 registers and 256 clock gates, and now holds 55 registers and 3
clock gates beside its macro (49,488 um2). The derivative comes to 10,559
cells fewer than the 150 MHz grade, inside the plan's restated 92,000 to
93,000 at synthesis, so finding DR-23 stands as stated. The head flag and
its two stage flops have no reader and are removed by synthesis.

Trial outline
=============

With every flop at its scan flop's area the standard cells take
1,470,885 um2 (the table above), and with the thirteen macros 2,114,235 um2. At 62% of the
core and 1.8:1 the core is 2493.12 x 1368.36 um (362 rows), and the die
2513.28 x 1391.04 um (3,496,073 um2, 1.807:1), 16.9% smaller than the
150 MHz grade's 4,207,563 um2. The floorplan stage reports 62.0%.

Floorplan and global placement
==============================

The header macro stands mirrored below the east column, 41.58 um (eleven
rows) below the column's lowest macro, so that its pins face that macro's
back across a channel of their own. The field with it spans 140.02 to
1253.20 um and is centred within 1.09 um. No queue fence is drawn. Lane 0
starts from the north strip as well as its band, and lane 3 from the south
strip beside the header macro.

The first floorplan held, so no redrawn floorplan was needed. Fill of each
region at global placement (``scripts/region_fill.tcl`` on each
``global_place.def``: cells whose origin lies in the region over the
region's area outside the macros; the lane region runs from the mouth to the
east edge less the small fences):

==================  ==============  ==============
region              150 MHz         VDU-C
==================  ==============  ==============
core                55.3%           55.0%
lane region         63.1%           66.0%
lane band 0         59.1%           64.9%
lane band 1         66.9%           64.1%
lane band 2         66.8%           66.2%
lane band 3         60.4%           68.1%
north strip         56.4%           39.5%
south strip         56.4%           48.2%
west strip          9.3%            56.8%
mouth               21.6%           17.7%
==================  ==============  ==============

In the 150 MHz grade the lane region also holds the east ends of the queue
strips. No lane region of the derivative passes 70%, the fullest being band
3 at 68.1%. The global route ends 162 gcell edges over the adjusted capacity
by 184 tracks, all with free tracks, against 2,042 edges by 3,104 tracks in
the 150 MHz grade, whose queue strips held most of them. The derivative
therefore has no overflow that the 150 MHz grade does not have, and finding
DR-20 is covered on this floorplan.

Placement
=========

The placed check at the slow corner with ideal clocks, scan flops, clock
gates, OCV and uncertainty::

    # Functional mode, slow corner, placed
    worst slack 0.307 ns
    allowed -0.333 ns
    worst slack in clk 0.307 ns at g_lane[0].u_lane.u_fft.u_stage1.re_part[30]$_DFF_P_/D

The 150 MHz grade placed at +0.255 ns. No path called for an RTL change.
The shift mode has 6.921 ns. The floorplan check passes every item on the
placed design, with 13 macros, three channels of 72.66 um, the header
macro's 20 capture flops in its channel, all 254 pins on their edges and
spans, utilization 64.6% and sixteen chains (fifteen of 723 or 724 flops on
``clk``, one of 58 on ``cfg_clk``). ``signoff run --early`` on the placed
DEF passes lock, exceptions, constrained and sdc (verdict PARTIAL, as an
early run is).

Spares
======

The spares stage placed 708 cells in 12,633.7 um2, 0.83% of the
1,523,506 um2 of standard cells at that stage:

===================  ========  =====  =========  =======
zone                 clusters  cells  area um2   share
===================  ========  =====  =========  =======
mouth                12        216    4,507.0    0.30%
register port        5         45     1,306.4    0.09%
fold and egress      4         64     958.0      0.06%
unread input pins    15        15     353.8      0.02%
grid, 260 um         23        368    5,508.5    0.36%
**total**            59        708    12,633.7   0.83%
===================  ========  =====  =========  =======

The 150 MHz grade's 240 um grid had 42 clusters (17,184 um2, 0.88% of its
cells). Finding DR-22 is covered.

First full pass
===============

The clock tree gives the thirteen macros a lead of 0.762 to 0.837 ns at the
slow corner (0.349 to 0.415 ns fast), with the header macro on its own
buffer in the middle of its channel. The clock check passes on the routed
base: ``clk`` skew 0.211 ns at the slow corner against the clock plan's
0.3 ns (0.149 ns fast), insertion 2.729 ns, the ECO's free leaf slots and
their spare flops, and 2.322 ns of read-back room at ``rdata_hold`` against
1.8 ns. The detailed route leaves no marker, and the routed timing, extracted
and timed as the sign-off does, is +0.091 ns setup at the slow corner and
+0.057 ns hold at the fast one.

``signoff run signoff/vduc.toml`` (vduc-base) passed 31 checks. Its record
check failed, because ``runs/signoff.csv`` had no figures of the derivative
yet, and the run with ``--record`` then gave SIGNOFF PASS (31 checks), as did
``-D variant=eco --record`` for vduc-eco. ``signoff/pending`` stays empty. The
figures below are from those runs. Among the sign-off's notes: density was
not checked, the kit's extra DRC rules were not run (over 10,000 cells), and
1,548 of 34,831 compare points of the register check rest on random cycles;
our own equivalence check proves the routed ECO netlist in full. Worst slack by class in the
functional mode (``scripts/timing_classes.py``, the flow's routed timing equal
to the sign-off's in every class):

========================  ============  ============  ============  ============
class                     setup 150     setup VDU-C   hold 150      hold VDU-C
========================  ============  ============  ============  ============
SRAM read                 +1.234        +1.258        +1.333        +1.336
SRAM inputs               +3.850        +4.014        +0.093        +0.075
lane datapath             +0.451        +0.091        +0.070        +0.079
fold selector and egress  +1.167        +0.946        +0.106        +0.099
header queue              +0.504        +1.330        +0.057        +0.115
ports                     +0.661        +0.722        +0.093        +0.057
clock-domain crossings    +1.944        +1.603        not timed     not timed
reset recovery / removal  +2.867        +2.954        +0.286        +0.261
others                    +0.846        +0.869        +0.065        +0.087
========================  ============  ============  ============  ============

The lane datapath lost 0.36 ns. Its worst paths are in lanes 3 and 0, the
two that spread into the strips (stage 3 of lane 3's FFT at +0.091 ns and its
butterfly at +0.101 ns). The header queue's class is now the macro's read into
its capture flops.

===========================  ===============  ===============
figure                       150 MHz          VDU-C
===========================  ===============  ===============
die area                     4,207,563 um2    3,496,073 um2
cell area                    2,087,460 um2    1,633,626 um2
power on the workload        151.58 mW        153.88 mW
registers                    80.31 mW         77.90 mW
logic and repeaters          41.91 mW         48.95 mW
clock tree                   28.24 mW         26.44 mW
clock gates and macros       1.13 mW          0.59 mW
leakage                      28.35 uW         22.59 uW
wire length                  7.52 m           6.46 m
===========================  ===============  ===============

Power did not fall as the plan expected. The registers and the clock tree
take 4.2 mW less, but the logic and repeaters take 7.0 mW more. Split at the
mouth's east edge (x = 1133.36 um, ``scripts/power_where.py`` on each run's
power table and final DEF), the logic and repeaters west of it, in the
strips and the field, draw 10.86 mW (8.54 mW switching) against 0.97 mW in
the 150 MHz grade, while east of it they fall only from 40.93 to 38.09 mW.
The registers west of the line rise from 5.68 to 20.78 mW as lane registers
move there. The queue's entries in the strips were gated and quiet, and the
lane logic that took their place toggles on every sample over longer nets
back to the rest of its lane. A floorplan that keeps more of the lanes east
of the mouth, or a lane order that puts their quieter stages in the strips,
is left for the derivative's closure. The cell area by kind (``scripts/area_classes.tcl``) is
registers 694,431 um2, logic 682,976, repeaters 173,146, clock tree 43,156,
ties 15,335, hold cells 9,809, clock gates 2,128 and spares 12,634.

Metal-only ECO on the derivative
================================

The ECO stage wired the blanking change onto 96 spares of the derivative's
routed base, with no cell added, moved, resized or removed, and rerouted 254
nets by its own count. Its first run stopped: the scan enable nets of the
holding flops' neighbours had only seven free loads for ten flops, because
the derivative's scan enable tree came out fuller there. The stage now takes
the nearest scan enable net with room anywhere when the neighbours' nets are
full, which changes nothing where they have room, as in both grades.

On the ECO revision the clock check passes (skew 0.212 ns, lead 0.764 to
0.838 ns, the holding flops on free slots), the router check has no marker,
scan shift passes through all sixteen chains (chain 4 grows to 748 flops),
the four-state check passes with 13 memory probes, and the equivalence check
proves the routed ECO netlist equal to the patched RTL (EQUIVALENT, exit 0).
The mask comparison finds Via1 to Via4 and Metal2 to Metal5 changed and
every other layer unchanged, and its copy with one cell moved fails on pSD
as it must.

Verification
============

The locked testbench passes on the derivative at four and two lanes. The
comparison (``make vduc-compare``) runs the eleven locked runs, four random
back-pressure seeds, the ``dr21`` run and the ``head`` run at four and two
lanes, once on the 150 MHz RTL and once on the derivative, and all 34 beat
logs agree cycle by cycle, ``det_ready`` included. In the ``dr21`` run at
four lanes the forty header beats take edges 513 to 552, the pointer moves
to the queued detection's slot at edge 521, the derivative issues its head
read at edge 522 and the detection's first pass starts at edge 541. The
writes-first copy fails the flag's assertion there at both lane counts, and
its result beats differ from the 150 MHz RTL's (``make vduc-flag-fails``).
The comparison fails on five bad logs (``make vduc-compare-fails``).

The verdict lines of both runs are in ``runs/signoff_vduc.txt``. The
sign-off's bench, coverage and mutants pass on vduc-base: lines 100%,
branches 99.71%, mutants 93.3% (control 90%). The four survivors are
listed with the tests that answer them in ``runs/verification.rst``.

Other builds unchanged
======================

A clean clone of commit 231a088 (the derivative's RTL and flow) rebuilt the
150 MHz and 175 MHz grades to GDS with their ECO revisions. Every netlist and
layout equals release 2.1's (``runs/release.rst``) byte for byte:

==========================  ==========  ==========
file (sha256)               150 MHz     175 MHz
==========================  ==========  ==========
synthesized netlist         4c87a4a2    58d26b59
ECO synthesized netlist     df9cda78    343517f0
base final DEF              f5386c26    5cb01ae3
ECO final DEF               cc4ecd83    b0fc70d6
==========================  ==========  ==========

The blanking patch was regenerated for the RTL's new line numbers only, and
the patched RTL differs from release 2.1's by the derivative's blocks alone.
