=====================
Placement at 150 MHz
=====================

Two placed runs of the full design at four lanes, timed at the slow corner
(1.08 V, 125 C) with the flow constraints, 5% derates, 0.2 ns setup
uncertainty and ideal clocks. The table of all runs is ``runs/runs.csv``.

First run (place-1)
===================

The clock paths met timing with 0.054 ns to spare, but the worst path was a
recovery check from the main reset synchronizer::

    Startpoint: u_main_reset.stage_3 (rising edge-triggered flip-flop clocked by clk)
    Endpoint:   u_ingress.open (recovery check against rising-edge clock clk)
    worst slack in asynchronous -0.564 ns   (flow constraints, test_mode free)
    worst slack in asynchronous -0.149 ns   (functional mode)

The synchronizer's last stage drives the asynchronous reset of about 16,000
flops. It was placed with the register port at the north edge, so its buffer
tree spanned most of the die and the far flops saw the release too late.

Fix
===

The main reset synchronizer now stands in a small fence at the centre of the
core, where the clock tree has its root, so its tree reaches every corner in
about half the distance. The netlist of the second run also carries the
rotator rounding fix, which does not change its size.

Second run (place-2)
====================

=====================================  =================  =================
figure                                 place-1            place-2
=====================================  =================  =================
worst slack, flow constraints          -0.564 ns          +0.346 ns
worst slack, functional mode           -0.149 ns          +0.346 ns
total negative slack                   -1.127 ns          0
worst clk path                         +0.054 ns          +0.346 ns
utilization after repair               65.1%              64.5%
=====================================  =================  =================

The worst path is now a product register of a stage-2 twiddle multiplier::

    worst slack in clk 0.346 ns at g_lane[2].u_lane.u_fft.u_stage2.u_twiddle.re_s[29]/D
    worst slack in asynchronous 0.467 ns at u_ingress.beat_count[2]/RESET_B

The congestion estimate of a global route on the placement finds 1,732 gcell
edges over the adjusted capacity by 3,557 tracks, all within the raw
capacity, mostly at the channel mouths and in the lane bands.

Floorplan by region
===================

The floorplan check reads the placed DEF (die 2755.20 x 1527.12 um, core
2735.04 x 1504.44 um, aspect 1.804, utilization 64.2%):

==================  =========  ===========
region              cells      utilization
==================  =========  ===========
channels 0 to 2     about 990  42 to 43%
mouth (sequencer)   1,354      24.3%
ingress             344        44.6%
queue, north strip  7,275      48.2%
queue, south strip  7,205      47.9%
fold and egress     3,257      48.4%
register port       140        28.0%
lane bands 0 to 3   24 to 25k  60 to 68%
==================  =========  ===========

Within 30 um of the 212 read-stream register flops 99,504 um2 are free,
against about 2,800 um2 that the ECO needs (review finding DR-6). The lanes
keep 62 to 83% of their cells in their own bands, since the bands are guides
and not fences.

Not checked
===========

Both runs use ideal clocks and estimated wires. Hold was not repaired or
timed, and no clock tree, routing or extraction was run.
