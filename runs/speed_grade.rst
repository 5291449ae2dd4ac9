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
(``DEFINES=VDU_175 PERIOD_NS=5.714 tools/sim_bench.sh``, with ``LANES=2``
for two lanes), all eleven runs passing. The first structure is the plan's
above, with product registers; the final one (commit c07d9ec, release 2.0)
registers the partial products in their place and adds no cycle, and its
rows were run again on release 2.0's commit 3bde5c2:

=========================  ======  ============  ======================  ===================
build                      lanes   alone         behind a running slot   cycles a detection
=========================  ======  ============  ======================  ===================
175 MHz, first structure   4       75            87 (limit 93)           32.0
175 MHz, first structure   2       107           119 (limit 125)         64.0
175 MHz, final (c07d9ec)   4       73            85 (limit 93)           32.0
175 MHz, final (c07d9ec)   2       105           117 (limit 125)         64.0
150 MHz                    4       73            85                      32.0
150 MHz                    2       105           117                     64.0
=========================  ======  ============  ======================  ===================

The FFT unit test passes with the define (latency 25 in the first structure,
24 in the final one) and without it (24), in both simulators, and the blanking patch still applies with no offset
(``make eco-rtl``); the patched RTL's six blanking runs also pass on the
grade at four and two lanes.

The sign-off's function group on the first structure (``signoff run
signoff/vdu175.toml --only lock,design,bench,coverage,mutants``) passes: the
bench in its own simulator gives 32.0 cycles a detection and 75 to 87
cycles of latency (73 on the final structure, section *Sign-off of the
grade's base*), coverage 100% of lines and 99.7% of branches, mutants 27
of 30 and 19 of 20 control. The survivors are open:

- ``vdu_lane.sv:49``, ``drain_count[0]`` stuck at 1 in the lane clock's
  enable: the lane clock then never stops, which changes power but no
  output, so no port sequence can show it.
- ``vdu_fft_twiddle16.sv:81``, a constant bit of one entry of the grade's
  high partial-product table inverted; not yet traced to a frame that the
  bench would need.
- ``vdu_peak_tracker.sv:40`` (``square_valid`` stuck at 1) and the control
  mutant ``vdu_fft_butterfly.sv:72``, which survive on the 150 MHz RTL too.

Layout of the grade
===================

The grade builds with the flow of the 150 MHz grade and ``GRADE=175`` on
make's command line: synthesis with the define, the grade's constraints,
``signoff/vdu175.toml`` and folders of its own under ``build/vdu175``. All
runs below are at 8 threads. The 150 MHz build of the same commits gives
release 1.2's synthesis netlist, base layout and ECO layout byte for byte
(final DEFs 66e6a78b and 8d0767a2).

Synthesis of the grade's final RTL (commit c07d9ec) gives 107,027 cells
(16,965 registers, 321 clock gates) and 1,709,314 um2 of standard cells,
against 102,073 cells and 1,632,292 um2 at 150 MHz. The first structure,
with product registers behind the partial products, gave 108,879 cells and
18,037 registers. The equivalence check proves the synthesized and the
routed netlists equal to the RTL elaborated with the define (EQUIVALENT,
exit 0).

Placement
---------

The placed design is timed with ideal clocks at the slow corner in func
mode, so the SRAM read lacks its macro lead of 0.8 ns here.

=============  ========  =================================================  =========================================
run            worst     where                                              what followed
=============  ========  =================================================  =========================================
grade-place-1  -1.089    ``u_ingress.beat_data`` D from ``det_valid``,      beat register loads every cycle
                         through the data enable to 67 flops in three
                         ingress boxes
grade-place-2  -0.327    ``group_data[0][9]`` from ``select_1[2]``          a select copy for each queue group;
                         (2.7 ns of repeaters over both strips);            the commit registered from the
                         ``det_ready`` -0.244 (commit cone);                framing's next state
                         peak tracker -0.299
grade-place-3  -0.214    SRAM read (no lead before the tree); lanes         routing
                         -0.101, all else above -0.1
=============  ========  =================================================  =========================================

The first placement showed that the plan's data enable was wrong for this
floorplan: the beat register's 67 flops sit in the three ingress boxes
beside the channel rows, 700 um apart, and the enable took 2.3 ns of
repeaters. Every reader of the beat is qualified by ``beat_valid``, so the
register now loads every cycle and only ``beat_valid`` takes the accept.
The second placement called for the header queue's select copies after
all (DR-12): the trial's +0.652 ns had been one placement's luck.

Routing
-------

The routed design is extracted and timed as the sign-off does, one session a
corner. Setup at the slow corner in func mode:

=============  ========  =================================================  =========================================
run            worst     where                                              what followed
=============  ========  =================================================  =========================================
grade-route-1  -0.391    ``group_data[5][9]`` from its group's select       select copies moved to the centre of
                         copy, placed at x = 1,270 um with the group's      their loads after global placement
                         registers at 120 to 870 um
grade-route-2  -0.336    ``scan_in[5]`` to the SCD pin of chain 5's first   port buffers of buf_8 in the grade
                         flop, 1.4 mm from the pin: the port buffer,
                         downsized to buf_1 by power recovery, drives
                         0.152 pF in 0.753 ns
grade-route-3  -0.199    ``scan_in[6]`` (the repair at the tree had sized   no repair resizes the port buffers; a
                         the buffers down to buf_2 and buf_1); -0.151 at    repair stage on the extracted route
                         a stage-3 FFT operand; -0.032 at the commit
                         register from ``det_valid``
grade-route-4  +0.052    before the route repair -0.138 (two endpoints):    the repair also sizes the worst path
                         3 cells sized up, 5 nets routed again; the         into the ECO's endpoints
                         clock check failed the ECO's room at
                         ``rdata_hold`` (0.971 ns, the crossing bound of
                         one period from ``hold_addr``)
grade-route-5  +0.052    4 cells sized, 7 nets routed again, the ECO's      sign-off, which failed the frozen pins
                         room 1.103 ns, hold +0.072 ns at the fast          and pin order (222 pins moved): the pin
                         corner, 0 router markers                           placer had ordered them by the grade's
                                                                            own netlist
grade-route-6  +0.162    pins placed from release 1.2's routed base         the layout measured 2,237,649 um2 of
                         (``flow/pins_release.tcl``): before the repair     cells (goal 2,200,000) and the sign-off
                         +0.139, the ECO's room 0.965 sized to 1.156;       198.15 mW (goal 186); the partial
                         hold +0.069 ns, skew 0.241 ns                      products replace the product registers
grade-route-7  +0.050    RTL c07d9ec: before the repair -0.151, 7 cells     sign-off
                         sized, 25 nets routed again, the ECO's room
                         0.972 sized to 1.144; hold +0.077 ns fast,
                         2,151,984 um2 of cells
=============  ========  =================================================  =========================================

The runs differ by up to 0.2 ns at single endpoints from one placement to
the next, and the last misses were each on one or two endpoints, so the
detailed route stage now ends with a repair on the extraction of the routed
layout (``flow/route_repair.tcl``): setup and hold repair of the failing
endpoints in func mode, then sizing of the worst path into the ECO's
endpoints until they keep 1.0 ns, with only the changed cells legalized and
their nets routed again. A layout that needs none of it is left as the
router wrote it, as the 150 MHz base is. grade-route-7's report::

    before setup -0.151 hold 0.078 eco_room 0.972
    eco_room 1.096 after 2 sizing rounds (estimated on the changed nets)
    repair cells 7 nets 25 router_violations 0

The clock check of grade-route-7 (``make check-clock GRADE=175``)::

    PASS setup slack at u_regs.rdata_hold*/D: 1.144 ns over 24 pins (at least 1.00)
    PASS clk skew at slow 0.251 ns (insertion 2.333 to 2.584 ns)
    PASS clk skew at fast 0.124 ns (insertion 1.026 to 1.150 ns)
    PASS macro lead at slow 0.733 to 0.765 ns (at least 0.69)
    PASS macro lead at fast 0.303 to 0.334 ns (at least 0.29)
    All clock checks passed

The macro lead is set as at 150 MHz, from the SRAM read and the hold at the
macro inputs. With ideal clocks the read misses by 0.214 ns at the placed
grade (access 5.395 ns and setup 0.333 ns against 5.714 ns less 0.2 ns of
uncertainty), so the macros must be clocked at least that much ahead of
their capture registers. Hold at the macro inputs asks more: the clock
check's floor of 0.69 ns at the slow corner and 0.29 ns at the fast one,
unchanged from 150 MHz, since hold does not depend on the period. Setup at
the macro inputs and the plan's 0.9 ns bound it above. The target stays
0.8 ns; routing leaves 0.733 to 0.765 ns at the slow corner and 0.303 to
0.334 ns at the fast one.

Leaves of ``clk`` by their count of clock pins (``scripts/clock_leaves.tcl``
on the final DEFs):

===============  ===  ===  ===  ===  ===  ===  ===  ===
sinks on a leaf  1    2    3    4    5    6    7    8
===============  ===  ===  ===  ===  ===  ===  ===  ===
release 1.2      102  117  236  367  433  534  520  595
grade-route-7    93   110  265  426  349  376  550  782
===============  ===  ===  ===  ===  ===  ===  ===  ===

Cell area by kind (``scripts/area_classes.tcl`` on the final DEFs, fill and
macros left out, as the sign-off counts cell area):

=============  ======  =============  ======  =============  ===========
kind           1.2     um2            grade   um2            difference
=============  ======  =============  ======  =============  ===========
registers      16,327  1,039,261      16,965  1,079,407      +40,146
logic          72,327  723,378        75,802  760,437        +37,059
repeaters      28,546  208,968        28,304  207,330        -1,638
clock tree     3,672   68,492         3,668   67,681         -811
ties           2,408   17,476         2,496   18,115         +639
clock gates    322     9,932          321     9,901          -31
hold cells     1,025   10,761         748     9,108          -1,653
**total**              **2,078,274**          **2,151,984**  **+73,710**
=============  ======  =============  ======  =============  ===========

Of the registers' +40,146 um2, the lanes take 36,676 (the partial products
are wider than the products were) and the header queue's select copies
3,487.

Sign-off of the grade's base (grade-route-7)
--------------------------------------------

``signoff run signoff/vdu175.toml`` on grade-route-7 ran every check in
22.7 minutes. All passed except two::

    PASS  slack        39 of 39 items passed
    PASS  frozen       4 of 4 items passed
    PASS  goals        5 of 5 items passed
    FAIL  rtl          5 of 6 items passed
            fail registers: 200 of 16949 registers' next states differ from the RTL:
            g_lane[0].u_lane.u_fft.u_stage2.op_im[0], ...
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for vdu175-base
    figures: ... cell_area_um2=2.152e+06 ... power_mw=185.44 period_ns=5.714
             setup_slack_ns=0.050308 hold_slack_ns=0.077457

The register check compares the netlist with the RTL register by register,
from matching start states, and rests on random runs where it cannot prove
a point. It found 200 next states in FFT stage 2 (the operand and tag
registers and the butterfly's valid line, in all four lanes) that differ
from such random states. The equivalence check proves the same routed
netlist equal to the RTL with the define from reset (``make equiv-routed
GRADE=175``: EQUIVALENT, exit 0), so synthesis leans there on states that
the reset never reaches. The stage is now listed under ``[[retimed]]`` in
``signoff/vdu175.toml``, as the sign-off's guide asks for registers that the
equivalence check proves. The record check wants the grade's row in
``runs/signoff.csv``, written by a run with ``--record``.

For release 2.1 the cause was traced, and the reason above was wrong. No step
of synthesis changes these registers: its register record keeps all 200 as
they are, and their next states proved equal from free register states
between the RTL, synthesis's first and mapped stages and the routed netlist
(lane 0, 390 register bits). The register check's plain Verilog reader could
not read the grade's twiddle RTL (``syntax error, unexpected '['`` on the
unpacked constant table, then a cast ``~SW'(x)`` read as a cast to the width
``~SW``), so it compared the grade through its other reader alone and paired
the stage's registers wrongly. The constant table is now packed and the casts
under ``~`` are parenthesized, inside the define, as the 150 MHz tag mask was
rewritten. Both grades' synthesized netlists stay byte for byte as they were
(sha256 4c87a4a2... and 58d26b59...), the grade's bench and FFT unit test
logs are unchanged, and the register check passes on both grade revisions
with no ``[[retimed]]`` listing (rtl 7 of 7; coverage and mutants pass as
before, 28 of 30 and 19 of 20).

Flow against sign-off by class (``scripts/timing_classes.py``), functional
mode, the flow's routed timing of grade-route-7 beside the sign-off's:

========================  ======  ========  ==========  =========  =========  ==========
class                     setup   setup     setup       hold       hold       hold
                          flow    sign-off  difference  flow       sign-off   difference
========================  ======  ========  ==========  =========  =========  ==========
SRAM read                 +0.283  +0.283    0.000       +1.390     +1.390     0.000
SRAM inputs               +3.046  +3.046    0.000       +0.090     +0.090     0.000
lane datapath             +0.050  +0.050    0.000       +0.082     +0.082     0.000
fold selector and egress  +0.941  +0.941    0.000       +0.117     +0.117     0.000
header queue              +0.410  +0.410    0.000       +0.077     +0.077     0.000
ports                     +0.146  +0.146    0.000       +0.108     +0.108     0.000
clock-domain crossings    +1.144  +1.144    0.000       not timed  not timed
reset recovery / removal  +2.520  +2.520    0.000       +0.321     +0.321     0.000
others                    +0.357  +0.357    0.000       +0.098     +0.098     0.000
========================  ======  ========  ==========  =========  =========  ==========

The worst ports are ``scan_in[0]`` at +0.146 ns, ``res_data[7]`` at +0.240
ns from the egress read pointer and ``det_ready`` at +0.442 ns from the
commit register; ``det_valid`` reaches the commit register with +1.151 ns.
Shift mode holds +5.826 ns of setup and +0.077 ns of hold.

Power and area against release 1.1
----------------------------------

Power on the sign-off's workload by kind of cell (``scripts/power_classes.py``
on the sign-off's runs), in mW; release 1.1's figures scaled by 175/150 are
what the same design would draw at the new clock:

=====================  ======  ==============  ======  =====
kind                   1.1     1.1 at 175 MHz  grade   goal
=====================  ======  ==============  ======  =====
registers              80.29   93.67           99.58
logic and repeaters    41.80   48.77           50.04
clock tree             28.75   33.54           34.51
clock gates            0.81    0.95            0.94
macros                 0.32    0.37            0.38
**total**              151.97  177.30          185.44  186
=====================  ======  ==============  ======  =====

The registers draw 5.9 mW more than the scaled figure: 638 more flops (the
partial products are wider than the products) and the queue's select
copies. The first structure, with product registers behind the partials,
drew 198.15 mW and 2,237,649 um2 on grade-route-6 and missed both goals;
feeding the partials straight into the rounding sum met them. The cell area
by kind is in the table of the section *Routing* above (2,151,984 um2
against the goal of 2,200,000).

Mutants and coverage on the grade
---------------------------------

The sign-off's run on grade-route-7 gives coverage of 100% of lines and
99.7% of branches, and 28 of 30 mutants killed (19 of 20 control). The
survivors:

- ``vdu_peak_tracker.sv:40`` (``square_valid`` stuck at 1) and the control
  mutant ``vdu_fft_butterfly.sv:72``, which survive on the 150 MHz RTL too
  (``runs/verification.rst``).
- ``vdu_fft_twiddle16.sv:81``, bit 4 of one constant in the grade's high
  partial-product table inverted. It is the entry of W16^4, selected when
  ``s_index`` is 4, and adds 2048 to ``re_s``, which feeds only the
  imaginary sum there; with ``im_c`` and ``c_neg`` both 0 at W16^4 the sum
  stays below the next multiple of 16384, so the rounding removes it for
  every input. A simulation of the multiplier against a copy with the
  mutation over every ``in_re`` at all eight twiddles found no output
  difference (2,097,150 compared), and the same sweep finds one with bit 7
  inverted. The equivalence checker, given the mutation in lane 1
  (``tools/mutant_equiv.sh twiddle175``), ended without an answer after
  1,800 s (exit 2), so the survivor stays listed as not proved.

The lane's drain-count survivor of the first structure is gone with it.

With the stage listed, the register check passes alone (``--only rtl``:
7 of 7 items, 2,178 of 52,898 points resting on random cycles as at 150
MHz), and ``signoff run signoff/vdu175.toml --record`` on the same layout
gives::

    SIGNOFF PASS vdu175-base: 31 passed; not applicable: levels, faults, record

ECO of the grade
----------------

The blanking ECO is the same script (``flow/eco.tcl``) on the grade's routed
base, with the patched RTL synthesized with the define. Two changes were
needed, both in how a new flop joins its chain. On the grade's base the
read-back registers drive their scan successors through inverter pairs that
repair put in, so the stage first found no chain link on the blanking
field's leaf. A link through buffers, delay cells or inverter pairs now
counts, but only where no flop on the leaf drives its successor directly: a
clean checkout's CI showed that the wider search alone moved the 150 MHz
ECO off release 1.2's layout. The new flop goes in at the end of such a
link, where the successor took its scan input: taking the first flop's own
output instead left three inverters without a load, whose nets the ECO's
views then lacked in their SPEF (``make check-views GRADE=175
VARIANT=eco``: ``FAIL spef slow: ... missing net45279, net45295,
net45333``). With direct links first, the 150 MHz ECO is release 1.2's byte
for byte (8d0767a2).

The stage adds 100 cells, moves, resizes and removes none, and routes 191
nets again, with 0 router markers. The ECO's own checks on it pass (``make
eco-checks GRADE=175``): leaves of at most 8 sinks below the three reserved
gates, clock skew 0.250 ns at the slow corner, macro lead 0.733 to
0.765 ns, sixteen chains shifting in order, no unknown control output after
reset, and the routed netlist proved equal to the patched RTL with the
define (EQUIVALENT, exit 0).
``signoff run signoff/vdu175.toml -D variant=eco --record``::

    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 34 changes
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS vdu175-eco: 31 passed; not applicable: levels, faults, record

with setup +0.049 ns, hold +0.074 ns, 185.45 mW and 2,154,898 um2; the
sign-off counts 220 nets rerouted (ECO stage of 488620e).

The ECO revision's views pass ``make check-views GRADE=175 VARIANT=eco``
(174 checks, 0 failures), as the base's pass with ``VARIANT=base``.

Continuous integration
----------------------

``make ci`` runs the two grades side by side, the 175 MHz half on cores 8 to
14 with 6 layout threads: the sign-off's bench on both revisions of the
grade at 5.714 ns, the FFT unit test and the two-lane bench with the define,
the grade's flow through placement with the placed-slack and floorplan
checks, its early sign-off and the blanking runs on it. A clean clone of
0baf324 passed in 29 minutes 25 seconds, with a sign-off run of the grade
beside it on the same machine, and one of 488620e in 26 minutes 25 seconds,
also beside a sign-off run; the latter's 150 MHz netlist, base DEF and ECO
DEF are release 1.2's byte for byte. Its 150 MHz synthesis netlist and base DEF
were release 1.2's byte for byte, and its ECO DEF was not, which led to the
change above; the grade's placed check read -0.223 ns against -0.286 ns
allowed.

Release 2.0
-----------

Release 2.0 is commit 3bde5c2. From a clean clone of it with an empty build
folder, ``make signoff`` ran whole (both grades, four revisions, views and
all our own checks) with status 0, and ``signoff run --release`` passed on
each of the four revisions (record *Releases*, section Release 2.0). The
clone's grade base and ECO DEFs equal those of grade-route-7 and grade-eco-1
byte for byte, so every figure of this record stands for the release.
