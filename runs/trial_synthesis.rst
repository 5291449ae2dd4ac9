===========================
Trial synthesis, four lanes
===========================

The first synthesis of the whole RTL at ``LANES`` = 4, with the flow
constraints at 6.666 ns and the slow corner Liberty (1.08 V, 125 C). It was
run on commit 6e1a9cc (RTL of d12e79e). The rotator rounding fix of 0c18741
changes one register and a few gates per lane and leaves these counts within
a few cells.

Figures
=======

===================================  ==============
figure                               value
===================================  ==============
cells                                102,928
cells without buffers and ties       97,017
buffers                              5,909
flip-flops                           16,323
clock gates                          322
standard-cell area                   1,651,779 um2
macro area (12 SRAMs)                593,862 um2
worst slack (ideal clocks, no wire)  -0.394 ns
total negative slack                 -24.2 ns
===================================  ==============

Decision
========

The requirements plan about 105,000 cells and accept two to four lanes. Four
lanes give 102,928 cells, the nearest count to the plan, and two lanes would
remove about 40,000. We keep ``LANES`` = 4. Three lanes are not built (review
finding DR-9), since four fit.

Paths
=====

The worst paths all end in one-cycle multipliers, before any repair and with
fan-out wires only::

    g_lane[1].u_lane.u_fft.u_stage1.cosine[15] -> ...u_stage1.common[30]   -0.394
    g_lane[0].u_lane.u_fft.out_im[5] -> ...u_peak_tracker.im_square[32]     -0.289
    g_lane[1].u_lane.u_rotator.c_mag[1] -> ...u_rotator.u_cmul.re_c[28]      -0.253

Each multiplier already has registered operands and a registered product, so
no RTL change was made before placement. The placed timing is recorded in
the placement record.

Equivalence
===========

The netlist was proved equal to the RTL in about 65 s, with ``scan_en`` held
at 0 and the scan outputs removed from both designs. A copy of the netlist
with one gate changed was reported as not equivalent, so the check does fail
on a bad input.
