=================================================
Compact derivative VDU-C
=================================================

The derivative keeps the header queue in a thirteenth macro
(specification, section Compact derivative VDU-C). These runs took it from
its first RTL (commit cc34b64) through trial synthesis, a designed floorplan
at the trial outline, placement, the clock tree, routing and GDS, the
metal-only ECO stage on its routed base with spares, and the sign-off of
both revisions, and the last section takes it to release 3.0 with a new
lane floorplan (flow of commit ee94bc4). The first pass's flow is that of
commit 231a088, built with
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

Lane floorplan for release 3.0
==============================

The first pass drew more power than the 150 MHz grade (153.88 against
151.58 mW) and left the lane datapath at +0.091 ns. These runs find the
cause, try floorplans against it at global placement and global route, and
route the one kept. The RTL, outline and pins are unchanged, and so is every
other build.

Cause
-----

``scripts/lane_reach.py`` labels each cell of a DEF by its unit and lane
stage (register names, then neighbours, as global placement does) and
measures the lanes' nets (half perimeter). On the first pass's routed base
against the 150 MHz grade's, with the line at the mouth's east edge of the
first pass (x = 1133.3 um):

================  ================  ================
lane              150 MHz, west     VDU-C, west
================  ================  ================
lane 0            0 um2             67,808 um2 (19.5%)
lane 1            201 um2           7,829 um2 (2.2%)
lane 2            192 um2           1,090 um2 (0.3%)
lane 3            0 um2             145,502 um2 (43.8%)
================  ================  ================

The rotators, which read the mouth's stream, stayed east of the line. What
went west were the FFT stages: in lane 3, 45% of stage 1, 31% of stage 2,
83% of stage 3, 95% of stages 4 and 5 and 43% of the peak tracker, and in
lane 0 a fifth to over a third of each FFT stage. Each lane's data thus ran west
along a strip and came back east to the fold selector. The lanes' nets
spanned 4.45 m against 3.54 m in the 150 MHz grade (lanes 0 and 3 at 1.30
and 1.27 m against about 0.9 m each), with 1,027 of their nets crossing the
line, 691 of them longer than 400 um:

==========================  =======  =======  =======  =======  =======  =======
lane nets by span (um)      <50      50-100   100-200  200-400  400-800  >800
==========================  =======  =======  =======  =======  =======  =======
150 MHz, four lanes         72,521   8,876    3,268    2,423    1,471    20
VDU-C first pass            73,328   9,292    3,493    2,607    2,483    199
VDU-C, kept floorplan       70,547   8,232    3,640    2,754    1,766    75
==========================  =======  =======  =======  =======  =======  =======

Power by region (``scripts/power_where.py``) gave the same picture: logic
and repeaters west of the line drew 10.86 mW against 0.97 mW. The worst
paths of the lane datapath were in lanes 3 and 0, in the stages that stood
in the strips (lane 3's FFT stage 3 at +0.091 ns).

The cause is the floorplan, not the RTL. In the grades the queue's fences
fill the strips, so the lanes share one block east of the mouth. In the
derivative the strips were open, and at the placer's uniform target the
outer lanes stretched along them.

Attempts
--------

Each attempt is judged at global placement and global route against the
first pass (vduc-place-1). ``scripts/region_fill.tcl`` gives each region's
fill at global placement, and ``scripts/power_estimate.tcl`` estimates power
at global route: the workload's activity of the first pass's sign-off by
pin, wires estimated from placement, the typical corner. Cells that a layout
added take their input's activity, so the estimate compares layouts of the
same netlist; it read 124.40 mW for the 150 MHz grade and 127.89 mW for the
first pass, whose sign-off figures differ by 2.30 mW. Attempts A to D ran
from uncommitted variants of the flow that led to commit de28538.

A. The field 45 um from the west edge (was 100), with the 41 um west strip
   the ingress's fence alone; the mouth 60 um wide (was 160); the header
   macro below the west column, which frees the foot of the east column
   next to the mouth. The strips stayed open.
B. A with the strips west of the header macro's east edge held at 20% by
   partial blockages, and global placement at a target of 70% (was 66%).
C. B with each lane held in an inclusive band region of equal area. With
   the regions through the timing-driven pass, the placer gave the bands'
   room to their members alone, and the repair buffers found no room
   outside them (overflow stuck at 0.23, placed slack -50 ns). With the
   bands for the first pass only and the timing-driven pass going on from it
   without them, the lanes spread again.
D. A with every strip at 10% and a target of 70%.
E. D with the strips beside and below the east column at 40%, next to the
   mouth (commit de28538).
F. E with the mouth 90 um wide (commit 5dc4db6).

=========  =======  ===========  ==========  ========  =========  =========  =============
run        lanes    strips N/S   lane nets   estimate  placed     overflow   global route
           at GP    at GP        at GR       at GR     slack      edges      clk / TNS
=========  =======  ===========  ==========  ========  =========  =========  =============
first      66.0%    39.5/48.2%   4.45 m      127.89    +0.307     162        -0.497/-67.2
A          61.5%    44.2/58.8%   5.08 m      133.04    +0.315     336        -0.503/-100.9
B          63.7%    33.0/35.1%   4.91 m      128.23    +0.239     1,413      -0.366/-69.2
C          63.8%    28.2/33.7%   4.45 m      127.85    -0.170     359        -0.193/-16.9
D          68.9%    5.5/6.6%     3.86 m      126.80    -0.452     50         -0.441/-56.0
E          66.5%    12.2/12.1%   3.70 m      122.34    +0.454     18         -0.295/-14.9
F          68.2%    16.2/17.7%   3.86 m      124.82    +0.315     61         -0.368/-19.6
=========  =======  ===========  ==========  ========  =========  =========  =============

The runs are vduc-place-2 to vduc-place-7 in ``runs/runs.csv``; the
estimate is in mW, slack in ns. A alone made things worse. With the strips
open the placer still stretched lanes 0 and 3 along both long edges to the
west edge, and lanes 1 and 2 spread too (5.08 m). B kept the lanes east of
the header macro, but lane 3 filled the foot of the east column and lanes 1
and 2 wrapped round it. C showed that a band held for the first placement
is lost in the timing-driven pass. D gave the lanes one block, each lane a
compact quarter of it, but at 68.9% the lanes lost timing, and the placed
check failed (-0.452 ns, allowed -0.333 ns). E let the foot of the east
column take some lane logic at 40%: the bands came to 65.6 to 67.6%, the
lanes' nets to 3.70 m, and the estimate fell 5.5 mW below the first pass
and 2.1 mW below the 150 MHz grade's.

E was routed as vduc-route-2 and signed off: SIGNOFF PASS, 147.09 mW,
setup +0.303 ns. But its 60 um mouth held the read stream's merge at 59% of
its free area against the fence's 50% cap, and the class ``others`` (the
merge's select paths, ``tag_c_select`` to ``merged_data``, through seven
repeaters down the thin mouth) fell from +0.869 to +0.382 ns. Hold at the
slow corner was +0.008 ns, and our clock check failed on a mouth leaf of
eight registers (six allowed) and a macro lead of 0.671 ns (0.69 ns
needed). F widens the mouth to 90 um, where the merge fills 32%, for about
1.7 points more fill in the lane bands.

F was routed as vduc-route-3: SIGNOFF PASS, 150.91 mW, setup +0.241 ns,
hold +0.061 ns, and every class within run noise of the first pass. Our
clock check failed on the skew at the slow corner, 0.383 ns against the
plan's 0.3 ns: the merge gate's registers were the tree's last, because the
tree builder gave the gate a leaf buffer of its own, below five stages. The
clock tree stage now moves the clock gate above the last register up a
stage while the estimated skew is above 0.22 ns (two stages here, 0.509 to
0.184 ns estimated). That run, vduc-route-4, passed the clock check (0.186
ns), but its tree moved the lanes' worst path, lane 0's rotator multiplier,
to +0.060 ns. The routed repair now also works on endpoints below 0.15 ns of
setup in the derivative (one cell resized), which gave vduc-route-5, kept.

Kept floorplan
--------------

vduc-route-5 (commit ee94bc4) is F's floorplan with the clock stage's late
gate move and the routed repair's setup target. Our own checks pass on it:
the floorplan check (lane bands 63.8 to 69.2% of their free rows, mouth
38.2%), the clock check (skew 0.186 ns at the slow corner, 0.127 ns at the
fast one, macro lead 0.750 to 0.834 ns), the router check with no marker,
the routed slack by corner, scan shift through sixteen chains, the four-state
check with thirteen memory probes, and the failing copies of the clock and
four-state checks. ``signoff run signoff/vduc.toml --record`` gave SIGNOFF
PASS (31 checks).

===========================  ===============  ===============  ===============
figure                       150 MHz          first pass       kept
===========================  ===============  ===============  ===============
power on the workload        151.58 mW        153.88 mW        150.84 mW
registers                    80.31 mW         77.90 mW         78.72 mW
logic and repeaters          41.91 mW         48.95 mW         44.69 mW
clock tree                   28.24 mW         26.44 mW         27.07 mW
cell area                    2,087,460 um2    1,633,626 um2    1,611,399 um2
wire length                  7.52 m           6.46 m           5.82 m
setup, slow corner           +0.451 ns        +0.091 ns        +0.119 ns
hold, fast corner            +0.057 ns        +0.057 ns        +0.065 ns
===========================  ===============  ===============  ===============

The sign-off's groups are registers (sequential), logic and repeaters
(combinational) and the clock tree. Split at the kept mouth's east edge
(x = 1008.5 um), the logic and repeaters west of it draw 1.41 mW, against
10.86 mW in the first pass. Power is 0.74 mW below the 150 MHz grade's,
which the plan expected, and 3.04 mW below the first pass's. E's narrower
mouth gave 147.09 mW, but at the cost above.

Worst slack by class in the functional mode (``scripts/timing_classes.py``,
the flow's routed timing equal to the sign-off's in every class):

========================  ============  ============  ============  ============
class                     setup first   setup kept    hold first    hold kept
========================  ============  ============  ============  ============
SRAM read                 +1.258        +1.268        +1.336        +1.356
SRAM inputs               +4.014        +4.108        +0.075        +0.087
lane datapath             +0.091        +0.119        +0.079        +0.065
fold selector and egress  +0.946        +1.079        +0.099        +0.082
header queue              +1.330        +1.368        +0.115        +0.132
ports                     +0.722        +0.831        +0.057        +0.104
clock-domain crossings    +1.603        +1.907        not timed     not timed
reset recovery / removal  +2.954        +2.794        +0.261        +0.317
others                    +0.869        +0.960        +0.087        +0.089
========================  ============  ============  ============  ============

The lane datapath gains 0.028 ns. Reset recovery loses 0.16 ns at 2.8 ns of
slack, and three hold classes lose 14 to 17 ps. We read those as run noise:
between the 150 MHz grade and the first pass, classes with more than 0.8 ns
of setup slack moved by up to 0.34 ns (the crossings), and hold classes by up
to 58 ps.

Spares over every lane
----------------------

The derivative's spare grid now covers every row outside the fences (section
Spares of the derivative in the specification), at 280 um: 756 spares in 21
zone clusters, 26 grid clusters and 15 port buffers, 13,352 um2, 0.88% of
the standard cells at the spare stage (the first pass: 708 spares, 23 grid
clusters at 260 um, 0.83%). At 260 and 270 um the spares took 1.03% and
1.02%, and the stage stops above 1%. ``scripts/spare_reach.py`` gives each
lane register's distance to the nearest spare cluster, and each spare that
the ECO wires to design cells, its distance to the centre of those cells'
pins:

==========================  =====================  =====================
figure (um)                 first pass             kept
==========================  =====================  =====================
lane 0, median / 95% / max  145 / 424 / 558        164 / 282 / 375
lane 1                      142 / 263 / 681        123 / 236 / 297
lane 2                      148 / 246 / 739        129 / 250 / 348
lane 3                      531 / 1,064 / 1,221    189 / 380 / 498
ECO spares wired, count     75                     76
ECO median / 95% / max      115 / 491 / 804        108 / 521 / 643
==========================  =====================  =====================

No lane register now stands farther than 498 um from a cluster. The ECO's
spares serve the blanking change at the mouth and the register port, where
the zone clusters stand, so their distances change little. The 150 MHz
grade's spare stage gives the same DEF as release 2.1 (its floorplan to
spare stages rebuilt and compared).

Metal-only ECO on the kept base
-------------------------------

The ECO stage wired the blanking change onto 96 spares of vduc-route-5 with
no cell added, moved, resized or removed, and rerouted 266 nets by its own
count. The mask comparison finds only Via1 to Via4 and Metal2 to Metal5
changed, and its copy with one cell moved fails on the front-end layers as it
must. The ECO's clock check (skew 0.238 ns, the holding flops on free
slots), router check, scan shift, four-state check and equivalence check of
the routed netlist with the patched RTL (EQUIVALENT) pass.

The stage now logs every scan-enable connection that it takes from
elsewhere, because the neighbours' nets are full. On the kept base it takes
none. Rerun with the log on the first pass's base, it took three, all at the
register port: ``spare_port3_flop0`` on ``net16810`` 14.6 um from that net's
nearest pin, ``spare_port0_flop1`` 12.8 um and ``spare_port0_flop2`` 6.7 um
from ``net37659``, and gave the same DEF as the first pass's ECO. In both
sign-off modes no path ends on SCE, since scan_en is held by case analysis.
Under the flow's constraints, which leave scan_en free, the longest one's
SCE has +1.648 ns of setup at the slow corner (``scripts/pin_slack.tcl`` on
the first pass's ECO and the sign-off's extraction; the constraints give
scan_en no hold check). In shift mode that flop's scan data path has +18.24
ns of setup at the slow corner and +0.389 ns of hold at the fast one (the
sign-off's tables of vduc-eco, first pass).
