=======================
VDU integration notes
=======================

The VDU is one hard block for the SoC top. It abuts the CFAR block on its west
edge and sends results east to the tracker. The outline is fixed at RTL freeze
from the synthesized netlist and is about 2.69 × 1.49 mm at the current
estimate, long edges north and south. The hand-off views (GDS, LEF, Liberty,
netlist, SPEF and SDC) are built by the Makefile, and the LEF gives the final
outline and pin positions.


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


Clocks
======

``clk`` runs at 150 MHz and ``cfg_clk`` at 50 MHz from the peripheral domain.
The two are asynchronous. The block crosses between them only through its own
synchronizers, so the SoC must declare them as asynchronous clock groups and
time no path between them. In shift mode both clocks run at 50 MHz.


Resets
======

``rst_n`` and ``cfg_rst_n`` are active low and asynchronous at the pins. The
block synchronizes both assertion and release in its own domains. Each reset
must be held low for at least four cycles of its own clock (26.7 ns for
``rst_n``, 80 ns for ``cfg_rst_n``), and its clock must run during the reset,
since the synchronizers need the edges. The two resets may be applied in any
order, together or one alone. A reset of one domain alone leaves the other
working, with the outcomes given in *VDU specification*, section Resets, and
*VDU interface*, section Register access across a reset.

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
