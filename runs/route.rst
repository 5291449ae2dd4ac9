===========================
First routed pass and GDS
===========================

The placed design of commit 2148642 (scan outputs gated by ``scan_en``) was
taken through the clock tree, repair at both corners, global and detailed
routing, fill and the GDS merge, and then through the whole sign-off. The
stage figures are the flow's own timing with the flow constraints, where
``scan_en`` and ``test_mode`` are free. Area includes the macros.

===============  ===================  =========  =========  ================  ============
stage            setup WNS, slow      TNS        hold WNS,  overflow or       area um2
                 (all / clk)                     fast       router DRC
===============  ===================  =========  =========  ================  ============
cts              -2.533 / -0.451 ns   -782.1 ns  -0.109 ns                    2,736,661
cts_repair       -1.244 / -0.437 ns   -41.4 ns   +0.100 ns                    2,746,836
global_route     -0.527 / +0.032 ns   -24.6 ns   +0.099 ns  0 overflow        2,778,392
detail_route     -0.389 / +0.067 ns   -15.1 ns   +0.026 ns  12 markers        2,778,398
===============  ===================  =========  =========  ================  ============

The negative totals after routing come from paths that exist in neither
sign-off mode: ``scan_en`` into the ``cfg_clk`` registers' scan enables under
the crossing bound, and ``rst_n`` through the test-mode bypass to
``det_ready`` and ``res_valid``. With ``scan_en`` and ``test_mode`` held at 0
the routed design has +0.234 ns of setup slack at the slow corner and
+0.026 ns of hold slack at the fast corner.

Clock tree
==========

The first tree builder run kept its buffers out of the unit fences and gave
about 1.8 ns of skew. The fences are now removed before the tree is built.
Eight leaves by the read sequencer and register file were split, so the
largest leaf there holds six sinks (review finding DR-6). The twelve macros
take their clock from a branch of their own with six delay buffers, tuned to
the 0.8 ns lead of the clock plan. The clock check on the routed layout
reads::

    PASS largest clk leaf 8 sinks (at most 8)
    PASS largest clk leaf in the mouth region 6 sinks (at most 6)
    FAIL clk skew at slow 0.330 ns (insertion 2.479 to 2.809 ns)
    PASS clk skew at fast 0.152 ns (insertion 1.141 to 1.293 ns)
    PASS macro lead at slow 0.764 to 0.831 ns (at least 0.69)
    PASS macro lead at fast 0.345 to 0.383 ns (at least 0.29)

The skew misses the plan's 0.3 ns by 0.03 ns, because the header queue's
gated branches arrive about 0.12 ns after the lanes. Clocks on Metal3 to
Metal5 gave 0.357 ns, and a shorter buffer distance gave 0.321 ns at 3.25 ns
of insertion, so neither was kept. It stays listed as open.

Hold into the macros (review finding DR-2)
==========================================

With the lead in place, hold repair with a 0.1 ns margin still put delay
cells on 236 of the 516 macro inputs (130 of ``sg13g2_dlygate4sd1_1`` and
106 of ``sg13g2_dlygate4sd2_1``), within the 480 budgeted. The worst hold
into a macro after routing is +0.026 ns (A_DIN, fast corner) in the flow's
timing. The sign-off's hold slack is +0.122 ns at the slow corner and
+0.038 ns at the fast one, over every endpoint.

Router markers
==============

The router's own check leaves 12 Metal1 spacing markers, one at each pin edge
of each macro: the rail of the row beside the edge stands 0.20 um from the
macro's Metal1 obstruction, where the wide-metal spacing rule asks 0.60 um.
Twice the rail clearance in a trial gave 75 markers at the macro pins, so the
rows there need another change. The sign-off's routing check and the kit's
DRC deck both pass, so the markers are kept as an open item of our own.

Sign-off
========

The whole sign-off ran in 17 minutes on 12 cores. These checks passed at
once: lock, rebuilt, design, size, bench, coverage, mutants, gatesim, equiv,
placement, macros, grid, antenna, routing, power, ir, drc, lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions and goals.

==========================  =================
figure                      value
==========================  =================
setup slack, slow corner    +0.040 ns
hold slack, fast corner     +0.038 ns
static IR drop              0.17% (2.0 mV)
power, workload             171.9 mW
DRC markers                 0
die                         2755.20 x 1527.12 um
utilization                 67.5%
wire length                 7.96 m
==========================  =================

Three checks were not yet met, and were mended in the configuration:

- structure: 30 unread inputs, ``cfg_wdata[31:2]``. The registers use write
  data bits 1:0 only, so the bus is listed as allowed.
- crossings: 1,042 crossings had no entry. The handshake levels are listed as
  synchronizers, both resets with their synchronizers, and the holding and
  read data registers as qualified by the synchronized levels.
- rtl: 44 of 16,279 registers differed in their next state, every one an FFT
  position tag that synthesis rebuilds from the tags before it. Listing only
  those tags as retimed was not enough: the check's random runs, which start
  from random states, then found 556 differences in the delay-line tags they
  feed. The FFT of each lane is now listed as retimed, as the equivalence
  check of the whole routed netlist against the RTL proves it, and the check
  passes with 1,547 of 50,944 compare points resting on its random runs.

Not run here: metal density, the deck's extra rules (left out, as at a
release over 10,000 cells) and the inside of the macros, which the decks
treat as black boxes.

Second whole run
================

With those entries the whole sign-off was run again on commit e26810f, with
``--record``, and gave SIGNOFF PASS: 30 checks passed, and frozen, levels,
faults and record had nothing to judge. Its verdict lines are in
``runs/signoff_route1.txt`` and its figures in ``runs/signoff.csv``. The
clock skew and the router's markers above stay open as our own items.
