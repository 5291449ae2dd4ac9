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
