=======================
Verification of the RTL
=======================

The sign-off's function checks were run on the RTL of commit 0c18741 with the
testbench of the following commit, as ``signoff run signoff/vdu.toml --only
bench,mutants,coverage``. All three pass.

===========================  =========  ==========
figure                       value      bar
===========================  =========  ==========
cycles per detection         32.0       at most 32
largest latency (cycles)     85         at most 93
latency of a lone detection  73
lines covered                100%       90%
branches covered             99.7%      90%
mutants caught               29 of 30   26 of 30
control mutants caught       19 of 20   14 of 20
bench time, ten runs         5.8 s      40 s
===========================  =========  ==========

The two lines not covered are the ``test_mode`` arms of the reset
synchronizer, which the functional bench never takes.

Mutants
=======

The first draw left five survivors. Three got better tests:

- A write to any other address must leave DROPPED_BEATS and EARLY_HEADERS
  unchanged (a clearing write decoded on every address survived).
- A requester may hold ``cfg_req`` for up to 60 cycles after ``cfg_ack``. The
  held access must happen once and the next access must return its own data
  (a second launch while ``cfg_ack`` was still high survived).
- A port reset that falls while a request is held must lower ``cfg_ack`` by
  the second ``cfg_clk`` edge (``block_n`` stuck at 1 survived).

Two survivors remain, and we found no input sequence through which they reach
a port:

- ``g_lane[3].u_lane.u_peak_tracker.square_valid`` stuck at 1.
- ``g_lane[1].u_lane.u_fft.u_stage5.line_valid`` stuck at 1.

Both only add peak updates in cycles where the true tag is invalid. Every
frame is 32 valid cycles in a row, the peak tracker loads unconditionally at
position 0, and the fold selector samples every lane's peak in the cycle of
lane 0's ``peak_valid``. An added update therefore falls before position 0,
where it is overwritten, or after the sampling cycle. The sign-off's proof of
both ran out of time, so they count as survivors and are listed here as a
known weakness of the bench, not as proved equivalent.

We tried both again. The reasoning above still holds with a main reset in
mid-frame and with any idle gap between frames, because a lane's clock
restarts with a new frame at position 0. Copies of the RTL with each mutation
pass all eleven bench runs in the simulator, ``handshake_reset`` included. A scan-mode input does not help
either: with ``scan_en`` at 1 every clock gate is open and the peak register
loads each cycle in both designs.

``tools/mutant_equiv.sh peak3`` and ``tools/mutant_equiv.sh fft1`` then try the
proof. The script sets the mutation as a parameter of the shared module for
the one lane, synthesizes the copy and proves the netlist equal to the copy's
own RTL. It then checks the netlist against the unmutated RTL after a reset of
both domains with ``scan_en`` and ``test_mode`` held low. Every start of the
mutant must act as some start of the RTL. A third copy whose VERSION reads
revision 2 serves as the bad input. Each check against the unmutated RTL had
one thread and 1,200 s.

==================  ================  =================================
copy                against own RTL   against the unmutated RTL
==================  ================  =================================
peak3               equal             no answer, time limit
fft1                equal             no answer, time limit
VERSION revision 2  equal             no answer, time limit
==================  ================  =================================

With both designs started from the reset instead, all three copies were
reported different at ``cfg_rdata[19]``. That register has no reset, so the
difference is its start value and not the mutation. The check therefore
neither proves the two mutants nor finds the known difference of the bad
copy within the limit, and both mutants stay survivors. A longer limit, more
threads, or a proof taken lane by lane with the frame timing as an
assumption are still open.

Register access across a main reset
===================================

Review row D-1 had no run that isolated the window between the service of a
register access and its acknowledge. Before the fix a main reset cleared
``ack_level`` while the port still held ``req_level``, so a request served in
the last cycles before the reset was served again after it. Run
``handshake_reset`` now covers that window. It makes a CONFIG write, a CONFIG
read and a DROPPED_BEATS clear while ``rst_n`` falls for four cycles, in steps
of a third of a ``clk`` cycle from 2.7 cycles before to 5 cycles after the
``cfg_clk`` edge that takes ``cfg_req``. The 24 steps are run twice for each
access, 144 accesses in all, and the port reset stays high.

The bench puts the serving edge at the third ``clk`` edge after that
``cfg_clk`` edge and the reset at the third ``clk`` edge with ``rst_n`` low,
as *VDU specification*, sections Register crossing and Resets, give them. An
access served at or before the reset edge must then act as served before the
reset:

- a write leaves CONFIG at its reset value,
- a read returns the CONFIG value from before the reset,
- a clear leaves DROPPED_BEATS counting all 12 channel beats sent after the
  reset.

A later access must act as served after the reset. Every access must give
exactly one ``cfg_ack`` pulse, and the next access (a VERSION read) must
return its own data. Where either edge meets a ``clk`` edge both outcomes are
accepted. The run fails if no access of a kind was served within two cycles
before the reset.

We ran ``tools/sim_bench.sh handshake_reset``, with and without
``SIMULATOR=verilator``, here and in a copy whose RTL has the fix reverted
(the handshake levels reset by the main reset again).

=============  ========================  ============================
RTL            simulator                 Verilator
=============  ========================  ============================
current        pass, 0.9 s               pass, 0.5 s
fix reverted   fail, 32 of 144 accesses  fail, stops at the first miss
=============  ========================  ============================

With the current RTL 102 accesses were served before the reset (56 of them
within two cycles of it), 41 after it, and one met a ``clk`` edge. With the fix
reverted the misses fall where the reset takes hold 0 or 1 cycles after
service (12 writes, 8 reads, 12 clears)::

    BENCH FAIL at 23415.542 ns: CONFIG 00000001 after a write of 1 served before a reset 0 cycles after it
    BENCH FAIL at 25662.262 ns: DROPPED_BEATS 10 after a clearing write served before a reset 0 cycles after it, 12 beats after the reset (1 after cfg_ack)
    BENCH FAIL at 27888.922 ns: CONFIG read returned 00000003 with CONFIG at 1, served before a reset 0 cycles after it
    BENCH FAIL at 34448.542 ns: CONFIG 00000002 after a write of 2 served before a reset 1 cycles after it

The acknowledge stayed single in the reverted copy, so the second service
shows only in the data. Note that the run derives the serving edge from the
synchronizer depth, so a change to the register crossing needs the run
changed with it.

Other benches
=============

- The testbench also passes at two lanes (64.0 cycles per detection, largest
  latency 117 against 125) in the simulator and in Verilator.
- The FFT unit test passes 120 frames, with gaps of 0 to 16 idle cycles
  between frames and back to back.
- The model's self-test passes 672,508 checks against a floating-point DFT
  and the width bounds.

Not run yet: the bench on the synthesized and routed netlists (gate-level
simulation from random start states), which the sign-off runs once the
design is routed.

Functional ECO
==============

The ECO revision runs the base bench unchanged, in the sign-off and in our
own runs, and six blanking runs of its own, which ``make eco-bench`` runs in
the simulator at four and two lanes. The blanking runs are compiled only
where ``VDU_BLANK_RUNS`` is defined: with them, Verilator's build of the
bench grew from 9 to 69 MB of C++ and took about 45 minutes, so they stay out
of the sign-off's bench. The bench reads VERSION
once at start-up and accepts revision 0x01 or 0x02, with every other field
checked as before. Reserved addresses are tested at 0x0018 and the other
unmapped addresses on both revisions, and 0x0014 is tested as reserved only
on revision 0x01, so the base runs never blank a channel on the ECO
revision. The only writes of 0x0014 in a base run are the held writes in
``reset_both`` below, which are made with the unit empty and cleared before
the next detection.

The bench's model takes one mask per detection and zeroes I and Q of the
blanked channels before rotation, as the reference model does. A run that
cannot tell from the ports which mask a detection takes fixes the order with
backpressure or from the register crossing's timing, as listed below.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it checks
   * - ``blank_single``
     - Each channel blanked alone, one after another, with three detections
       whose result tells that channel from no mask and from every other
       single channel, and one detection with only the blanked channel
       nonzero. Every write carries noise in bits 31:12 and is read back,
       and VERSION must read revision 0x02.
   * - ``blank_all``
     - All twelve channels blanked at each ND_CODE, where the result must be
       the range bin, ``u`` of fold 0 and zeros (the bench's model is held to
       that too), then every channel but one, told from its neighbours, then
       40 blanked detections with gaps and ``res_ready`` at random.
   * - ``blank_write_slot``
     - A write meets detection A, sent into an empty unit, at a serving edge
       swept from before A's first pass to the end of its slot (three rounds
       near the first pass). A keeps the old mask if the write is served at
       or after its first pass, and B, whose last beat follows ``cfg_ack``,
       takes the new one. The run fails if the sweep misses the edge of A's
       first pass, the edge before it, or A's slot, and at two lanes the
       time between the passes.
   * - ``blank_queue_full``
     - With ``res_ready`` low, STATUS at four FIFO entries before and after,
       two writes are made with 8 and then 256 detections queued (two more
       wait at the port). The four results in the FIFO keep the old mask and
       every queued detection takes the second write.
   * - ``blank_reset``
     - A main reset clears the field and loses the queued detections, the
       first detection after it uses 0, and a write served first reaches
       the next detection. A port reset alone, also with detections queued,
       leaves the field, and both resets clear it.
   * - ``blank_cases``
     - 68 detections from the reference model (tests/cases/blank_*.hex,
       written by model/gen_blank_cases.py): single channels, all twelve,
       all but one, whole transmitters and receivers and random masks. Each
       is checked against the bench's model and then sent.

The serving edge in ``blank_write_slot`` is the third ``clk`` edge after the
``cfg_clk`` edge that takes ``cfg_req`` (as in ``handshake_reset``), and A's
first pass starts at the edge after its last beat, as *VDU specification*,
section Latency budget, counts it for an empty unit. The interface leaves
A's mask free in that window, so this part of the run rests on the
specification's timing. Where the two clocks' edges meet, either mask is
accepted.

=========================================  ==========  ==========
``blank_write_slot``                       four lanes  two lanes
=========================================  ==========  ==========
A kept the old mask                        38          72
A took the new mask                        8           7
either accepted (edges met)                1           0
served at A's first pass                   3           4
served one edge before it                  3           4
served inside A's slot                     35          68
served between the passes                              42
=========================================  ==========  ==========

The table gives the simulator's counts. Verilator draws other random
numbers from the same seeds and gave 3, 3 and 35 (69 and 43 at two lanes)
for the edges and the slot. In ``blank_queue_full`` the second write
changed 242 of the 256 queued results against the old mask in the
simulator, and 250 and 249 in Verilator.

Requests held through a port reset
----------------------------------

``reset_cfg`` and ``reset_both`` now also hold ``cfg_req`` high through the
reset, for a CONFIG write and a CONFIG read with the reset falling in each
``cfg_clk`` cycle of the handshake. With both resets the main reset ends
before the port reset or about 30 to 50 ``clk`` cycles after it. After the
release exactly one ``cfg_ack`` must come, with both resets only once the
main domain is out of reset, and at most one before it. The write must
take effect and the read must return CONFIG as it is after the reset. On
the ECO revision ``reset_both`` also holds a write of 0x0FFF to
CHANNEL_BLANK through both resets, which must read back 0xFFF. Of the 20
held requests in each run, 14 had been acknowledged before the reset, and
that request got its second acknowledge after the release, as a new access.

Results
-------

The runs were made with ``tools/sim_bench.sh``, ``DESIGN=eco/design.json``
for the ECO revision, after ``make eco-rtl``.

===============================  ==================  ==================  ==================  ==================
bench on RTL                     simulator, 4 lanes  simulator, 2 lanes  Verilator, 4 lanes  Verilator, 2 lanes
===============================  ==================  ==================  ==================  ==================
base list (11 runs), base RTL    11 pass             11 pass             11 pass             11 pass
ECO list (17 runs), ECO RTL      17 pass             17 pass             17 pass             17 pass
===============================  ==================  ==================  ==================  ==================

The figures are unchanged: 32.0 and 64.0 cycles per detection, largest
latency 85 and 117 cycles.

The model's self-test passes 673,729 checks. Its ``slot_masks`` now takes
the main resets, which clear the field: a write served at a reset's edge is
lost, and a detection that starts after a reset takes 0 until the next
write. With the old function the five new checks give three misses.

Runs that fail on bad input
---------------------------

Each new run fails on the base RTL, and copies of the RTL with one line
broken fail the runs that check that line. These were run in the simulator
only, and counts are misses at four lanes unless given.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - RTL
     - result
   * - base RTL
     - All six runs fail, with 48, 86, 93, 258, 7 and 67 result mismatches,
       and CHANNEL_BLANK reads 0.
   * - mask gate shifted by one channel
       (``tag_b_select & ~{slot_blank[10:0], slot_blank[11]}``)
     - All six fail, with 48, 24, 94, 257, 7 and 59 misses.
   * - channel store fed from the field instead of ``slot_blank``
     - ``blank_write_slot`` fails with 25 of 97 results wrong at four lanes
       and 54 at two. The other runs pass.
   * - ``slot_blank`` loaded at every pass
     - ``blank_write_slot`` fails at two lanes (41 misses) and passes at
       four, where one pass is the whole detection.
   * - main domain serving during its reset (``serve`` without ``rst_n``)
     - ``reset_both`` fails in the held requests only, on both revisions,
       with 9 early acknowledges, 3 writes lost and 0x0014 reading 0 after
       the held 0x0FFF.

Open points
-----------

- Coverage and mutants were not run on the ECO RTL.
- The held requests of ``reset_cfg`` have not yet been seen to fail on a
  bad input of their own. The broken copy above fails only the part in
  ``reset_both``.
- The bench does not hold a clearing write to a counter through a port
  reset. Such a request can be served before the reset and again after it,
  and *VDU interface* does not say whether that counts as serving it once.


Compact derivative VDU-C
========================

The sign-off's function checks on ``vduc-base`` (RTL of commit cc34b64 with
``VDU_HQ_MACRO``) pass with lines at 100% and branches at 99.71% (the two
``test_mode`` arms of the reset synchronizer, as in the 150 MHz grade), and
mutants at 93.3% (28 of 30) and 90% of the control ones (18 of 20). Our own
bench (``tests/vduc/vduc_compare_tb.sv``) also runs under coverage and
mutants, built from the ports alone, because the mutants' netlist is
flattened and has no inner names. It kills nothing more in this draw. The
four survivors change nothing at the ports, and each gets a test in our own
bench in the simulator, with probes, and a copy in ``tests/cases/`` that the
test fails (``make vduc-flag-fails``):

===============================================  ==============================================  =====================================
survivor                                         what it changes                                 test that fails on its copy
===============================================  ==============================================  =====================================
``vdu_header_queue.sv:57``, ``capture_enable``   the capture register reloads in every cycle,    the head flag falls only at a pointer
stuck at 1                                       from a DOUT that holds between reads; only      move or a header for the head slot
                                                 the flag sees it                                (``hq_capture_always``)
``vdu_header_queue.sv:52``, the read request     the macro is read in every other cycle; the     every macro read follows a pointer
stuck at 1                                       reads return the head slot's latest data        move or head slot header of its own
                                                                                                 (``hq_read_always``: 3,969 reads
                                                                                                 for 217 causes)
``vdu_peak_tracker.sv:40``, lane 3               lane 3's tracker also loads in idle cycles;     each lane's tracker takes exactly 32
``square_valid`` stuck at 1                      the frame's bin 0 resets the peak, and only     bins a pass (``lane3_square_valid``)
                                                 lane 0's ``peak_valid`` is read
``vdu_fft_butterfly.sv:72``, lane 1 stage 5      extra valid words around a frame, with the      each lane's FFT gives exactly 32 bins
``line_valid`` stuck at 1                        same idle loads in lane 1's tracker             a pass (``lane1_line_valid``)
===============================================  ==============================================  =====================================

The two lane copies approximate their mutants: the lane 3 copy forces the
tracker's input valid high, and the lane 1 copy adds a parameter through the
FFT. The sign-off's own figures keep the four survivors, since its mutant
check sees only the ports.

Macro read rule
---------------

The read rule of our bench compares the header macro's reads with their
causes, the pointer moves and the headers written to the slot under the
pointer. Its probe build passed the DR-21 run in the simulator (10 reads for
11 causes) and failed it in Verilator (10 reads for 9). We logged
``macro_ren``, ``read_slot``, ``header_write``, ``header_slot``,
``head_valid`` and the rule's cause flag at every edge of that run at four
lanes in both simulators. From the edge that arms the bench (28) to the end
the two logs are the same, apart from unknowns that Verilator reads as 0.
Both have reads at edges 82, 99, 131, 163, 195, 490, 522, 554, 556 and 586.
The RTL therefore reads the same in both, and the fault was in the rule:

- At edge 553 the pointer moves to slot 7 in the cycle in which a header for
  slot 7 arrives. The move's read is issued at once and the header waits a
  cycle, so it needs a read of its own (edge 556), as *VDU specification*,
  section Reads and writes, asks. The rule took the two as one cause. The
  ten reads answer eight pointer moves and two head slot headers (edges 80
  and 553).
- The rule counted from time zero. In the simulator ``read_slot`` is unknown
  until the reset, and the rule's ``!==`` took its change from the rule's
  initial 0 to X (edge 1) and from X to 0 in the reset (edge 12) as two
  moves. Verilator has no unknowns and counted neither. In the simulator
  these two hid the lost cause.

Neither is a race, and no read of the RTL lacks a cause. The rule now counts
from the edge that arms the bench, counts a move and a head slot header in
the same cycle as two causes, and requires every read to take a cause of its
own one to three edges before it, the oldest first. Three edges is the
longest case in the specification's table: a header write asserted in cycle
W is seen by the bench at edge W+1 and, after a one-cycle wait, read in the
macro at edge W+4. A read without a cause fails the run with its edge, so a
single extra read is caught even in a run such as ``head``, where 217 causes
give 210 reads and the count alone leaves room for seven.

The copy ``tests/cases/hq_read_after_reset.patch`` resets ``read_owed`` to 1
and so reads the macro once after reset and never again without cause. Its
result beats equal the 150 MHz RTL's on the ``head`` run. ``make
vduc-flag-fails`` runs it and the good RTL in both simulators, and requires
the same DR-21 counts from both (1 min 25 s on three cores for the whole
target). With the old rule the target fails on both DR-21 runs ("the macro
read counts of the lanes 4 DR-21 run differ between the simulators") and on
the copy. The read counts, as reads for causes:

======================  ==============  ==============  ==============  ==============
run                     simulator,      Verilator,      simulator,      Verilator,
                        old rule        old rule        new rule        new rule
======================  ==============  ==============  ==============  ==============
DR-21, four lanes       10 for 11       10 for 9, fail  10 for 10       10 for 10
DR-21, two lanes        9 for 11        9 for 9         9 for 9         9 for 9
``head``, four lanes    210 for 216     210 for 214     210 for 217     210 for 217
``head``, two lanes     210 for 216     210 for 214     210 for 217     210 for 217
read after reset,       11 for 11       12 for 9, fail  11 for 10,      11 for 10,
DR-21, four lanes                                       fail            fail
======================  ==============  ==============  ==============  ==============

The copy fails the DR-21 run in both simulators with the same lines::

    VDUC FAIL at cycle 709: 11 macro reads, more than the 10 pointer moves and head slot headers
    VDUC FAIL at cycle 709: 1 macro reads with no pointer move or head slot header 1 to 3 cycles before, the first at cycle 32

The old rule passed this copy in the simulator. On the ``head`` run the copy
fails only the second rule (211 reads for 217 causes), at cycle 7969 in the
simulator and 7990 in Verilator.
``hq_read_always`` gives 3,969 reads for 217 causes, 3,760 of them without
a cause, in the simulator, and 3,980 and 3,771 in Verilator. The random runs
pass in both with 686 to 725 reads for up to four more causes, and their
counts differ between the simulators because the random numbers do.

Cycle count of our bench
------------------------

The monitor of our bench stepped the shared cycle count at the rising edge,
and the other blocks and the main process read it at that same edge, in an
order each simulator chose. The slot waits read it before the step in both
simulators, and the pointer probe read it before the step in Verilator and
after it in the simulator. The ``head`` run's waits from a detection's last
beat therefore measured 1 and 33 edges where the probe build waits 2 and 34,
and the check that holds the port-only build's fixed waits to the probe
build's passed while the port-only build sent that run's headers one cycle
earlier.

The count now steps at the falling edge, half a cycle from every reader, so
all blocks read the number of the current rising edge at that edge and in the
skew after it. The read rule uses it in place of its own count. The fixed
waits are now 2 and 34 edges. A wait of 1 left in the bench fails the probe
build's ``head`` run 34 times ("slot 18 reached position 0 of pass 0 after 2
cycles, the port-only build waits 1"), which the old count passed.

The ``head`` run sends a header to meet the release of the slot before it at
offsets around slot cycle 11, the cycle in which *VDU specification*, section
Queue and slots, releases a slot in its last pass. The header beat now goes
in slot cycle 11 + offset, so that at offset 0 the edge that takes it also
moves the pointer, and the sweep runs from 8 cycles before the move to 8
after. The probe build sent it in slot cycle 12 + offset. Its 51 sweep
headers now go one edge earlier, at the port-only build's edges, which do not
move (at four lanes in the simulator the first at edge 2776, was 2777, and
the last at 7842, was 7843). The burst headers and the DR-21 run keep their
edges.

We bound a header logger beside the beat logger for one run of ``head`` and
``dr21`` at four and two lanes, in both builds and both simulators (not
kept). All 16 runs pass, and in each simulator the two builds take every
header at the same edge and give the same beat log.

=======================================  ========================  ========================
``head`` run                             before                    after
=======================================  ========================  ========================
fixed waits, four and two lanes          1 and 33                  2 and 34
sweep header, probe build                slot cycle 12 + offset    slot cycle 11 + offset
sweep header, port-only build            slot cycle 11 + offset    slot cycle 11 + offset
distance from the move, simulator        -7 to 9                   -8 to 8
distance from the move, Verilator        -6 to 10                  -8 to 8
macro reads for causes, good RTL         210 for 217               207 for 214
``hq_read_after_reset``                  211 for 217               208 for 214
``hq_read_always``, simulator            3,969 for 217             3,969 for 214
=======================================  ========================  ========================

The end-of-run lines, read at an edge by the main process, now give one
cycle more (the read-after-reset copy fails DR-21 "at cycle 710", was 709).
``make vduc-compare`` passes 34 of 34 beat logs and ``make vduc-flag-fails``
passes, with the DR-21 counts unchanged (10 for 10 and 9 for 9) and the same
in both simulators.

Open points of the derivative
-----------------------------

- The probe build runs in Verilator only in ``make vduc-flag-fails`` (DR-21
  at four and two lanes, ``head`` at four). ``make vduc-compare`` runs the
  simulator alone.
- A read that falls within three edges of a cause already answered by an
  earlier read is not caught, because the causes of a merged read stay in
  reach.
- The port-only build runs only in the sign-off, and no target compares its
  header edges with the probe build's. The probe build's check of each fixed
  wait stands in for that.
- The random runs reach the write register's hazards rarely (11 to 22 waits
  and 25 or 26 headers at the head slot a run). The ``head`` and ``dr21``
  runs aim at them.
- The locked testbench's ``+seed`` hardly changes its stimulus in the
  simulator; its workload runs with seeds 1 and 5 gave the same result words
  one cycle apart.

Port outcomes around a port reset, release and STATUS
------------------------------------------------------

A top-level RTL simulation of the ECO revision at four and two lanes, run
outside the project's testbench, found no wrong result, lost or doubled
detection, hang or broken handshake at the rated clocks. It did show seven
places where the documents left an outcome at the ports open or stated it
wrongly. They were corrected in the documents alone. No RTL, constraint or
layout changed, and no test was added for these cases.

The one case with a wrong read needs ``clk`` stopped during ``cfg_rst_n``. A
write of 0 to CONFIG was in flight, and ``clk`` stopped just after the first
flop of ``u_req_sync`` had taken ``req_level``. ``cfg_rst_n`` was low for
100 ns with ``cfg_clk`` running, the requester lowered ``cfg_req``, and
``clk`` restarted 137 ns after the release. The main domain then served the
abandoned write (ND_CODE became 0) and raised ``ack_level`` for one cycle,
and that stale level acknowledged the next read of VERSION. With ``clk`` at
7.2 ns it returned 0x0000_0000, and at 6.666 ns ``cfg_rdata`` was loaded
3.1 ns after ``rdata_hold``, against about 43 ns in normal service. With
``clk`` running through the same reset the write was abandoned and VERSION
read correctly. The handshake flops of the main domain take ``cfg_rst_n``
only through ``u_handshake_reset``, whose stages are plain flops on ``clk``.

=============================  ===========================  ==================================
outcome                        documents before             documents now
=============================  ===========================  ==================================
``cfg_rst_n`` and ``clk``      four ``cfg_clk`` cycles      also three cycles of a running
                               with ``cfg_clk`` running     ``clk``
``cfg_ack`` in a port reset    held low                     low from the second ``cfg_clk``
                                                            edge, can rise at the first
request acknowledged before    at most one pulse            served and acknowledged again
a port reset, held high                                     as a new request
release of a detection         after the last channel read  twelfth ``clk`` edge after the
                                                            edge that starts the last pass
STATUS occupancy               at the serving edge          commits from two edges earlier
``cfg_clk`` between accesses   not stated                   may stop with ``cfg_rst_n`` high
outline in the integration     about 2.69 × 1.49 mm         2755.20 × 1527.12 µm
notes
=============================  ===========================  ==================================

The correction of the second row first reached the interface alone. The
specification's section Resets, subsection One domain alone, still said
that a port reset alone holds ``cfg_ack`` low, with no first-edge exception.
That sentence now says only that the access is abandoned and refers to the
interface's row for when ``cfg_ack`` is held low, so the rule is stated once.
