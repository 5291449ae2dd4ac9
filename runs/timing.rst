================================
Timing of the routed base
================================

``clk`` runs at 6.666 ns and ``cfg_clk`` at 20 ns in func mode. In shift mode
both run at 20 ns with ``scan_en`` and ``test_mode`` at 1. Every corner
carries a 5% derate and 0.2 ns (setup) and 0.05 ns (hold) of clock
uncertainty. This record breaks the slack of the routed base down by path
class for two layouts: route-3, which releases 1.1 and 1.2 ship, and route-2,
the layout of release 1.0.

The slack of each endpoint is taken from the sign-off's per-endpoint table
(``sta.tsv``). Its ``slack`` rows give the side (max or min), the check
(setup, hold, recovery, removal, output setup, output hold), whether the
endpoint is a port, the slack in ns, the endpoint pin and the startpoint.
That table keeps the worst path of each endpoint in each path group, and the
least of them counts. A path is put in a class by its endpoint, except that
recovery and removal checks count as reset, paths from or to a port as
ports, and paths between registers of different clocks as crossings. The
reset row gives the recovery and removal checks. The bounds on ``rst_n`` and
``cfg_rst_n`` start at a port and count as ports. The clock of each register
comes from the table's ``sink`` rows. The macros and clock gates have no
``sink`` row, so a path into or out of one is never a crossing. The SRAM
read class holds the capture registers' data inputs behind the macro
outputs. Their scan inputs are classed like any other register's.

Route-3, release 1.2
====================

Release 1.2 ships route-3, the routed layout of release 1.1, with the same
final DEF byte for byte (sha256 66e6a78b309e...). The sign-off figures below
come from the release sign-off of release 1.1's base (commit b3dbaf6,
``--release``), which timed this same DEF. The flow figures come from the
flow's routed timing of the same layout, as corrected for release 1.2 (record
*Power and area recovery, route-3 and eco-2*, section Correction for release
1.2). Both sides are classed alike by ``scripts/timing_classes.py``, and the
tables of this section are its output, pasted unchanged::

    python3 scripts/timing_classes.py SIGNOFF_DIR build/layout

``SIGNOFF_DIR`` is the output folder of the sign-off run. The generator reads
the sign-off's ``timing/MODE/CORNER/sta.tsv`` and the flow's
``detail_route_func.tsv`` and ``detail_route_shift.tsv``. It stops with an
error if a file is missing or a row does not parse, if a class is empty on
one side only, or if the two sides time more than ten different endpoints in
one mode and corner.

Worst slack by class
--------------------

Setup is read at the slow corner and hold at the fast corner. The difference
is the flow's figure less the sign-off's. All figures are in ns.

Func mode:

========================  ======  ========  ==========  =========  =========  ==========
class                     setup   setup     setup       hold       hold       hold
                          flow    sign-off  difference  flow       sign-off   difference
========================  ======  ========  ==========  =========  =========  ==========
SRAM read                 +1.234  +1.234    0.000       +1.352     +1.352     0.000
SRAM inputs               +4.088  +4.088    0.000       +0.057     +0.057     0.000
lane datapath             +0.260  +0.260    0.000       +0.076     +0.076     0.000
fold selector and egress  +1.128  +1.128    0.000       +0.101     +0.101     0.000
header queue              +0.640  +0.640    0.000       +0.080     +0.080     0.000
ports                     +0.791  +0.791    0.000       +0.062     +0.062     0.000
clock-domain crossings    +2.224  +2.224    0.000       not timed  not timed
reset recovery / removal  +2.532  +2.532    0.000       +0.254     +0.254     0.000
others                    +0.784  +0.784    0.000       +0.096     +0.096     0.000
========================  ======  ========  ==========  =========  =========  ==========

Shift mode:

========================  =======  ========  ==========  =========  =========  ==========
class                     setup    setup     setup       hold       hold       hold
                          flow     sign-off  difference  flow       sign-off   difference
========================  =======  ========  ==========  =========  =========  ==========
SRAM read                 +14.568  +14.568   0.000       +1.352     +1.352     0.000
SRAM inputs               +17.422  +17.422   0.000       +0.057     +0.057     0.000
lane datapath             +13.594  +13.594   0.000       +0.076     +0.076     0.000
fold selector and egress  +14.462  +14.462   0.000       +0.101     +0.101     0.000
header queue              +13.974  +13.974   0.000       +0.080     +0.080     0.000
ports                     +5.380   +5.380    0.000       +0.062     +0.062     0.000
clock-domain crossings    +15.559  +15.559   0.000       not timed  not timed
reset recovery / removal  +13.202  +13.202   0.000       not timed  not timed
others                    +14.118  +14.118   0.000       +0.096     +0.096     0.000
========================  =======  ========  ==========  =========  =========  ==========

Hold does not depend on the period, so both modes give the same hold figures
but for the reset row. In shift mode the resets come straight from ``rst_n``
through the test-mode bypass and hold from ``rst_n`` is cut, so there is no
removal check. The shift column of the ports row is the bounded path from
``rst_n`` through the bypass to ``det_ready``.

What limits setup and hold
--------------------------

Setup is limited by the rotator's multiplier in lane 2. The path has 25 cells
from Q to D, five of them repair buffers and inverters, and its launch clock
arrives 0.236 ns after the capture clock, of which the common clock path
gives back 0.172 ns (sign-off, func, slow)::

     2.5657 ^ g_lane[2].u_lane.u_rotator.op_im[2]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
     8.3659 v g_lane[2].u_lane.u_rotator.u_cmul.im_c[24]$_DFF_P_/D (sg13g2_sdfrbpq_1)
     0.1724   clock reconvergence pessimism
     0.2598   slack (MET)

Route-2's worst path, the stage-2 twiddle multiplier of lane 0
(``re_c[31]``), keeps +0.447 ns. The header queue's group select follows at
+0.640 ns, the read sequencer's ``queue_near_full`` at +0.784 ns and the
``res_data`` budget at +0.791 ns.

Hold is limited by the SRAM data inputs, which came second on route-2
(+0.059 ns). The macro's hold time
of 0.313 ns is covered by the register's clock to Q (0.157 ns) and by the
macro clock's lead of 0.243 ns (sign-off, func, fast)::

     1.0799 ^ u_channel_store.g_pair[2].data[40]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
     1.2379 ^ u_channel_store.g_macro[5].u_sram.u_macro/A_DIN[8] (RM_IHPSG13_1P_256x32_c2_bm_bist)
     0.8370 ^ u_channel_store.g_macro[5].u_sram.u_macro/A_CLK (RM_IHPSG13_1P_256x32_c2_bm_bist)
     0.0574   slack (MET)

The next is ``scan_in[12]`` at +0.062 ns, a zero minimum input delay through
one buffer into the scan input of lane 0's ``im_square[15]``. The lane and
header queue scan stitches follow at +0.076 and +0.080 ns. The header queue
held route-2's worst hold at +0.013 ns.

The worst endpoints behind the func figures, from the sign-off:

========================  ==============================================================  ====================================================================
class                     setup at slow, endpoint                                         hold at fast, endpoint
========================  ==============================================================  ====================================================================
SRAM read                 ``u_channel_store.g_macro[9].capture[5]/D``                     ``u_channel_store.g_macro[3].capture[24]/D``
                          (from ``u_channel_store.g_macro[9].u_sram.u_macro/A_DOUT[5]``)  (from ``u_channel_store.g_macro[3].u_sram.u_macro/A_DOUT[24]``)
SRAM inputs               ``u_channel_store.g_macro[5].u_sram.u_macro/A_WEN``             ``u_channel_store.g_macro[5].u_sram.u_macro/A_DIN[8]``
                          (from ``u_channel_store.macro_wen[5]``)                         (from ``u_channel_store.g_pair[2].data[40]``)
lane datapath             ``g_lane[2].u_lane.u_rotator.u_cmul.im_c[24]/D``                ``g_lane[0].u_lane.u_peak_tracker.power_pos[0]/SCD``
                          (from ``g_lane[2].u_lane.u_rotator.op_im[2]``)                  (from ``g_lane[1].u_lane.u_fft.u_stage2.u_butterfly.line_re[2][5]``)
fold selector and egress  ``u_fold_selector.second_power[26]/D``                          ``u_fold_selector.pair_k[4]/SCD``
                          (from ``u_fold_selector.low01_power[0]``)                       (from ``u_fold_selector.g_info[3].entry[12]``)
header queue              ``u_header_queue.group_data[8][16]/D``                          ``u_header_queue.g_entry[34].entry_data[12]/SCD``
                          (from ``u_header_queue.select_1[0]``)                           (from ``u_header_queue.g_entry[32].entry_data[16]``)
ports                     ``res_data[19]``                                                ``g_lane[0].u_lane.u_peak_tracker.im_square[15]/SCD``
                          (from ``u_egress.read_pointer[1]``)                             (from ``scan_in[12]``)
clock-domain crossings    ``u_regs.rdata_hold[16]/D``                                     none
                          (from ``u_cfg_port.hold_addr[5]``)
reset recovery / removal  ``u_ingress.header_write/RESET_B``                              ``u_regs.ack_level/RESET_B``
                          (from ``u_main_reset.stage_3``)                                 (from ``u_handshake_reset.stage_3``)
others                    ``u_read_sequencer.queue_near_full/D``                          ``u_read_sequencer.slot_k[1]/D``
                          (from ``u_ingress.beat_count[2]``)                              (from ``u_header_queue.read_data[11]``)
========================  ==============================================================  ====================================================================

Flow against sign-off
---------------------

The flow's routed timing now runs in the same timer as the sign-off, from the
routed DEF and an extraction made the same way, one session for each mode and
corner. Every one of the 68,865 func and 67,997 shift endpoints, at each of
the three corners, reads the sign-off's slack to 0.1 ps. A first version of
the correction timed the extraction in the layout tool's own timer, which
counted an output's budget from the early clock arrival at the budget's
reference register. It read every output port low by up to 0.169 ns
(``det_ready``, slow corner), while registers and inputs agreed. That is why
the routed timing moved to the sign-off's timer.

In shift mode the flow files the bounded paths from ``rst_n`` and
``cfg_rst_n`` to ``det_ready``, ``res_valid`` and ``cfg_ack`` as output setup
checks, where the sign-off files them as setup checks on a port. These are
the three endpoints that the generator counts on one side only. Both sides
put them in the ports class with the same slack.

Not checked
-----------

- The classes were read at the slow corner for setup and the fast corner for
  hold only. The typical corner is compared by check type in the record
  *Power and area recovery, route-3 and eco-2*.
- Shift mode was read from the tables only.

Route-2, release 1.0
====================

The routed base of route-2 passed the whole sign-off with +0.040 ns of setup
slack at the slow corner (func) and +0.013 ns of hold slack at the fast
corner. The sections below break those figures down by path class.

Worst slack by class
--------------------

Setup is read at the slow corner and hold at the fast corner. Hold does not
depend on the period, so the two modes give the same hold figures.

===========================  ===========  ===========  ===========  ===========
class                        func setup   func hold    shift setup  shift hold
===========================  ===========  ===========  ===========  ===========
SRAM read                    +1.280       +1.351       +14.614      +1.351
SRAM inputs                  +4.049       +0.059       +17.383      +0.059
lane datapath                +0.040       +0.047       +13.374      +0.047
fold selector and egress     +0.839       +0.088       +14.173      +0.088
header queue                 +0.234       +0.013       +13.568      +0.013
ports                        +0.741       +0.088       +5.147       +0.088
clock-domain crossings       +1.254       not timed    +14.588      not timed
reset recovery / removal     +3.053       +0.294       +13.496      not timed
others (channel merge etc.)  +1.003       +0.065       +14.337      +0.065
===========================  ===========  ===========  ===========  ===========

All figures are in ns. The crossings have no hold check, since the
constraints cut hold between ``clk`` and ``cfg_clk``. In shift mode the
resets come straight from ``rst_n`` through the test-mode bypass, and hold
from ``rst_n`` is cut, so there is no removal check. The last row holds the
endpoints that none of the classes names: the channel store's merge and tag
registers, the ingress, the read sequencer and the register file.

The worst endpoints behind the func columns:

============================  ===========================================  ===========================================
class                         setup endpoint (startpoint)                  hold endpoint (startpoint)
============================  ===========================================  ===========================================
SRAM read                     ``g_macro[9].capture[23]``                   ``g_macro[2].capture[18]``
                              (``g_macro[9]`` A_DOUT[23])                  (``g_macro[2]`` A_DOUT[18])
SRAM inputs                   ``g_macro[1]`` A_MEN                         ``g_macro[3]`` A_DIN[0]
                              (``macro_men[1]``)                           (``g_pair[1].data[32]``)
lane datapath                 ``g_lane[0]`` ``u_stage2.u_twiddle``         ``g_lane[2]`` ``u_stage2.u_butterfly``
                              ``.re_c[31]`` (``u_stage2.op_re[9]``)        ``.line_re[0][3]`` SCD
                                                                           (``g_lane[3].drain_count[4]``)
fold selector and egress      ``u_fold_selector.high01_power[24]``         ``u_fold_selector.g_info[0].entry[9]``
                              (``g_lane[0]`` ``peak_power[1]``)            SCD (``read_pointer[0]``)
header queue                  ``group_data[11][10]`` (``select_1[2]``)     ``g_entry[131].entry_data[17]`` SCD
                                                                           (``g_entry[169].entry_data[3]``)
ports                         ``res_data[52]``                             ``u_cfg_port.hold_addr[15]``
                              (``u_egress.read_pointer[1]``)               (``cfg_addr[15]``)
clock-domain crossings        ``u_regs.rdata_hold[18]``                    none
                              (``u_cfg_port.hold_addr[13]``)
reset recovery / removal      ``g_lane[3]`` ``line_valid[6]`` RESET_B      ``u_regs.u_req_sync.meta`` RESET_B
                              (``u_main_reset.stage_3``)                   (``u_handshake_reset.stage_3``)
others                        ``u_channel_store.merged_data[6]``           ``u_channel_store.g_pair[0].slot[4]``
                              (``tag_c_select[1]``)                        SCD (``g_pair[1].slot[4]``)
============================  ===========================================  ===========================================

The ``g_macro`` and ``g_pair`` names sit in ``u_channel_store``, and the
header queue names in ``u_header_queue``. In shift mode the worst setup
endpoint of each register class is the same as in func mode, with 13.33 ns
more period. The shift column of the ports row is the bounded path from
``rst_n`` through the test-mode bypass to ``det_ready``.

Where the excerpts come from
----------------------------

The sign-off prints five paths per path group. Of the worst paths above it
printed the lane setup path, the crossing, the recovery and removal paths,
the header queue and lane hold paths, the ``cfg_addr`` hold path and, in
shift mode, ``rst_n`` to ``det_ready`` and ``res_data[52]``. We reproduced
the others in a session of our own on the sign-off's database, extraction
and ``effective.sdc`` of func mode, one thread for each corner. Every
register path there gave the slack of the table to 0.1 ps. The output ports
did not agree (``res_data[52]`` at -91.08 ns and ``res_valid`` hold at
+4.367 ns, against +0.741 and +0.186 ns in the table), so no output path is
quoted from that session. The ``res_data[52]`` lines below are from the
shift report, where the data path is the same.

Lane datapath
-------------

The worst setup path in the whole design runs through the stage-2 twiddle
multiplier of lane 0::

     2.5733 ^ g_lane[0].u_lane.u_fft.u_stage2.op_re[9]$_DFF_P_/CLK (sg13g2_sdfrbp_1)
     2.9747 v g_lane[0].u_lane.u_fft.u_stage2.op_re[9]$_DFF_P_/Q (sg13g2_sdfrbp_1)
     4.8115 ^ _136317_/Y (sg13g2_xnor2_1)
     8.6111 v g_lane[0].u_lane.u_fft.u_stage2.u_twiddle.re_c[31]$_DFF_P_/D (sg13g2_sdfrbp_1)
     8.9951 ^ g_lane[0].u_lane.u_fft.u_stage2.u_twiddle.re_c[31]$_DFF_P_/CLK (sg13g2_sdfrbp_1)
    -0.3536   library setup time
     0.0403   slack (MET)

It is limited by logic depth: 31 cells of partial products and carry take
5.64 ns from Q to D. The rotator's multiplier follows at +0.068 ns
(``g_lane[1]`` ``u_cmul.re_c[28]``) and the peak tracker at +0.408 ns.

The worst lane hold is a scan stitch from lane 3 into lane 2, Q straight to
SCD with 0.13 ns of skew against it after pessimism removal::

     0.9853 ^ g_lane[3].u_lane.drain_count[4]$_DFFE_PP0P_/CLK (sg13g2_sdfrbp_1)
     1.1188 v g_lane[2].u_lane.u_fft.u_stage2.u_butterfly.line_re[0][3]$_DFF_P_/SCD (sg13g2_sdfrbp_1)
     1.1472 ^ g_lane[2].u_lane.u_fft.u_stage2.u_butterfly.line_re[0][3]$_DFF_P_/CLK (sg13g2_sdfrbp_1)
     0.0468   slack (MET)

Header queue
------------

Setup is limited by the group select, which fans out along the queue strips
through ten buffers and inverters and ends in a slow ``sg13g2_nand4_1``
(0.63 ns slew)::

     3.1319 ^ u_header_queue.select_1[2]$_DFF_P_/Q (sg13g2_sdfrbp_1)
     6.1242 v load_slew25897/X (sg13g2_buf_1)
     8.0068 v _142192_/Y (sg13g2_nand4_1)
     8.3671 v u_header_queue.group_data[11][10]$_DFF_P_/D (sg13g2_sdfrbp_1)
     0.2343   slack (MET)

The worst hold of the design is a scan stitch between two queue entries.
Entry 131's gated branch arrives 0.23 ns after entry 169's, which leaves
0.16 ns of skew after pessimism removal against 0.13 ns of clock to Q::

     1.0678 ^ u_header_queue.g_entry[169].entry_data[3]$_DFF_P_/CLK (sg13g2_sdfrbp_1)
     1.2001 v u_header_queue.g_entry[131].entry_data[17]$_DFF_P_/SCD (sg13g2_sdfrbp_1)
     1.2993 ^ u_header_queue.g_entry[131].entry_data[17]$_DFF_P_/CLK (sg13g2_sdfrbp_1)
    -0.0718   clock reconvergence pessimism
     0.0134   slack (MET)

SRAM read
---------

The read is limited by the macro's access time of 5.44 ns at the slow corner.
The macro clock arrives 0.54 ns ahead of the capture register's clock on this
path, and that lead is most of the margin::

     1.8135 ^ u_channel_store.g_macro[9].u_sram.u_macro/A_CLK (RM_IHPSG13_1P_256x32_c2_bm_bist)
     7.2578 ^ u_channel_store.g_macro[9].u_sram.u_macro/A_DOUT[23]
     9.0229 ^ u_channel_store.g_macro[9].capture[23]$_DFF_P_/CLK (sg13g2_sdfrbp_1)
     1.2801   slack (MET)

Hold on the read side is never close, since the access time is still 1.76 ns
at the fast corner (+1.351 ns).

SRAM inputs
-----------

Setup into the macros is easy (+4.049 ns at A_MEN). Hold is the binding
side. The worst is a data bit with no delay cell, where the macro's hold time
of 0.308 ns is covered by the clock to Q and by the macro clock's lead of
0.25 ns at this corner::

     1.0448 ^ u_channel_store.g_pair[1].data[32]$_DFF_P_/CLK (sg13g2_sdfrbp_1)
     1.1960 ^ u_channel_store.g_macro[3].u_sram.u_macro/A_DIN[0]
     0.7991 ^ u_channel_store.g_macro[3].u_sram.u_macro/A_CLK
     0.3080   library hold time
     0.0589   slack (MET)

This is the worst hold on a functional pin of the design. Every hold path
with less slack ends on a scan input. 103 macro inputs have less than 0.1 ns.

Fold selector and egress
------------------------

Setup is limited by the power compare of the fold selector, a chain of 31
cells from the lane's peak register, 15 of them ``a21oi`` and ``o21ai``
carry stages::

     2.9766 ^ g_lane[0].u_lane.u_peak_tracker.peak_power[1]$_DFF_P_/Q (sg13g2_sdfrbp_1)
     6.2483 v remap30288/Y (sg13g2_nand2_2)
     7.7046 ^ u_fold_selector.high01_power[24]$_DFF_P_/D (sg13g2_sdfrbp_1)
     0.8393   slack (MET)

Hold (+0.088 ns) is a scan stitch from ``read_pointer[0]`` to
``g_info[0].entry[9]``, limited by the entry gate's later branch.

Ports
-----

The output budget of 3.333 ns in func mode limits ``res_data``. The path
from the egress read pointer through the output mux reaches the pin in
2.16 ns (shift report, same path)::

     2.4784 ^ u_egress.read_pointer[1]$_DFF_PP0_/CLK (sg13g2_sdfrbp_1)
     4.7222 ^ _086878_/Y (sg13g2_inv_1)
     5.0667 ^ res_data[52] (out)

In func mode that path has +0.741 ns. The ``det_*`` inputs follow with
+0.987 ns at the ingress clock gate (``det_valid``, 3.0 ns input delay) and
``res_ready`` with +1.247 ns. The ``cfg_*`` port has more than 8.3 ns.
Hold at the ports is limited by inputs with zero minimum delay and a single
input buffer. The worst is on the register port::

     0.2780   input external delay (reference u_cfg_port.cfg_rdata[9]$_DFF_P_/CLK)
     0.3468 v u_cfg_port.hold_addr[15]$_DFF_P_/D (sg13g2_sdfrbp_1)
     0.3063 ^ u_cfg_port.hold_addr[15]$_DFF_P_/CLK (sg13g2_sdfrbp_1)
     0.0879   slack (MET)

``det_data[57]`` follows at +0.090 ns behind its ``sg13g2_dlygate4sd2_1``.
In shift mode the worst port path is ``rst_n`` to ``det_ready`` through the
bypass (arrival 4.85 ns against the 20 ns bound less 10 ns of output delay,
+5.147 ns), then ``scan_out[0]`` (+6.610 ns).

Clock-domain crossings
----------------------

The crossings are bounded to 6.666 ns without clock latency. The worst is the
register file's read data word, where the port's held address is decoded
across the die through a chain of inverters on wires of up to 123 fF::

     0.3682 v u_cfg_port.hold_addr[13]$_DFF_P_/Q (sg13g2_sdfrbp_1)
     2.9486 v rebuffer30983/Y (sg13g2_inv_2)
     4.9829 ^ u_regs.rdata_hold[18]$_DFF_P_/D (sg13g2_sdfrbp_2)
     6.6660   max_delay
     1.2538   slack (MET)

92 crossing endpoints are timed in func mode, all from ``cfg_clk`` registers
into ``clk`` or back.

Reset recovery and removal
--------------------------

Recovery is limited by the main reset's buffer tree, which reaches the far
end of lane 3 at 5.51 ns (+3.053 ns). Removal is limited by the
handshake reset, whose synchronizer sits next to its loads::

     1.2491 ^ u_handshake_reset.stage_3$_DFF_P_/Q (sg13g2_sdfrbp_1)
     1.3766 ^ u_regs.u_req_sync.meta$_DFF_PP0_/RESET_B (sg13g2_sdfrbp_1)
     1.2101 ^ u_regs.u_req_sync.meta$_DFF_PP0_/CLK (sg13g2_sdfrbp_1)
     0.2935   slack (MET)

The ``rst_n`` input into its synchronizer keeps +2.303 ns of its one-period
bound.

Margin against route-1
----------------------

==========================  ===========  ===========
figure                      route-1      route-2
==========================  ===========  ===========
setup, slow (func)          +0.040 ns    +0.040 ns
hold, fast                  +0.038 ns    +0.013 ns
hold, slow                  +0.122 ns    +0.137 ns
clk skew at fast            0.152 ns     0.234 ns
clk skew at slow            0.330 ns     0.417 ns
==========================  ===========  ===========

The slacks are the sign-off's. The skews are those of our clock check
(``make check-clock``), which reads the flow's extraction with the kit's
nominal rules, unscaled, and measures the spread of register clock arrivals
after the tree. Route-2's figures were taken on the released database of
d5c3a2f. The sign-off's own ``clock_skew_ns``, on its extraction with the
capacitance scaled by 1.12, reads 0.427 ns at the slow corner on route-2; it
is not compared with the column above because the extraction differs.

Setup moved by 0.2 ps (+0.040489 to +0.040265 ns). Route-2's first sign-off
had read -0.089 ns on the lane datapath, and the larger repair margin brought
the figure back to route-1's. The hold margin at the
fast corner lost 0.025 ns, which is the rise in skew at that corner. The worst
hold is now the header queue's scan stitch, where the two gated branches of
the queue differ by 0.23 ns. Route-1's sign-off wrote into the same folder,
so its per-endpoint table no longer exists and its worst paths cannot be
named. The comparison above rests on its verdict lines and on the records
*First routed pass and GDS* and *Closure of the routed base*.

Next speed grade
----------------

A shorter ``clk`` period takes its full cut off every register path and off
the crossings, whose bound is the period. Hold does not move. The lane
datapath fails first, at any cut over 0.040 ns (6.626 ns, 150.9 MHz). The
rotator follows at 0.068 ns, then the header queue at 0.234 ns (6.432 ns,
155.5 MHz). The fold selector goes at 0.839 ns and the crossings at 1.254 ns.

=============  ==========  ============
cut in period  lane        header queue
               endpoints   endpoints
               failing     failing
=============  ==========  ============
0.10 ns        4           0
0.25 ns        19          2
0.50 ns        176         26
1.00 ns        925         189
=============  ==========  ============

A grade of 160 MHz (6.25 ns, a cut of 0.416 ns) would therefore need the
stage-2 twiddle multiplier and the rotator's multiplier pipelined deeper,
and the header queue's select tree rebuilt. The ``res_data`` outputs would
stay clear up to a 0.741 ns cut if their 3.333 ns budget were kept, or up to
1.48 ns if the budget stays half the period.

ECO revision, eco-1
-------------------

The release sign-off of eco-1 (d5c3a2f, ``--release``) was read at the ECO's
endpoints, functional mode, setup at the slow corner and hold at the fast
corner. The base column is route-2's sign-off at the same registers; the two
new registers have no base figure.

=================================  ===========  ===========  ==========  ==========
endpoint                           setup        setup        hold        hold
                                   route-2      eco-1        route-2     eco-1
=================================  ===========  ===========  ==========  ==========
``u_regs.blank_mask``              new          +2.944 ns    new         +0.199 ns
``u_read_sequencer.slot_blank``    new          +4.830 ns    new         +0.173 ns
``u_channel_store.tag_c_select``   +5.129 ns    +4.796 ns    +0.147 ns   +0.147 ns
``u_regs.rdata_hold``              +1.254 ns    +0.267 ns    +0.135 ns   +0.135 ns
``u_cfg_port.hold_wdata``          +9.009 ns    +8.790 ns    +0.101 ns   +0.057 ns
=================================  ===========  ===========  ==========  ==========

The specification's ECO section, subsection Timing room, planned about
0.65 ns for the read-back at ``rdata_hold`` and 0.8 ns at ``tag_c_select``.
The ECO took 0.99 ns at ``rdata_hold`` on the sign-off's extraction, where the
path now runs from ``hold_addr[8]`` through the decode of 0x0014 and the
read-back mux of the new field, and kept +0.267 ns. At ``tag_c_select`` the
worst base path ends at the scan input, and the new gate's path through
``slot_blank`` keeps +4.796 ns. The worst ECO hold is on ``hold_wdata[11]``,
one of the new holding flops, from ``cfg_wdata[11]`` (+0.057 ns). The clock
check's room of 0.4 ns at ``rdata_hold`` was therefore smaller than what the
ECO used; the base still had 1.254 ns there, so the ECO closed.

Not checked
-----------

- The typical corner was not broken down by class.
- No output port path was reproduced in our own session, as noted above.
- Shift mode was read from the table and the shift reports only, without a
  session of our own.
