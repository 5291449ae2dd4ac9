=======================
VDU integration notes
=======================

The VDU is one hard block for the SoC top. It abuts the CFAR block on its west
edge and sends results east to the tracker. The outline was fixed at RTL
freeze from the synthesized netlist: the die is 2755.20 × 1527.12 µm (1.804:1),
long edges north and south. The hand-off views (GDS, LEF, Liberty, netlist,
SPEF and SDC) are built by the Makefile, and the LEF gives the final
outline and pin positions (section Hand-off views).


Pins
====

=======  ======================================================================
edge     pins
=======  ======================================================================
west     ``det_valid``, ``det_ready``, ``det_first``, ``det_data[63:0]``
east     ``res_valid``, ``res_ready``, ``res_data[63:0]``
north    ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``,
         ``cfg_we``, ``cfg_addr[15:0]``, ``cfg_wdata[31:0]``, ``cfg_ack``,
         ``cfg_rdata[31:0]``, ``scan_en``, ``test_mode``, ``scan_in[15:0]``,
         ``scan_out[15:0]``
south    none, the edge is clear for the neighbour
=======  ======================================================================

The block routes its signals on Metal1 to Metal5 only. Port functions are
given in *VDU interface*.

Pins of VDU-C
-------------

The compact derivative VDU-C needs a slot of 2513.28 × 1391.04 µm (die),
against 2755.20 × 1527.12 µm for the 150 and 175 MHz grades. Its pins keep
the edges, order and groups of release 1.2 and move with the smaller edges
by one rule:

- West pins keep their height above the lowest macro channel, so that they
  still face the channel mouths. The field stands 15.12 µm higher in the
  derivative, and so do they (``det_data[63:0]``, ``det_valid``,
  ``det_ready`` and ``det_first`` from 780.78 to 1134.42 µm).
- East pins keep their offset from the middle of the east edge, 68.04 µm
  lower than in release 1.2 (``res_data[63:0]`` from 496.02 to 698.46 µm,
  ``res_ready`` at 814.38 µm and ``res_valid`` at 895.02 µm).
- North pins keep their offset from the middle of the north edge,
  120.96 µm further west, except those within 400 µm of a corner, which keep
  their distance from that corner (the ``scan_in`` pins at the two ends).

Each shift is a whole number of track pitches, so every pin stays on its
routing track. The derivative's LEF gives the positions once its outline is
final.


Clocks
======

``clk`` runs at 150 MHz and ``cfg_clk`` at 50 MHz from the peripheral domain.
The two are asynchronous. The block crosses between them only through its own
synchronizers, so the SoC must declare them as asynchronous clock groups and
time no path between them. In shift mode both clocks run at 50 MHz.
``cfg_clk`` may stop while no register access is in progress and
``cfg_rst_n`` is high.


Resets
======

``rst_n`` and ``cfg_rst_n`` are active low and asynchronous at the pins. The
block synchronizes both assertion and release in its own domains. Each reset
must be held low for at least four cycles of its own clock (26.7 ns for
``rst_n``, 80 ns for ``cfg_rst_n``), and its clock must run during the reset,
and ``clk`` must also run during ``cfg_rst_n``, since the synchronizers need
the edges. The two resets may be applied in any order, together or one alone.
A reset of one domain alone leaves the other working, with the outcomes given
in *VDU specification*, section Resets, and *VDU interface*, section Register
access across a reset.

The CFAR block need not stop or realign after a main reset. The block drops
channel beats until the next header. In shift mode ``test_mode`` bypasses the
reset synchronizers, so both resets act on the flops directly.


Port timing
===========

The specification gives every port group an external delay in functional mode,
the share of the cycle that belongs to the SoC. For an input it is the time
from the SoC's clock edge to the arrival at our pin. For an output it is the
time from our pin to the capture at the SoC, setup included. The SoC's paths
must meet these figures against ``clk`` or ``cfg_clk`` at our pins.

==============  ========  ====================  ==============  ========
ports           clock     input and output      driver          load
                          delay
==============  ========  ====================  ==============  ========
``det_*``       clk       3.0 ns of 6.666 ns    sg13g2_buf_2    10 fF
``res_*``       clk       3.3 ns of 6.666 ns    sg13g2_buf_2    20 fF
``cfg_*``       cfg_clk   10 ns of 20 ns        sg13g2_buf_2    10 fF
==============  ========  ====================  ==============  ========

In shift mode every port has 10 ns of input and output delay at 50 MHz.


Power
=====

Our TopMetal1 straps run north to south over the whole block and are its supply
pins. The SoC's TopMetal2 straps run east to west with one VDD and one VSS strap
every 100 µm, the VDD straps centred 25 µm and the VSS straps 75 µm above the
die's south edge and every 100 µm from there, and they connect to ours by vias
at every crossing of the same net. Our
static drop analysis feeds the grid only at those crossings, so the SoC must
keep that strap pattern over the block.

The specification limits the static drop to 3% per rail. The drop of the SoC
grid down to the crossings and the drop of our grid from the crossings to the
cells add, so the 3% is shared between the two levels. Our share is measured
with the crossings as ideal sources and recorded in runs/, and the SoC keeps
its own drop to the crossings within the rest.

TopMetal2 is free for the SoC over the whole block, apart from the vias at the
crossings. We use no TopMetal2 ourselves.


Scan
====

The block has sixteen scan chains, from ``scan_in[i]`` to ``scan_out[i]``.
Fifteen are clocked by ``clk`` and one by ``cfg_clk``, and no chain changes
clock. Shift runs at 50 MHz with ``scan_en`` and ``test_mode`` at 1 and both
clocks driven. The chain lengths and the index of the ``cfg_clk`` chain are
fixed when the chains are stitched, and the scan-stitched netlist of the
hand-off carries them. In functional mode ``scan_en`` and ``test_mode`` must be
tied or driven to 0.


Hand-off views
==============

``make views`` builds the views of one revision into ``build/views/base/``, or
into ``build/views/eco/`` with ``VARIANT=eco``, from that revision's final
layout database and merged GDS. The GDS is copied. The router writes the LEF
and the netlist in one session, each corner's model and SPEF in a session of
their own, and each mode's SDC in another, and ``make check-views`` reads them
all back against the final DEF and the netlist. The views are rebuilt whenever
the layout, the view scripts, the flow settings or the constraints change. The
base revision's outline is 2755.20 × 1527.12 µm.

===================  =========================================================
file                 contents
===================  =========================================================
``vdu.gds``          a copy of the revision's merged GDS, with the pin labels
                     in the top cell ``vdu``
``vdu.lef``          the abstract: outline, the 254 signal pins and the two
                     supply pins on their layers, antenna areas on the signal
                     pins, and one obstruction over the whole outline on each
                     layer that the block uses (Metal1 to TopMetal1)
``vdu.v``            the flat netlist of the final layout, with the 12 SRAMs,
                     the scan flops and chains, the clock tree, repair
                     buffers, tie cells and antenna diodes, but without fill
                     cells (the layout has no decap or tap cells)
``vdu_CORNER.lib``   a timing model of the functional mode at one corner
``vdu_CORNER.spef``  the parasitics of every net at one corner
``vdu_MODE.sdc``     the constraints of the functional and the shift mode
===================  =========================================================

Supply pins
-----------

The LEF's supply pins are our TopMetal1 straps, 36 for each net, 2.2 µm wide
and 75.6 µm apart, running from y = 11.12 µm to 1516.00 µm. The VSS straps are
centred at x = 23.68 µm + n × 75.6 µm and the VDD straps at 61.48 µm + n ×
75.6 µm. The SoC's TopMetal2 straps of section Power join them by vias at every
crossing of the same net. The TopMetal1 obstruction covers the straps too, as
the abstract blocks each layer in use over the whole outline. TopMetal2 and its
vias down to TopMetal1 carry no obstruction.

Timing corners
--------------

Each corner's model and SPEF come from one session that has only that corner's
Liberty loaded, because with several corners loaded the fast model takes the
slow clock-to-output.

======  ===============  ===============  ===================  ====  ====
corner  cell Liberty     SRAM Liberty     extraction rules     R     C
======  ===============  ===============  ===================  ====  ====
slow    slow_1p08V_125C  slow_1p08V_125C  platform's nominal   1     1.12
typ     typ_1p20V_25C    typ_1p20V_25C    platform's nominal   1     1
fast    fast_1p32V_m40C  fast_1p32V_m55C  platform's nominal   1     0.88
======  ===============  ===============  ===================  ====  ====

The SPEFs are extracted as the sign-off extracts the same layout: one
extraction of the final DEF with the platform's nominal rules and each cut
layer at the resistance that the technology LEF gives it, and then all wire
capacitance scaled by the corner's factor through the SPEF's capacitance unit.
Resistance is not scaled. The flow's routed timing reads the same extraction
with the same factors, which the flow settings hold in one place. The base
revision's wire capacitance then adds up to the sign-off's figures (1339 pF at
slow, 1195 pF at typical and 1052 pF at fast for release 1.2).

``make check-views`` times each corner's views against the sign-off's run of
the same layout (the same final DEF, by its hash). Timed flat, the netlist
with the corner's SPEF and the functional constraints gives each port group's
worst input and output slack, setup and hold, and the clock arrival at every
port register, within 0.005 ns of the sign-off's. The timing model in a
wrapper, with the port budgets counted from the sign-off's clock arrival at
the budgets' reference register, gives the port groups' slack within
0.020 ns. Views extracted as release 1.1 extracted them (resistance scaled
1.17, capacitance 1.12, and the cut resistances that the platform's wire
settings leave in the layout database, a tenth of the LEF's) fail that check
by up to 0.115 ns of clock arrival at the slow corner.

Clocks and budgets
------------------

The timing models are written from the functional constraints with
``clk`` at 6.666 ns and ``cfg_clk`` at 20 ns, propagated through our tree,
and without the ``set_driving_cell`` lines, so that no arc contains the slow
library's buffer. The model's constraints are kept beside the views
(``model_sdc/``). In the models:

- Each arc is our own part of the port's path. The port budgets of section Port
  timing are not inside it, so the SoC's paths are held to them separately.
- The clock pins carry our tree's latency as the clock tree path, which the
  SoC's tree must allow for.
- Our 5% derates, early and late, are inside the setup and hold arcs of the
  inputs. The clock-to-output arcs are not derated, so the SoC's own 5%
  derate applies to them; timed without it, the outputs read up to 0.24 ns
  better than the sign-off at the slow corner.
- ``rst_n`` and ``cfg_rst_n`` have setup arcs only, since they are asynchronous
  and keep no hold check.
- ``scan_en`` and ``test_mode`` (held at 0), ``scan_out`` (constant 0, marked
  so in the model) and ``cfg_wdata[31:2]`` (not read) have no arcs.
- The clock crossings' bounds are left out. They concern internal paths only.

The mode SDCs are written by the timer after it has read the committed
constraints on this layout, with the slow and fast corners loaded. We hand
over this written form rather than a copy, because the committed files are
Tcl that loops over the scan chains, sources a helper of our sign-off and
picks at read time the register that the port budgets count from. The written
file is plain SDC on the netlist's names, with that register fixed by
``-reference_pin`` for this revision. It still names ``sg13g2_buf_2`` of the
slow library as the driver of every input, which is our assumption about the
SoC's drivers.

What the SoC must still check
-----------------------------

- Hold at the fast corner across our ports with the SoC's own tree, against
  the latency in the models.
- The vias from its TopMetal2 straps onto our TopMetal1 supply pins, through
  the TopMetal1 obstruction, and the strap pattern of section Power.
- Antenna ratios across our edge, DRC and LVS on the merged top GDS.
- Timing of the scan ports in shift mode, which the functional models leave
  out. It is timed flat from the netlist, the SPEF and the shift SDC.
- That the top puts no second derate on our cell, since the models carry ours.

Differences between the revisions
---------------------------------

From release 2.1 the ECO revision is its base with 96 of the base's spare
cells wired in by a change of metal and vias alone, so both share every base
layer, the outline, the pins and their order, the supply straps, TopVia1,
TopMetal1, the macros and the clock tree, which gains only the 34 spare
flops. The ECO needs new masks of Via1 to Via4 and Metal2 to Metal5 only.
In releases 1.0 to 2.0 the ECO stage added 100 cells and moved none. Software tells them apart by
VERSION's revision field (0x01 and 0x02, *VDU interface*). At the ports:

- CHANNEL_BLANK at 0x0014 exists only in the ECO revision. The base reads 0
  there and ignores writes.
- ``cfg_wdata[11:2]`` are read by the ECO revision and have input buffers
  (spare cells) there. In the base they are unloaded ports, so their timing arcs appear
  only in the ECO's models.

An integrator who built the top on the base views swaps in the ECO's views
without touching the floorplan, the grid or the port budgets, and runs the
top's timing and LVS again.


Compact derivative VDU-C
========================

The second SoC takes the compact derivative VDU-C in a slot of
2513.28 × 1391.04 µm (die), long edges north and south. VDU-C has the ports,
clocks, resets, port budgets, scan chains and register port of the 150 MHz grade,
so the sections above apply to it unchanged unless this section says
otherwise. Its pins keep the edges, order and groups of release 1.2 at the
positions of section Pins of VDU-C, and the south edge stays clear. Both of
its revisions share the outline, the pins and the supply straps.

Macros
------

The block holds thirteen RM_IHPSG13_1P_256x32_c2_bm_bist, one more than the
grades. Twelve are the channel store's, in the grades' field of two columns
of three facing pairs, 45 µm in from the west core edge. The thirteenth
holds the header queue. It is placed below the west column and mirrored,
so that its pins face the column across a channel of its own. All thirteen
lie under the block's obstructions, and the SoC sees them only in the
netlist, the SPEF and the timing models.

Supply pins of VDU-C
--------------------

The supply pins are TopMetal1 straps as on the grades, 2.2 µm wide and
75.6 µm apart, with the VSS straps centred at x = 23.68 µm + n × 75.6 µm and
the VDD straps at 61.48 µm + n × 75.6 µm. In the released layout
(vduc-route-5) there are 33 straps of each net. The VDD straps run from
y = 11.12 µm to
1379.92 µm and the VSS straps from 10.71 µm to 1380.33 µm.

The SoC's TopMetal2 straps keep the pattern of section Power, the VDD straps
centred 25 µm and the VSS straps 75 µm above the die's south edge and every
100 µm from there. That gives 14 straps of each net over the block, and our
drop analysis feeds the grid at their crossings with ours.

Views of VDU-C
--------------

``make views GRADE=vduc`` builds the base revision's views into
``build/vduc/views/base/``, and ``make views GRADE=vduc VARIANT=eco`` the ECO
revision's into ``build/vduc/views/eco/``, from that revision's final layout
by the scripts of section Hand-off views. The file names, corners and modes
are the grades', and the cell is named ``vdu`` in every view.

===================  =========================================================
file                 contents in VDU-C
===================  =========================================================
``vdu.gds``          a copy of the revision's merged GDS, top cell ``vdu``
``vdu.lef``          the derivative's outline, its 254 signal pins at the
                     positions of section Pins of VDU-C, and its supply pins
``vdu.v``            the flat netlist of the final layout with the 13 SRAMs,
                     without fill cells
``vdu_CORNER.lib``   a timing model of the functional mode at one corner,
                     written from the 150 MHz grade's constraints
``vdu_CORNER.spef``  the parasitics of every net at one corner
``vdu_MODE.sdc``     the 150 MHz grade's functional and shift constraints,
                     written on the derivative's netlist
===================  =========================================================

``make check-views GRADE=vduc`` reads them back and times them against the
sign-off runs ``vduc-base`` and ``vduc-eco`` of the same layouts, and both
revisions' views of the released layout (vduc-route-5 and vduc-eco-5) pass
it. The only unclocked register pins are the clocks of the tied spare flops,
81 in the base and 47 in the ECO revision, which takes the rest.
