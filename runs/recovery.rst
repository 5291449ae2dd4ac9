==========================================
Power and area recovery, route-3 and eco-2
==========================================

Release 1.1 keeps release 1.0's ports, pin positions, pin order and outline
and the RTL of both revisions, and changes only the flow. Route-3 is the base
and eco-2 the blanking ECO rerun on it. The figures of 1.0 are those of the
clean-checkout sign-off of d5c3a2f (route-2, eco-1). The figures of route-3
come from the sign-off's ``--only placement,slack,clocks,power,electrical``
run on the layout of the recovery commit, before the release runs that are
recorded in ``runs/release.rst``.

Before any run, the plan below went to one reviewer who had no part in it,
with the task of finding what it would break. The five faults found and
their cover are rows R-1 to R-5 of the design review.

Where 1.0 spent its power and area
==================================

================================  ================  ================
class                             route-2 (1.0)     route-3 (1.1)
================================  ================  ================
power on the workload             172.37 mW         151.97 mW
sequential                        101.57 mW         80.29 mW
clock tree                        29.35 mW          29.56 mW
combinational                     41.13 mW          41.80 mW
cell area                         2,218,285 um2     2,078,274 um2
timing repair (``rebuffer``)      17,028 / 134,010  16,353 / 125,045
fanout, slew and load buffers     4,396 / 40,091    5,831 / 47,759
hold buffers and delay cells      2,485 / 25,721    1,019 / 10,674
tie cells                         3,233 / 23,464    2,408 / 17,476
clock buffers                     5,210 / 95,971    3,671 / 68,446
================================  ================  ================

The cell rows give cells and um2, counted by name on the final database
(fill and macros aside). The power rows are the sign-off's on the same
workload (test=workload, seed=1) at the typical corner.

Correlation
===========

The flow timed and repaired both corners on the kit's nominal wire values,
and extracted the routed design with the nominal rules, while the sign-off
multiplies all wire capacitance by 1.12 at the slow corner and 0.88 at the
fast corner (its corners check says so). Route-2's repair margin of 0.35 ns
covered an optimism of 0.14 ns at routing.

Every stage now sets the platform's layer and wire values per corner with the
sign-off's factors, and the routed stage writes one SPEF a corner, scaled the
same way, for its timing; the clock check does the same. On route-3 the flow's
routed timing against the sign-off's, functional mode:

==============================  ===========  ===========  =============
class                           flow         sign-off     difference
==============================  ===========  ===========  =============
setup, registers, slow          +0.191 ns    +0.260 ns    flow 0.069 ns low
setup, outputs, slow            +0.633 ns    +0.791 ns    flow 0.158 ns low
recovery, slow                  +2.523 ns    +2.532 ns    flow 0.009 ns low
hold, registers, fast           -0.010 ns    +0.057 ns    flow 0.067 ns low
hold, outputs, fast             +0.127 ns    +0.147 ns    flow 0.020 ns low
removal, fast                   +0.257 ns    +0.254 ns    flow 0.003 ns high
==============================  ===========  ===========  =============

The setup register row is the same endpoint in both
(``g_lane[2].u_lane.u_rotator.u_cmul.im_c[24]``). The flow now reads low, so
the repair margin was set to 0.05 ns, which covers the change from global
routes to extracted wires seen on this run. The setup repair then gives back
the slack beyond that margin (power recovery) before hold repair; the cones
into the registers that the ECO extends are held out of it (254 cells). The
flow's routed hold reads -0.010 ns at an SRAM data input where the sign-off
reads +0.057 ns on the whole layout, so the flow's routed-slack check lists
it (``routed_slack``). The placed design, timed before the tree with the same
factors, reads -0.353 ns on a flow-only scan enable path and -0.100 ns in
functional mode; the tree's and global route's repair close it, and it is
listed as ``placed_setup``.

Correction for release 1.2
--------------------------

The table above was read with the flow of release 1.1, which did not time the
typical corner at all. Its routed hold of -0.010 ns, against the sign-off's
+0.057 ns, came from the cut layers. The platform's wire settings had
rewritten their resistance to a tenth in the layout tool's database, and the
routed design was extracted from that database.

For release 1.2 the flow extracts the routed DEF as the sign-off does, with
the same rules and the LEF's cut resistances. The capacitance is scaled by
1.12, 1.0 and 0.88 at the slow, typical and fast corners through the SPEF's
unit, and the resistance is not scaled. The routed design is then timed with
the sign-off's own functional and shift constraints at all three corners, one
session for each. On route-3 the flow's routed hold now reads +0.057 ns, as
the sign-off's, at the same SRAM data input (``g_macro[5]`` ``A_DIN[8]``). The
figures below are functional mode, the flow's routed timing against the
release sign-off of b3dbaf6's base, which timed the same final DEF:

================  ======  ========  ==========  =======  ========  ==========  ======  ========  ==========
check             slow    slow      slow        typical  typical   typical     fast    fast      fast
                  flow    sign-off  difference  flow     sign-off  difference  flow    sign-off  difference
================  ======  ========  ==========  =======  ========  ==========  ======  ========  ==========
setup, registers  +0.260  +0.260    0.000       +1.809   +1.809    0.000       +2.298  +2.298    0.000
setup, outputs    +0.791  +0.791    0.000       +1.722   +1.722    0.000       +2.252  +2.252    0.000
recovery          +2.532  +2.532    0.000       +4.016   +4.016    0.000       +4.857  +4.857    0.000
hold, registers   +0.101  +0.101    0.000       +0.093   +0.093    0.000       +0.057  +0.057    0.000
hold, outputs     +0.430  +0.430    0.000       +0.245   +0.245    0.000       +0.147  +0.147    0.000
removal           +0.732  +0.732    0.000       +0.420   +0.420    0.000       +0.254  +0.254    0.000
================  ======  ========  ==========  =======  ========  ==========  ======  ========  ==========

All figures are in ns, and the difference is the flow's figure less the
sign-off's. The table is generated by ``scripts/timing_classes.py``
(``--table correlation``), and the record *Timing of the routed base*,
section Route-3, release 1.2, gives the same comparison by path class.
Every endpoint now reads the sign-off's slack to 0.1 ps at every corner. A
first version timed the same extraction in the layout tool's timer and read
every output port up to 0.169 ns low, since that timer counts an output's
budget from the early clock arrival at the budget's reference register, so
the routed timing runs in the sign-off's timer from the routed DEF.

Tie cells
=========

Synthesis tied the reset pins of the registers without a reset, and every
other constant pin, to one tie-high and one tie-low cell. Placement-driven
repair built a tree of buffers and inverter pairs below each, and a route
repair stage later gave 1,911 pins tie cells of their own.

After scan stitching and before repair, each tied pin now takes a tie cell of
its value shared with at most seven neighbours in its own fence, within a
40 um box, and the old cell and its tree are removed. Route-3 has 16,787 tied
pins on 2,408 tie cells, their nets are kept from repair, and the route repair
stage found nothing to do on the trial runs (0 tie cells, 0 repeaters), so it
was removed.

Clock tree
==========

The registers behind one clock gate share no data net, so the placer spread
each header-queue entry (20 registers) over 576 to 780 um of its strip by bit,
and its branch needed about 11 leaves. A weight on each queue and egress
entry's gated clock net in global placement keeps the group together: the mean
span (width plus height) of a queue entry's registers fell from 979 um to 368,
153 and 75 um at weights 10, 30 and 100. Weights of 30 and 100 clumped the
queue strips: 100 overflowed global routing near the north strip (135%, 12
short gcell edges), and 30 routed but gave 0.487 ns of skew and 3.004 ns of
insertion. Weight 10 was kept.

================================  ===============  ===============
figure                            route-2 (1.0)    route-3 (1.1)
================================  ===============  ===============
clock buffers                     5,211            3,672
leaf nets                         4,039            3,017
sinks a leaf                      4.12             5.52
leaves of 1/2/3/4 sinks           594/906/659/390  141/138/248/373
leaves of 5/6/7/8 sinks           192/179/282/837  438/548/532/599
clk skew at slow, clock check     0.448 ns         0.274 ns
clk skew at slow, sign-off        0.427 ns         0.261 ns
clk skew at fast, clock check     0.222 ns         0.198 ns
clk insertion at slow, check      2.916 ns         2.801 ns
================================  ===============  ===============

The clock check's figures here are on the flow's extraction scaled as the
sign-off's; on route-2 the check with the nominal extraction had read
0.417 ns at slow and 0.234 ns at fast. The sign-off's figure is its
``clock_skew_ns`` on its own extraction. The clock plan's 0.3 ns is met, so the ``clock_skew`` row is closed.
The clock tree's power hardly moved, because the branches that were removed
sit below gates that are closed most of the time.

Scan flops
==========

Synthesis maps every register to a flop without QN, and the scan swap made
each a scan flop with QN (``sg13g2_sdfrbp_1``, 68.9 um2). The scan flop
without QN (``sg13g2_sdfrbpq_1``, 63.5 um2) has the same pins otherwise; a
flop whose QN is connected would still get the other. This took 88,000 um2
and, since QN no longer switches, 21 mW of sequential power.

Outline
=======

The floorplan sized the core from the cell area with scan flops. With the
smaller flop that rule gave a smaller die (4,062,600 um2 on a trial), so the
outline is now given as release 1.0's core of 2735.04 x 1504.44 um, and the
floorplan check compares with it.

Runs
====

The trials (``runs/runs.csv``, route-3.1 to route-3.6) were judged at global
route, and only route-3.5 and route-3.6 were signed off in part. Route-3.5 had
two clock buffers driving nine loads: the split of the mouth leaves and the
ECO's leaves hung copies on a parent that was already at the fanout limit.
A full parent is now split first.

Not done
========

- No routed hold repair was added; the flow's routed hold check is listed.
- The typical corner was not compared by class.
