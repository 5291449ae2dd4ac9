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

Position tags
=============

The sign-off's register check against the RTL, run without any retimed
registers on the routed netlist of this synthesis, reported 44 of 16,279
registers as differing, every one an FFT position tag::

    fail registers: 44 of 16279 registers' next states differ from the RTL:
    g_lane[0].u_lane.u_fft.out_pos[0], ... and 39 more

In each lane these are ``out_pos``, ``s4_pos``, the ``op_pos`` words of
stages 2 and 3, and the registers that copy their lower-half bit
(``u_stage2.product_pos[3]``, ``u_stage3.product_pos[2]`` and
``u_stage5.line_pos[0][1]``). We compared the next-state logic of every FFT
position and valid register in the synthesized netlist with the RTL, register
by register, on 512 random states. All of them agree, so synthesis does not
rebuild the tags, and the synthesis script was left as it was.

Two narrower listings of retimed registers failed on the same netlist:

===============================  ==================  =======================================
retimed registers                registers listed    register check
===============================  ==================  =======================================
none                             0                   44 registers differ
the 44 reported tags             44                  556 differences in the random runs
every FFT position tag           480                 2,096 registers differ
every FFT register               6,928               pass
===============================  ==================  =======================================

The cause lies in how the RTL is read. The butterfly's output tag is
``in_pos & ~5'(D)``, and a read of that line with the plain Verilog reader
that the check uses gives ``in_pos & 5'(D)``, while synthesis and both
simulators read the complement. A two-line module shows it (input 31, D = 4)::

    read_verilog:  y = in_pos & ~5'(D)    -> 00100
    read_verilog:  z = in_pos & ~(5'(D))  -> 11011
    read_slang:    y and z                -> 11011

With the expression written as ``in_pos & ~(5'(D))`` every reader agrees. The
synthesized netlist is byte for byte the same file, and the register check
then passes with no retimed registers on the routed netlist of route-1::

    PASS  rtl          7 of 7 items passed, 485 s

===================================  ==============  ==============
figure                               before          after
===================================  ==============  ==============
retimed registers listed             6,928           0
cells                                102,073         102,073
flip-flops                           16,327          16,327
===================================  ==============  ==============

The check still rests 1,547 of 50,928 compare points on random cycles (FFT
products), as its note says; the equivalence check proves the whole netlist.
