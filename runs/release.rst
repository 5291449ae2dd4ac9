========
Releases
========

Release 3.0
===========

Release 3.0 is commit 49e827b. It adds the compact derivative VDU-C in both
revisions, ``vduc-base`` and ``vduc-eco`` (record *Compact derivative
VDU-C*): the header queue in a thirteenth SRAM behind the define
``VDU_HQ_MACRO``, the outline fixed at the derivative's RTL freeze (a locked
goal), release 1.2's pins moved to it by rule, the lane floorplan of run
vduc-route-5, spares over every lane and the metal-only ECO on them. The
derivative's RTL is frozen at commit cc34b64, and the blanking patch is
release 2.1's at new line numbers. Every other build is release 2.1's.

``signoff run signoff/vduc.toml --release`` and the same with ``-D
variant=eco`` ran on the development build of this commit's layouts, one at
a time, each with its own ``--out`` and seven jobs: ``vduc-base`` in 22
minutes and ``vduc-eco`` in 24, each with status 0. The goal checks,
the derivative's outline, power and cell area goals among them, and the
record check passed in both.

Release verdicts (every check's line in ``runs/signoff_release30.txt``)::

    SIGNOFF PASS vduc-base: 32 passed; not applicable: levels, faults
    SIGNOFF PASS vduc-eco: 32 passed; not applicable: levels, faults

Figures of the release runs (``figures:`` lines, rounded)::

    vduc-base  period 6.666 ns, setup +0.119 ns, hold +0.065 ns, 150.84 mW, 1.6114e+06 um2, die 3.4961e+06 um2
    vduc-eco   period 6.666 ns, setup +0.119 ns, hold +0.065 ns, 150.90 mW, 1.6114e+06 um2, 0 ECO cells

Then a fresh clone of the commit with an empty build folder ran the
derivative's flows (``make gds eco-gds GRADE=vduc``), which rebuilt its
synthesized netlist, base DEF and ECO DEF byte for byte as the development
build (sha256 ca96cd0e..., 4960812b... and fab8e2ec...), and then ``make
signoff-grade GRADE=vduc`` whole, which ended with status 0 in 47 minutes
(fourteen sign-off jobs, the layout on eight cores). Its verdicts::

    SIGNOFF PASS vduc-base: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS vduc-eco: 31 passed; not applicable: lock, levels, faults

The lock check is not applicable in a clone outside the project's tree,
where no locked copy is at hand; the release runs above compared the lock.
Every own check of the target passed: placed slack, the clock check (skew
0.186 ns at the slow corner on the base, 0.238 ns on the ECO revision) and
its failing copy, router check, routed slack (+0.119 ns setup at slow,
+0.065 ns hold at fast), scan shift through sixteen chains, the four-state
check and the reset check's failing copies, the views of both revisions with
their check, the views' failing copies on the base, and the ECO's checks:
equivalence of the routed netlist with the patched RTL (EQUIVALENT), the
mask comparison (metal-only change) and its failing copy with one cell
moved. Its ECO stage ran again in the clone and gave the same DEF.

The first start of that target in the clone stopped in its sign-off when the
machine's disk filled, taken by the development folders of the floorplan
attempts. Those folders were removed, and the target was run again from its
start; the layouts were already built and unchanged.

In the same clone the 150 MHz and 175 MHz grades were rebuilt to GDS with
their ECO revisions (``make gds eco-gds`` for each grade, the layout on eight
cores; 4 and 4 minutes). Every netlist and DEF equals release 2.1's sha256
values:

==========================  ==========  ==========
file (sha256)               150 MHz     175 MHz
==========================  ==========  ==========
synthesized netlist         4c87a4a2    58d26b59
ECO synthesized netlist     df9cda78    343517f0
base final DEF              f5386c26    5cb01ae3
ECO final DEF               cc4ecd83    b0fc70d6
==========================  ==========  ==========

Each of the four GDS equals release 2.1's development build record by record
(``scripts/compare_gds.py``, which leaves out only the date fields of the
library and structure headers, 214 of them in each stream): 15,463,788
records for the 150 MHz base, 15,478,995 for its ECO, 15,796,797 for the
grade's base and 15,816,830 for its ECO. The script fails on a stream cut
short and on the ECO's GDS against the base's, and passes a copy whose
library date alone was changed. The whole ``make signoff`` of all six
revisions was not run from the clean clone: at about 2 hours 24 minutes for
the four 2.1 revisions (release 2.1) plus about an hour for the derivative,
it did not fit in the session beside the release runs, and the four 2.1
revisions' builds equal release 2.1's, which passed it.

In the clean clone the derivative's CI targets (its function checks, the
comparison with the 150 MHz RTL and the failing copies in both simulators,
the placed-slack and floorplan checks with the floorplan check's failing
copy and the early sign-off) passed too.

The sign-off's notes in both release runs: metal density was not checked,
the kit's extra DRC rules were not run (over 10,000 cells), the register
check rests 1,539 of 34,831 compare points of the base (1,540 of 34,933 of
the ECO) on 20,000 random cycles, and the mutant check keeps the four survivors that change nothing at
the ports (record *Verification of the RTL*). Our own equivalence check proves the
routed ECO netlist equal to the patched RTL in full.
``signoff/pending`` is empty.


Release 2.1
===========

Release 2.1 is commit fd4466a. Each grade's base carries 1,012 spare cells,
and each ECO revision is a change of metal and vias on its base, made by the
metal-only ECO stage on free spares (record *Spare cells and the metal-only
ECO*). The RTL of both grades, the blanking patch, the testbench, the ports,
pins, pin order and outline are release 2.0's; the grade's twiddle table is
written so that every reader of the RTL takes it alike, which leaves both
synthesized netlists byte for byte as in release 2.0 (sha256 4c87a4a2... at
150 MHz, 58d26b59... for the grade). The base DEFs and ECO DEFs (150 MHz
f5386c26... and cc4ecd83..., grade 5cb01ae3... and b0fc70d6...) equal those
of the development builds recorded as spare-route-1, spare-eco-1,
grade-spare-route-2 and grade-spare-eco-2, and the sign-off's record check
passed on all four revisions, so the figures in ``runs/signoff.csv`` stand.
The 150 MHz base's GDS differs from the development build's only in the
stream's date fields (the library and structure headers, compared record by
record). ``signoff/pending`` is empty.

A fresh clone of the commit beside the locked limits, with an empty build
folder, ran ``make signoff`` whole: for each grade, synthesis of both
revisions, the base layout with spares to GDS and the metal-only ECO on it,
the whole sign-off of each revision followed by all our own checks, and each
revision's views with their checks. It took 2 hours 24 minutes (twelve
sign-off jobs, the layout on eight cores) and ended with status 0. Then
``signoff run --release`` ran on each of the four revisions
(``signoff/vdu.toml`` and ``signoff/vdu175.toml``, each also with ``-D
variant=eco``), one at a time and each with its own ``--out``, and each
ended with status 0: ``vdu-base`` in 22 minutes, ``vdu-eco`` in 20,
``vdu175-base`` in 20 and ``vdu175-eco`` in 19, with twelve jobs.

Sign-off verdicts of ``make signoff``::

    SIGNOFF PASS vdu-base: 32 passed; not applicable: levels, faults
    SIGNOFF PASS vdu-eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS vdu175-base: 32 passed; not applicable: levels, faults
    SIGNOFF PASS vdu175-eco: 32 passed; not applicable: levels, faults

Release verdicts::

    SIGNOFF PASS vdu-base: 32 passed; not applicable: levels, faults
    SIGNOFF PASS vdu-eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS vdu175-base: 32 passed; not applicable: levels, faults
    SIGNOFF PASS vdu175-eco: 32 passed; not applicable: levels, faults

Both bases now pass the frozen check too, against release 1.2's ports,
pins, pin order and outline (the committed file generated from release
1.2's routed base); each ECO's frozen check compares with its base built in
the same run. The development runs of ``runs/signoff.csv`` count 31 checks
because the record check does not apply to a run that records.

Figures of the sign-off (``figures:`` lines of ``make signoff``, rounded)::

    vdu-base     period 6.666 ns, setup +0.451 ns, hold +0.057 ns, 151.58 mW, 2.0875e+06 um2
    vdu-eco      period 6.666 ns, setup +0.449 ns, hold +0.057 ns, 151.60 mW, 2.0875e+06 um2, 0 ECO cells
    vdu175-base  period 5.714 ns, setup +0.093 ns, hold +0.063 ns, 184.82 mW, 2.1703e+06 um2
    vdu175-eco   period 5.714 ns, setup +0.093 ns, hold +0.062 ns, 184.85 mW, 2.1703e+06 um2, 0 ECO cells

``eco_cells`` counts cells added or moved: the ECOs take 96 spares each and
add, move, resize or remove none. The stage rerouted 274 nets at 150 MHz
and 272 in the grade. All four revisions give 32 cycles a detection and 73
cycles of latency on the sign-off's bench.

The goal checks (power and cell area among them) and the record check passed
in every release run; the kit's extra DRC rules were not run, as the
sign-off leaves them out of a release of over 10,000 cells (its note).

Our own checks on the 150 MHz base::

    PASS placed_setup: Functional mode, slow corner, placed: worst slack 0.255 ns, allowed -0.333 ns
    PASS placed_setup: Shift mode with scan_en free, slow corner, placed: worst slack 6.827 ns, allowed -1.000 ns
    PASS largest clk leaf 8 sinks (at most 8)
    PASS below u_regs.u_rdata_gate.u_cell 32 free leaf slots (at least 12)
    PASS free spare flops within 150 um of those leaves' registers 18 (at least 12)
    PASS setup slack at u_regs.rdata_hold[11:0]/D: 3.148 ns over 12 pins (at least 1.80)
    PASS clk skew at slow 0.251 ns (insertion 2.366 to 2.617 ns)
    PASS clk skew at fast 0.144 ns (insertion 1.064 to 1.208 ns)
    PASS macro lead at slow 0.756 to 0.827 ns (at least 0.69)
    PASS macro lead at fast 0.334 to 0.390 ns (at least 0.29)
    All clock checks passed
    the clock check failed on the placed layout, as it must
    PASS router_drc: no marker
    PASS routed_slack: Functional mode, routed, setup at the slow corner: worst slack 0.451 ns, allowed 0.000 ns
    PASS routed_slack: Functional mode, routed, hold at the fast corner: worst slack 0.057 ns, allowed 0.000 ns
    PASS chain 15: 58 flops, 3198 bits shifted out in order
    XCHECK PASS: 57 signals known in 210 clk cycles from reset, 200 after both, 12 memory probes
    PASS the sign-off in build/signoff/vdu-base timed this layout's build/layout/final.def
    0 failures
    the views check failed on the missing pin and arc, the unknown port and the unclocked flop, as it must
    the views' timing check failed on the old extraction, as it must

(a selection: the clock check prints a line for each of the three reserved
leaves, each clock and corner; scan shift a line for each of the sixteen
chains, all passing)

On the grade's base the same checks passed with its own figures: placed
-0.214 ns against -0.286 ns allowed, read-back room 1.621 ns at
``u_regs.rdata_hold[11:0]`` (at least 1.10), skew 0.250 ns at slow and
0.122 ns at fast, macro lead 0.746 to 0.786 ns at slow and 0.325 to
0.354 ns at fast, routed setup +0.093 ns at slow and hold +0.063 ns at fast,
scan shift through all sixteen chains, the four-state check, the views and
both failing copies.

On each ECO revision the clock check (skew 0.251 ns at 150 MHz, 0.240 ns in
the grade), router check (no marker), scan shift through all sixteen chains
(the 34 spare flops that the change takes in existing chains), four-state
check, equivalence of the routed netlist with the patched RTL (EQUIVALENT,
exit 0, scan_en at 0), the mask comparison and its failing copy, and the
views' check passed. The mask comparison of each grade::

    150 MHz: PASS metal-only change; Via1 to Via4 and Metal2 to Metal5 changed, every other layer unchanged
    150 MHz failing copy: moved sg13g2_buf_2 by one site; FAIL on Activ, GatPoly, Cont and pSD
    175 MHz: PASS metal-only change; Via1 to Via4 and Metal2 to Metal5 changed, every other layer unchanged
    175 MHz failing copy: moved sg13g2_sdfrbpq_1 by one site; FAIL on Activ, GatPoly, Cont, pSD and NWell

The sign-off's own notes say what it left out in every release run: metal
density was not checked, the kit's extra DRC rules were not run, and its
equivalence check rests 1,544 of 50,928 compare points (150 MHz base) and
2,163 of 52,842 (grade base) on 20,000 random cycles; our own equivalence
check proves each routed ECO netlist equal to the patched RTL in full.

After the release commit, ``make check-views-hidden-fails GRADE=175`` (commit
b480667) ran on this clean build's grade base views and failed on both bad
copies as it must (``runs/spares.rst``).

Release 2.0
===========

Release 2.0 is commit 3bde5c2. It adds the 175 MHz speed grade VDU-175 in
both revisions, ``vdu175-base`` and ``vdu175-eco`` (record *Speed grade
VDU-175 at 5.714 ns*), beside release 1.2's ``vdu-base`` and ``vdu-eco`` at
150 MHz, which the same commit builds byte for byte: the 150 MHz synthesis
netlist, base DEF and ECO DEF equal release 1.2's (sha256 4c87a4a2...,
66e6a78b... and 8d0767a2...). The grade's synthesis netlist, base DEF and
ECO DEF (sha256 58d26b59..., fd562b08... and 9b0afa49...) equal those of
the development build that was recorded as grade-route-7 and grade-eco-1,
and the sign-off's record check passed on all four revisions, so the
figures in ``runs/signoff.csv`` stand. ``signoff/pending`` is empty.

A fresh clone of the commit beside the locked limits, with an empty build
folder, ran ``make signoff`` whole: for each grade, synthesis of both
revisions, both layouts to GDS, the whole sign-off of each revision followed
by all our own checks, and each revision's views with their checks. It took
2 hours 14 minutes (twelve sign-off jobs, the layout on eight cores) and ended with
status 0. Then ``signoff run --release`` ran on each of the four revisions
(``signoff/vdu.toml`` and ``signoff/vdu175.toml``, each also with ``-D
variant=eco``), one at a time and each with its own ``--out``, and each ended with status 0: ``vdu-base``
in 19 minutes, ``vdu-eco`` in 19, ``vdu175-base`` in 20 and ``vdu175-eco``
in 17, with twelve jobs.

Sign-off verdicts of ``make signoff``::

    SIGNOFF PASS vdu-base: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS vdu-eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS vdu175-base: 32 passed; not applicable: levels, faults
    SIGNOFF PASS vdu175-eco: 32 passed; not applicable: levels, faults

Release verdicts::

    SIGNOFF PASS vdu-base: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS vdu-eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS vdu175-base: 32 passed; not applicable: levels, faults
    SIGNOFF PASS vdu175-eco: 32 passed; not applicable: levels, faults

Figures of the sign-off (``figures:`` lines of ``make signoff``, rounded)::

    vdu-base     period 6.666 ns, setup +0.260 ns, hold +0.057 ns, 151.97 mW, 2.0783e+06 um2
    vdu-eco      period 6.666 ns, setup +0.260 ns, hold +0.058 ns, 151.99 mW, 2.0812e+06 um2, 100 ECO cells
    vdu175-base  period 5.714 ns, setup +0.050 ns, hold +0.077 ns, 185.44 mW, 2.152e+06 um2
    vdu175-eco   period 5.714 ns, setup +0.049 ns, hold +0.074 ns, 185.45 mW, 2.1549e+06 um2, 100 ECO cells

All four revisions give 32 cycles a detection and 73 cycles of latency on
the sign-off's bench.

The goal checks (power and cell area among them) and the record check passed in
every release run; the kit's extra DRC rules were not run, as the sign-off
leaves them out of a release of over 10,000 cells (its note).

Our own checks on the grade's base::

    PASS placed_setup: Functional mode, slow corner, placed: worst slack -0.223 ns, allowed -0.286 ns
    PASS placed_setup: Shift mode with scan_en free, slow corner, placed: worst slack 6.421 ns, allowed -1.000 ns
    PASS setup slack at u_regs.rdata_hold*/D: 1.144 ns over 24 pins (at least 1.00)
    PASS clk skew at slow 0.251 ns (insertion 2.333 to 2.584 ns)
    PASS clk skew at fast 0.124 ns (insertion 1.026 to 1.150 ns)
    PASS macro lead at slow 0.733 to 0.765 ns (at least 0.69)
    PASS macro lead at slow at most 0.90 ns
    PASS macro lead at fast 0.303 to 0.334 ns (at least 0.29)
    All clock checks passed
    the clock check failed on the placed layout, as it must
    PASS router_drc: no marker
    PASS routed_slack: Functional mode, routed, setup at the slow corner: worst slack 0.050 ns, allowed 0.000 ns
    PASS routed_slack: Functional mode, routed, hold at the fast corner: worst slack 0.077 ns, allowed 0.000 ns
    XCHECK PASS: 57 signals known in 210 clk cycles from reset, 200 after both, 12 memory probes
    PASS the sign-off in build/signoff/vdu175-base timed this layout's build/vdu175/layout/final.def
    0 failures
    the views check failed on the missing pin and arc and on the unknown port, as it must
    the views' timing check failed on the old extraction, as it must

The same checks passed on the 150 MHz base with release 1.2's figures
(placed -0.100 ns against -0.333 ns allowed, skew 0.274 ns at slow, macro
lead 0.737 to 0.798 ns, ECO room 2.224 ns, routed setup +0.260 ns and hold
+0.057 ns). Scan shift passed through all sixteen chains on each layout
(16,327 flops at 150 MHz and 16,965 in the grade's base; every chain's bits
shifted out in order). On each
ECO revision the clock check, router check, scan shift, four-state check,
equivalence of the routed netlist with the patched RTL (EQUIVALENT, exit 0)
and the views' checks passed as well.

Release 1.2
===========

Release 1.2 is commit ff934fa. It ships the layouts of release 1.1 byte for
byte (the same final DEF of both revisions) and changes how the flow times
them and how the hand-off views are extracted and checked: the routed design
and the views' SPEF are extracted as the sign-off extracts them and timed in
the sign-off's timer, one session for each mode and corner; ``make
check-views`` times each corner's views flat and as a model against the
sign-off's run of the same layout; the placed check judges each sign-off
mode against 5% of its period. ``signoff/pending`` is empty.

A fresh clone of the commit beside the locked limits, with an empty build
folder, ran ``make signoff`` whole: synthesis of both revisions, both
layouts to GDS, the whole sign-off of each revision followed by all our own
checks, and each revision's views with their checks. It took 63 minutes
(twelve sign-off jobs, the layout on eight cores) and ended with status 0.
Then ``signoff run signoff/vdu.toml --release`` and the same with ``-D
variant=eco`` ran, each with its own ``--out``, in 20 minutes each. No
figure moved from release 1.1, so ``runs/signoff.csv`` is not recorded
again.

Sign-off verdicts of ``make signoff``::

    SIGNOFF PASS vdu-base: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS vdu-eco: 32 passed; not applicable: levels, faults

Release verdicts::

    SIGNOFF PASS vdu-base: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS vdu-eco: 32 passed; not applicable: levels, faults

Our own checks on the base::

    PASS placed_setup: Functional mode, slow corner, placed: worst slack -0.100 ns, allowed -0.333 ns
    PASS placed_setup: Shift mode with scan_en free, slow corner, placed: worst slack 6.314 ns, allowed -1.000 ns
    PASS clk skew at slow 0.274 ns (insertion 2.528 to 2.801 ns)
    PASS macro lead at slow 0.737 to 0.798 ns (at least 0.69)
    PASS setup slack at u_regs.rdata_hold*/D: 2.224 ns over 24 pins (at least 1.00)
    All clock checks passed
    PASS router_drc: no marker
    PASS routed_slack: Functional mode, routed, setup at the slow corner: worst slack 0.260 ns, allowed 0.000 ns
    PASS routed_slack: Functional mode, routed, hold at the fast corner: worst slack 0.057 ns, allowed 0.000 ns
    SCAN SHIFT PASS: 16 chains
    XCHECK PASS: 57 signals known in 210 clk cycles from reset, 200 after both, 12 memory probes
    PASS the sign-off in build/signoff/vdu-base timed this layout's build/layout/final.def
    0 failures
    the views check failed on the missing pin and arc and on the unknown port, as it must
    the views' timing check failed on the old extraction, as it must

The routed-slack check reads all six corner and check sections, which agree
with the sign-off's figures. The views' check passed 174 lines on each
revision, among them every port group's slack at three corners, flat and as
a model. On the ECO revision the clock check (skew 0.274 ns), router check,
scan shift, four-state check, equivalence of the routed netlist (EQUIVALENT,
exit 0) and the views' check passed as well.

Release 1.1
===========

Release 1.1 is commit b3dbaf6. It changes the flow only (record *Power and
area recovery, route-3 and eco-2*); the RTL, the testbench, the ports, pins
and outline are those of release 1.0.

A fresh clone of the commit beside the locked limits, with an empty build
folder, ran ``make gds eco-gds`` (both revisions to GDS, the ECO rerun on the
new base), then our own checks of ``make signoff`` (``check-clock``,
``check-clock-fails``, ``check-route``, ``scan-shift``, ``x-check`` and
``eco-checks``), which all passed, and then ``signoff run signoff/vdu.toml
--release`` and the same with ``-D variant=eco``, each with its own
``--out``. The base took 21 minutes and the ECO 22 with twelve jobs, and
both pass every release bar, the goals on power and cell area among them
(151.97 and 151.99 mW, 2,078,274 and 2,081,188 um2). The sign-off's record of the new figures had been written before
from the recovery commit's layout with ``--record`` on the checks that move
them, and the clone took that commit. The whole sign-off without
``--release`` was not run again from the clone, since the release runs make
every one of its checks::

    SIGNOFF PASS vdu-base: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS vdu-eco: 32 passed; not applicable: levels, faults

Our own checks on the clone's base::

    PASS clk skew at slow 0.274 ns (insertion 2.528 to 2.801 ns)
    PASS clk skew at fast 0.198 ns (insertion 1.111 to 1.309 ns)
    PASS macro lead at slow 0.737 to 0.798 ns (at least 0.69)
    PASS setup slack at u_regs.rdata_hold*/D: 2.224 ns over 24 pins (at least 1.00)
    All clock checks passed
    the clock check failed on the placed layout, as it must
    PASS router_drc: no marker
    OPEN routed_slack: worst slack -0.010 ns, listed in signoff/pending
    XCHECK PASS: 57 signals known in 210 clk cycles from reset, 200 after both, 12 memory probes

The ECO's clock check, router check, scan shift, four-state check and
equivalence check passed as well (eco-2 in the ECO's record).

Release 1.0
===========

Release 1.0 is commit d5c3a2f. Its design files equal those of commit 111c656,
from which the figures below were first taken; the two differ only in records
and in the width of the picture. Both revisions were judged twice from a clean
checkout, once by ``make signoff`` and once against the release bars.

Whole sign-off of 111c656
-------------------------

``make signoff SIGNOFF_ARGS=--record`` ran in a clean checkout of commit
111c656 with an empty build folder. It synthesized both revisions, built the
base to GDS (route-2), ran the ECO stage on it (eco-1), gave each revision the
whole sign-off and then ran our own checks. It took about 60 minutes with
twelve sign-off jobs, and wrote the figures now in ``runs/signoff.csv``.

Sign-off verdicts::

    SIGNOFF PASS vdu-base: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS vdu-eco: 30 passed; not applicable: lock, levels, faults, record

Lock is not applicable outside the project's working copy, and record because
the run wrote the record. The ECO's frozen check passed with its ports, pins,
pin order, outline, placement and clock tree against route-2, and its goal
on added plus moved cells (100 of at most 250).

Our own checks on the base::

    OPEN clk skew at slow 0.417 ns (insertion 2.380 to 2.797 ns) (listed as clock_skew)
    PASS clk skew at fast 0.234 ns (insertion 1.103 to 1.337 ns)
    PASS macro lead at slow 0.761 to 0.826 ns (at least 0.69)
    PASS below u_cfg_port.u_hold_gate.u_cell 13 free leaf slots (at least 10)
    PASS below u_regs.u_rdata_gate.u_cell 32 free leaf slots (at least 12)
    PASS below u_read_sequencer.u_info_gate.u_cell 20 free leaf slots (at least 12)
    All clock checks passed but 1 open ones listed in signoff/pending
    the clock check failed on the placed layout, as it must
    PASS router_drc: no marker
    XCHECK PASS: 57 signals known in 210 clk cycles from reset, 200 after both, 12 memory probes

The scan shift passed on all sixteen chains of both revisions, and the ECO's
clock check, router check, four-state check and equivalence check passed as
listed in the ECO's record. The FAIL lines of the log are those of the checks
that must fail on a bad input (the placed layout, a report with a marker).

Release bars of d5c3a2f
-----------------------

A clean checkout of d5c3a2f beside the locked limits, with an empty build
folder, ran ``make gds eco-gds`` (both revisions to GDS, four minutes on eight
threads) and then ``signoff run signoff/vdu.toml --release`` and the same with
``-D variant=eco``, each with its own ``--out``. The base took 20 minutes and
the ECO 22 with twelve jobs::

    SIGNOFF PASS vdu-base: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS vdu-eco: 32 passed; not applicable: levels, faults

At a release the mutants count the design's own bench alone, which is the only
bench that this project gives the sign-off, and the DRC deck's extra rules are
left out over 10,000 cells, as ``[decks]`` sets on every run. Nothing failed, so
no bar needed a fix. The figures equal those of the whole sign-off above:

==========================  ================  ================
figure                      vdu-base          vdu-eco
==========================  ================  ================
setup, slow (func)          +0.040265 ns      +0.040266 ns
hold, fast (func)           +0.013399 ns      +0.013399 ns
power on the workload       172.37 mW         172.40 mW
cell area                   2,218,285 um2     2,221,384 um2
mutants, all                29 of 30 (96.7%)  29 of 30 (96.7%)
mutants, control            19 of 20 (95%)    19 of 20 (95%)
cells added / moved                           100 / 0
==========================  ================  ================

The release bars do not read the clock plan's 0.3 ns skew, which is our own
check and stays open under the project's own key ``clock_skew`` (the sign-off's
``clock_skew_ns`` is 0.427 ns on both revisions). Both revisions are released
as 1.0 with that item open.
