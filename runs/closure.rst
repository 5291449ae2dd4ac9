==========================
Closure of the routed base
==========================

Route-1 passed the sign-off command, but two of our own checks missed and
the frozen tree had no guaranteed room for the blanking ECO. The runs below
started from the placement of route-2.1 and changed the clock tree script
only, so each was judged on the routed clock check and the flow's own
routed timing. Route-2 is the base rebuilt from the committed scripts. The
figures are in ``runs/runs.csv``.

Router markers at the macro pin edges
=====================================

The router's own check left 12 Metal1 spacing markers, one along each
macro's pin edge::

    violation type: Metal Spacing
        srcs: net:VSS inst:u_channel_store.g_macro\[0\].u_sram.u_macro
        bbox = (109.7500, 404.0400) - (526.3900, 404.2400) on Layer Metal1

Each pin edge stood one Metal1 pitch (0.42 um) beyond the channel's outer row
boundary, so that row's rail, 0.44 um wide, ended 0.20 um from the macro's
Metal1 obstruction. That obstruction covers the whole macro, so the router
applies the wide-metal spacing of 0.60 um. The decks treat the macro as a
black box and cannot see it.

The earlier trial with twice the clearance moved the macros by one more
pitch. Its 75 markers were not kept, and we did not repeat it, since the
fix below leaves the macros, their tracks and their pin access as they were.
The row beside each pin edge is now cut within the macro's width (cut_rows
with a vertical halo of the spacing plus half a rail). The nearest rail then
stands 4.0 um from the edge, and the band in front of the pins carries only
the pins' own wires. Route-2.1 and every later run had 0 router markers. The
channels lost two of their 19 rows, which the placer absorbed.

Clock skew
==========

Route-1 read 0.330 ns of skew at the slow corner. The latest registers were
in the header queue, whose gated branches were balanced on the placement
estimate but arrived 0.10 to 0.15 ns later once routed. We traced single
clock paths stage by stage on the placed estimate and on the routed
extraction, and found three causes.

- **Nets round the field.** Metal1 to Metal4 are closed over the macros,
  Metal5 runs east to west, and the column gap carries 59 of its 63 tracks
  in the macros' own wires. A clock net can cross a row of macros only round
  an end of the field. The tree builder does not know this and clusters a
  register in a channel with one beyond a row of macros. In route-2.1,
  ``clknet_leaf_34_clk`` had 243 um of span and 1,620 um of wire, and took
  0.31 ns where the estimate gave 0.17 ns.
- **Gates far from their registers.** The placer left some clock gates in a
  channel with all their registers outside it, and a header queue entry's
  20 registers spread along up to 1,270 um of the queue strips behind one
  ``sg13g2_slgcp_1``. Every net below such a gate ran 20 to 70% slower than
  its estimate.
- **Estimate against extraction.** Even with both fixed, routing takes about
  0.08 ns more off the long, upper branches to the lanes and the egress than
  off the long gated branches of the header queue.

What we changed, in the clock tree script:

- Each channel's registers and clock gates hang on a buffer of their own at
  the channel's east end, which the tree builder balances like a clock gate.
  No clock net detours round the field since (route-2.7 on). Copying drivers
  into the far band after the tree was built (route-2.2 and route-2.6) moved
  the crossings up the tree instead, and was dropped.
- A skew bound of 0.2 ns for the builder and 1,000 um between its buffers
  (insertion 2.56 ns estimated, against 3.05 ns at 600 um with the bound).
- The macro lead loop sizes each delay buffer to bring the mean lead nearest
  0.8 ns (route-2.8 had overshot with whole buffers and missed at 0.62 ns).

Clock gate copies were the one change that came close. Moving every gate to
the middle of its registers and copying it for each group of registers wider
than 150 um (1,132 copies, route-2.10) gave 0.312 ns. The equivalence check
then finds no partner for the copies, with registers paired, free or settled::

    diagnosis: registers without partner (clock gates): candidate
      g_lane[0].u_lane.u_fft.u_stage1.u_buffer_gate.u_cell_copy1, ... and 252 more
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

A routed netlist that the check cannot prove equal to the RTL is no base, so
the copies were dropped. Moving the gates without copies made it worse
(0.495 ns, route-2.13), because a header queue entry's gate still drives
registers along up to 1,270 um. Wire rules did not help either: a
non-default rule on every level gave 0.555 ns and none gave 0.341 ns.

========================  ==========  ==========  ==========  ==========
figure                    route-1     route-2.1   route-2.10  route-2
========================  ==========  ==========  ==========  ==========
clk skew at slow          0.330 ns    0.435 ns    0.312 ns    0.417 ns
clk skew at fast          0.152 ns    0.273 ns    0.177 ns    0.234 ns
insertion at slow         2.81 ns     2.90 ns     2.78 ns     2.78 ns
clock nets detoured       0           2           0           0
macro lead at slow (ns)   0.76-0.83   0.74-0.90   0.73-0.81   0.74-0.79
router markers            12          0           0           0
flow setup / hold (ns)    +0.067 /    +0.083 /    +0.323 /    +0.049 /
                          +0.026      +0.047      +0.028      +0.028
========================  ==========  ==========  ==========  ==========

Route-1 had no detour by chance; with its tree settings on the new rows
(route-2.15) two channels' registers crossed the field again (0.479 ns). The
skew stays 0.052 ns over the plan's 0.3 ns at the slow corner after three
different attempts (channel branches, gate placement and copies, wire
rules), and is listed in ``signoff/pending`` with the copies' figure as the
best one reached. The plan's figure came from the setup slack left on the
lane paths at placement; the sign-off judges setup and hold with the real
skew.

Sign-off misses of the first rebuild
====================================

The first sign-off of the new tree (route-2.16 rebuilt) failed two checks
that the flow's own figures had passed::

    FAIL  slack        38 of 39 items passed
        fail setup/func/slow_1p08V_125C: -0.089036 ns (at least 0), g_lane[2].u_lane.u_fft.u_stage3.op_re[1]$_DFF_P_/Q
        to g_lane[2].u_lane.u_fft.u_stage3.product_re[31]$_DFF_P_/D; 4 of 33466 endpoints miss
    FAIL  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 54 pins over; worst u_header_queue.g_entry[136].entry_data[12]$_DFF_P_/RESET_B
        2.737 ns (at most 2.507)

- **Setup.** The flow's extraction is the nominal one, and the sign-off's
  maximum RC puts 12% more capacitance on every wire: the flow read +0.049 ns
  where the sign-off read -0.089 ns. The repair margin went from 0.2 to
  0.35 ns, and the sign-off's slack check then passed (flow +0.136 ns).
- **Slew on tied reset pins.** Synthesis ties the reset pins of all 15,452
  registers without a reset to one cell, and repair builds a tree of buffers
  and inverters under it across the die. Some of its nets run round a row of
  macros once routed: ``net1675`` had 2,276 um of wire behind a
  ``sg13g2_buf_1``. A repair after timing repair did not see it, since the
  global route's estimate does not hold the detour. A route repair stage now
  gives every pin of a tied net with more than 800 um of routed wire a tie
  cell of its own beside it (1,911 tie cells, 459 repeaters removed) and
  routes the changed nets again, with 0 router markers.

Room for the ECO
================

The blanking ECO adds 34 flops to a tree that is frozen once the base ships.
The specification's ECO section names their clock gates: the port's holding
gate (10 flops on ``cfg_clk``), the read data gate of the register file
(12) and the sequencer's slot header gate (12). After the tree is built, the
fullest leaf below each gate is split by a copy of its buffer until the free
slots suffice. The routed clock check counts them, the room for a scan flop
beside them and the setup room at the ECO's endpoints, and it fails on the
placed layout, where each gate still drives all its registers::

    FAIL below u_cfg_port.u_hold_gate.u_cell 0 free leaf slots (at least 10)

On route-2 it reads the free slots given in the specification's ECO section. The ECO's own run (eco-1) then
placed all 34 flops on those leaves without a leaf over eight sinks.

Not checked
===========

The trials were judged with the flow's extraction and our clock check, not
with the sign-off command; only route-2 went through the whole sign-off.
