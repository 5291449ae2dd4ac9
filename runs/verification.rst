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
