===============================
Speed grade VDU-175 at 5.714 ns
===============================

The grade runs ``clk`` at 5.714 ns in func mode and keeps everything else of
the 150 MHz grade: the register port and scan shift at 20 ns, the port
budgets in nanoseconds (``det_`` 3.0, ``res_`` 3.3, ``cfg_`` 10), the ports,
pins, outline and the correlated corners of release 1.2. Its constraints are
``constraints/vdu175_func.sdc``, ``vdu175_shift.sdc`` and
``vdu175_flow.sdc``, which set the functional period ahead of the common
file. The flow takes them with ``SDC_PREFIX=vdu175``.

Trial at the new clock (grade-trial-1)
======================================

Release 1.1's RTL, unchanged, was synthesized against the flow constraints
at 5.714 ns and laid out to routing with the flow of release 1.2, all other
settings as released::

    make route SDC_PREFIX=vdu175 LAYOUT_THREADS=3 LAYOUT_CPUS=12-14

Synthesis gave 104,812 cells (102,061 at 6.666 ns) and 2,259,783 um2, and
estimated the clock missed by 0.66 ns with ideal clocks, on the rotator's
multiplier in lane 2 (``op_im[2]`` to ``u_cmul.im_s[22]``). The router left
0 markers. The placed design is timed with ideal clocks at the slow corner,
the routed design is extracted and timed as the sign-off does (one session a
corner). The classes are those of the record *Timing of the routed base*,
with the plan's estimate from the 150 MHz records beside them. All figures
are setup slack at the slow corner in func mode, in ns.

========================  =========  ========  ========  ================================================
class                     estimate   placed    routed    worst routed endpoint (startpoint)
========================  =========  ========  ========  ================================================
lane datapath             -0.69      -0.054    -0.382    ``g_lane[0]`` ``u_stage2.u_twiddle.re_s[26]``
                                                         (``u_stage2.op_re[0]``)
ports                     -0.16      -0.057    -0.222    ``u_ingress.u_beat_gate`` GATE (``det_valid``)
                          to -0.21
SRAM read                 +0.33      -0.214    +0.279    ``g_macro[9].capture[1]`` (A_DOUT[1])
others (channel merge)    +0.05      +0.373    +0.168    ``u_channel_store.merged_data[2]``
                                                         (``tag_c_select[5]``)
header queue              -0.72      +0.077    +0.652    ``group_data[15][5]`` (``select_1[0]``)
fold selector and egress  -0.11      +0.436    +0.806    ``u_fold_selector.second_power[31]``
                                                         (``high01_power[1]``)
clock-domain crossings    +0.30      +0.375    +1.613    ``u_regs.rdata_hold[17]`` (``hold_addr[4]``)
reset recovery            none       +0.455    +2.029    ``g_lane[0]`` ``line_valid[7]`` RESET_B
SRAM inputs               none       +3.962    +3.178    ``g_macro[5]`` A_WEN (``macro_wen[5]``)
========================  =========  ========  ========  ================================================

The placed figures have no clock tree, so the SRAM read lacks the macros'
clock lead and the ports lack the clock insertion that the budgets count
from. The routed design holds +0.050 ns at the fast corner (an SRAM address
input), and 79 endpoints miss setup: 77 in the lanes, ``det_ready`` and the
ingress clock gate.

Where it misses
---------------

The lane misses are the multiplier products, the same paths that limit the
150 MHz grade. Of the lane endpoints within 0.1 ns, 106 are the products of
the rotator's ``u_cmul`` and 44 those of the stage-2 twiddle multiplier. The
worst takes 5.0 ns from Q to D through 22 cells::

   2.601    2.601   clock network delay (propagated)
   0.392    2.993 ^ g_lane[0].u_lane.u_fft.u_stage2.op_re[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   0.002    7.995 v g_lane[0].u_lane.u_fft.u_stage2.u_twiddle.re_s[26]$_DFF_P_/D (sg13g2_sdfrbpq_1)
   2.324    8.038   clock network delay (propagated)
   0.160    7.998   clock reconvergence pessimism
  -0.385    7.613   library setup time
  -0.382   slack (VIOLATED)

The ingress clock gate's enable comes from ``det_valid`` 1.58 ns after the
pin, and the gate, near the root of the tree, is clocked 0.72 ns before the
registers that the budget counts from::

   3.000    5.591 ^ input external delay
   0.035    7.183 ^ u_ingress.u_beat_gate.u_cell/GATE (sg13g2_slgcp_1)
   0.009    7.347 ^ u_ingress.u_beat_gate.u_cell/CLK (sg13g2_slgcp_1)
  -0.186    6.961   library setup time
  -0.222   slack (VIOLATED)

``det_ready`` leaves ``u_ingress.beat_count[1]`` at 3.031 ns and reaches the
pin at 5.291 ns, 2.26 ns of logic and wire, against 5.105 ns required
(-0.186 ns). The result outputs hold +0.133 ns (``res_data[32]`` from the
egress read pointer) and ``res_ready`` +0.248 ns.

What the trial calls for
------------------------

- The products of both lane multipliers, split across two cycles (rotator
  ``u_cmul``, stage-2 twiddle): -0.382 ns routed, 150 endpoints within
  0.1 ns.
- ``det_valid`` into the ingress clock gate (-0.222 ns) and ``det_ready``
  (-0.186 ns): the ingress's two port paths.
- The result outputs keep +0.133 ns only, so the egress head register at the
  east pins of the plan stays a candidate.
- The header queue (+0.652 ns) and the fold selector (+0.806 ns) meet with
  room: synthesis and repair at the new period closed the estimate of -0.72
  and -0.11 ns, so the trial calls for no register there.

Not run in the trial: the shift mode's figures were not read, power and area
were not measured by the sign-off, and the ECO stage was not run on the
trial's base.

Register plan and its review
============================

From the trial, the grade's RTL adds, behind the define ``VDU_175``:

- one register stage in each of the rotator's four products and in the
  stage-2 twiddle products, each product split into two partial products
  that are summed a cycle later (+1 cycle each on a detection's path; lane
  latency 61 to 63 cycles, FFT 24 to 25, with a 6-bit drain count);
- registered copies of the queue's full and near-full flags inside the read
  sequencer, placed in the ingress fence, for ``det_ready`` (no cycle);
- a data enable in place of the ingress beat register's clock gate, for the
  path from ``det_valid`` (no cycle).

The latency count is 73 to 75 alone and 85 to 87 behind a running slot at
four lanes (limit 93), and 117 to 119 at two (limit 125). The macro lead
stays at 0.8 ns: the read needs at least 0.52 ns at the trial, and hold at
the macro inputs is mended by a longer lead or delay cells. No fence moves.

Before any RTL change the plan went to one reviewer who had no part in it.
The three serious and four minor faults found are rows G-1 to G-7 of the
design review, with their fixes, which the list above already holds.

RTL of the grade
================

The RTL now holds the grade behind ``VDU_175``, with the registers of the
list above; the specification's section *Latency of the 175 MHz grade*
counts them. Every added line sits inside the define's blocks, and an
elaboration of the RTL without the define gives the same design as before
(a clean checkout of this RTL, built by ``make ci``, gave the 150 MHz
synthesis netlist and final DEF of release 1.2 byte for byte). The grade's design description is ``design175.json``
(define set, ``clk`` at 5.714 ns), and ``signoff/vdu175.toml`` with
``vdu175-base.toml`` configures the grade's base for the sign-off.

The locked testbench, unchanged, at 5.714 ns in the simulator
(``DEFINES=VDU_175 PERIOD_NS=5.714 tools/sim_bench.sh``), all eleven runs
passing:

=============  ======  ============  ======================  ===================
build          lanes   alone         behind a running slot   cycles a detection
=============  ======  ============  ======================  ===================
175 MHz grade  4       75            87 (limit 93)           32.0
175 MHz grade  2       107           119 (limit 125)         64.0
150 MHz        4       73            85                      32.0
150 MHz        2       105           117                     64.0
=============  ======  ============  ======================  ===================

The FFT unit test passes with the define (latency 25) and without it (24),
in both simulators, and the blanking patch still applies with no offset
(``make eco-rtl``); the patched RTL's six blanking runs also pass on the
grade at four and two lanes.

The sign-off's function group on the grade (``signoff run
signoff/vdu175.toml --only lock,design,bench,coverage,mutants``) passes: the
bench in its own simulator gives 32.0 cycles a detection and 75 to 87
cycles of latency, coverage 100% of lines and 99.7% of branches, mutants 27
of 30 and 19 of 20 control. The survivors are open:

- ``vdu_lane.sv:49``, ``drain_count[0]`` stuck at 1 in the lane clock's
  enable: the lane clock then never stops, which changes power but no
  output, so no port sequence can show it.
- ``vdu_fft_twiddle16.sv:81``, a constant bit of one entry of the grade's
  high partial-product table inverted; not yet traced to a frame that the
  bench would need.
- ``vdu_peak_tracker.sv:40`` (``square_valid`` stuck at 1) and the control
  mutant ``vdu_fft_butterfly.sv:72``, which survive on the 150 MHz RTL too.

Not made yet: the grade's synthesis and layout with this RTL, its ECO
revision and configuration, equivalence, and CI's runs of the grade.
