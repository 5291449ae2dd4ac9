=================
VDU specification
=================

The velocity disambiguation unit (VDU) sits behind the CFAR block of our 77 GHz
corner radar. The radar transmits on four antennas in time-division MIMO, so
the Doppler bin of every detection is folded, and the twelve-channel virtual
array carries a phase that grows with velocity from one transmit slot to the
next. For each detection we test the four fold hypotheses, compensate that
phase, take a zero-padded angle FFT and keep the fold whose spectrum has the
strongest peak. The unit reports the range bin, the unfolded Doppler, the
angle bin, the peak power and the margin to the runner-up fold, one result
per detection.

The unit is one flat block in IHP SG13G2 with twelve single-port SRAMs. It
runs at 150 MHz and processes one detection every 32 cycles with four lanes.
Ports, stream formats and registers are specified in *VDU interface*. The
Python reference model is bit-exact with the RTL and is the authority on every
arithmetic detail below.


Signal processing
=================

Folds and phase
---------------

Virtual channel ``c = 3t + r`` belongs to transmitter ``t`` (0 to 3) and
receiver ``r`` (0 to 2). The Doppler FFT size is ``N_d = 32 << nd_code``
(32, 64, 128 or 256), where ``nd_code`` is the CONFIG field in force when the
header of the detection is accepted. It is stored with the header and used for
that detection only.

For Doppler bin ``k`` and fold ``m`` (0 to 3) we compute::

    k'    = k mod N_d
    u_raw = k' + m * N_d                      0 .. 4*N_d - 1
    u     = u_raw          if u_raw < 2*N_d
            u_raw - 4*N_d  otherwise          range [-2*N_d, 2*N_d)
    step  = u_raw << (3 - nd_code)            0 .. 1023
    p_c   = (t * step) mod 1024               phase of channel c

``step`` is the phase one transmit slot adds, in units of 2π/1024. Because
``N_d`` is a power of two from 32 to 256, ``u_raw * 256 / N_d`` is an exact
integer and the phase needs no rounding. ``u`` fits a 10-bit signed word since
``2 * N_d`` is at most 512.

Sine table and complex multiply
-------------------------------

The table holds 257 entries of a quarter wave in Q2.14::

    T[j] = floor(16384 * sin(2*pi*j/1024) + 0.5)      j = 0 .. 256

For a phase ``p`` (0 to 1023) with ``q = p >> 8`` and ``i = p & 255``:

===  ============  ============
q    C             S
===  ============  ============
0    T[256 - i]    T[i]
1    -T[i]         T[256 - i]
2    -T[256 - i]   -T[i]
3    T[i]          -T[256 - i]
===  ============  ============

Every rotation in the unit multiplies by exp(-jθ) with the same rounding::

    mul(re, im, p):  re' = (re*C + im*S + 8192) >> 14
                     im' = (im*C - re*S + 8192) >> 14

``>>`` is an arithmetic shift, so the rounding is half up. With ``p = 0``
(C = 16384, S = 0) the word passes exactly. The largest table magnitude
sqrt(C² + S²) is 16384 × (1 + 4.2e-5), which the bounds below include.

Rotator and FFT
---------------

The lane of fold ``m`` rotates channel ``c`` by its phase, ``x[c] = mul(I, Q, p_c)``,
and pads with ``x[12..31] = 0``. The FFT is radix 2, decimation in frequency,
five stages in place over 32 words. Stage ``s`` has half size
``D = 16 >> (s - 1)``, and for every block base and ``n = 0 .. D-1``::

    a = y[base + n]
    b = y[base + n + D]
    y[base + n]     = a + b
    y[base + n + D] = mul(a - b, n * 512 / D)

Stage 4 uses twiddle indices 0 and 256 (``W4^1 = -j``, which maps
``(re, im)`` to ``(im, -re)`` exactly) and stage 5 uses index 0 only, so only
the first three stages round. The output is ``y[p] = X[bitrev5(p)]``.

Stage 1 is pruned. Its inputs ``b`` are all zero, so its upper outputs are
the inputs and its lower outputs are ``mul(x[n], 32n)``.

Word widths
-----------

No word saturates, and none needs to. The input I and Q are 16-bit two's
complement, so the largest input magnitude is 32768 × sqrt(2) = 46341. A
rotation keeps the magnitude up to the table gain and half an LSB per
component. Each FFT output of stage ``s`` is a sum over the inputs of one
residue class modulo ``32 >> s``, and only inputs 0 to 11 are nonzero, so it
sums at most 1, 2, 3, 6 and 12 nonzero inputs after stages 1 to 5. The model
propagates these bounds exactly (``width_bounds``):

=============  ==========  ============  =====================
word           bound       width         magnitude limit
=============  ==========  ============  =====================
rotator out    46,344      17 signed     2^16 = 65,536
stage 1 out    46,344      17 signed     2^16 = 65,536
stage 2 out    92,688      18 signed     2^17 = 131,072
stage 3 out    139,033     19 signed     2^18 = 262,144
stage 4 out    278,066     20 signed     2^19 = 524,288
stage 5 out    556,127     21 signed     2^20 = 1,048,576
power P        3.093e11    39 unsigned   2^39 = 5.498e11
=============  ==========  ============  =====================

Each width is the smallest that holds its bound. The power
``P[b] = re² + im²`` is bounded by the squared magnitude, not by the squares of
two full 21-bit components, so 39 bits hold it although each product has 41
bits before the sum. P is above 2^38 in the worst case, so 39 bits are also
needed.

Peak, folds and result
----------------------

Each lane keeps the largest ``P[b]`` over ``b = 0 .. 31``, the smallest ``b``
on a tie. Note that the bins leave the FFT in bit-reversed order, so the
tracker must compare ``b`` on a tie rather than keep the first arrival.

The selector takes the fold with the largest peak (the smallest ``m`` on a
tie) as best, the largest peak of the other three folds as second, and the
margin ``M = P_best - second``, which is never negative. The result carries
``u`` and ``b`` of the best fold and the two powers in a shared exponent::

    E  = max(0, bitlength(P_best) - 17)     bitlength(0) = 0
    PM = P_best >> E
    MM = M >> E

Since ``P_best < 2^39``, E is at most 22 and fits 5 bits. ``M <= P_best``, so
MM fits 17 bits like PM. The result beat is laid out in *VDU interface*,
section Result beat.


Units and pipeline
==================

All units are clocked by ``clk`` except ``vdu_cfg_port``. ``LANES`` is the
sizing parameter, 4 as planned and 2 as the fallback. Each pass of a
detection tests ``LANES`` folds, and lane ``l`` tests fold
``m = pass * LANES + l``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - unit
     - job
   * - ``vdu_ingress``
     - takes beats, frames detections, allocates a queue slot at the header,
       writes the header queue and the channel write registers
   * - ``vdu_header_queue``
     - 256 entries of range (10 bits), k (8) and nd_code (2), one clock gate
       per entry
   * - ``vdu_channel_store``
     - twelve ``vdu_sram_256x32``, one write register per channel pair,
       per-macro address and control, DOUT capture registers, merged
       read-stream register
   * - ``vdu_read_sequencer``
     - queue pointers, 32-cycle slots, passes at two lanes, egress credits
   * - ``vdu_lane`` (× LANES)
     - ``vdu_rotator`` with ``vdu_sine_rom``, ``vdu_fft32``,
       ``vdu_peak_tracker``
   * - ``vdu_fold_selector``
     - best fold, margin, result word
   * - ``vdu_egress``
     - result FIFO of four entries
   * - ``vdu_regs``
     - register file, served from the synchronized handshake
   * - ``vdu_cfg_port``
     - register port front end and handshake levels (``cfg_clk``)
   * - ``vdu_sync``, ``vdu_reset_sync``, ``vdu_clock_gate``
     - two-flop synchronizer, reset synchronizer with test bypass, wrapper
       of ``sg13g2_slgcp_1``

Queue and slots
---------------

A detection holds its queue slot from its header until the last read (slot
cycle 11) of its last pass. The slot number is the SRAM address. The sequencer
runs 32-cycle slots, back to back while work is waiting. In slot cycle ``c``
(0 to 11) it reads channel ``c`` from SRAM ``c``, and positions 12 to 31 carry
zeros. A slot starts only when the egress FIFO has room for every result in
flight, so a stalled ``res_ready`` fills the queue and finally lowers
``det_ready``.

A write never stalls a read. A channel pair waits in its write register until
its macro is not being read, which is the next cycle or the one after. The next
write to the same pair comes at least seven cycles later, so the register is
always free in time.

The stream to the lanes
-----------------------

The merged read-stream register feeds one registered lane input register in
each lane. Every slot is 32 consecutive cycles with ``s_valid`` high and
``s_pos`` counting 0 to 31. Any number of idle cycles, or none, may separate
two slots.

=============  =====  ==========================================
signal         bits   meaning
=============  =====  ==========================================
s_valid        1      sample valid
s_pos          5      position in the slot (channel index below 12)
s_re, s_im     16     I and Q of the channel, 0 from position 12
s_k            8      Doppler bin, constant over the slot
s_nd_code      2      N_d code, constant over the slot
s_pass         1      pass number, 0 at four lanes
=============  =====  ==========================================

The range bin, k, nd_code, pass and last-pass flag of each slot travel to the
fold selector in a four-entry FIFO that is pushed when the slot's first sample
is at the lane input register and popped by the lanes' peak pulse. At two
lanes the selector holds the pass-0 peaks and decides at the last pass.

FFT pipeline
------------

``vdu_fft32`` is a single-path delay feedback pipeline that takes a new
transform every 32 cycles. Every sample carries a tag of its valid bit and its
position in the frame, and the delay lines shift on every clock whether the
sample is valid or not. A stage with half size ``D`` works from the tag of the
sample at its input:

- A sample whose position has bit ``D`` clear (an upper sample ``a``), or an
  idle sample, is written into the delay line. The stage sends out the word
  leaving the delay line.
- A sample with bit ``D`` set (a lower sample ``b``) meets its partner ``a`` at
  the delay-line output. The stage sends out ``a + b`` with the tag of ``a``
  and writes ``mul(a - b, n * 512 / D)`` with the tag of ``b``, where
  ``n = pos mod D`` comes from the tag of ``b``.

Within a frame the partner is always exactly ``D`` cycles old because frames
are contiguous. The last lower results of a frame leave the delay line in the
next ``D`` cycles whatever arrives then, and no counter is restarted by a frame
mark. Any idle gap between frames is therefore safe.

Stage 1 keeps ``mul(x[n], 32n)`` in a 12-word buffer written at positions 0 to
11 and read at positions 16 to 27, so it adds no delay. Stages 2 to 5 hold
8 + 4 + 2 + 1 = 15 words of delay line. Every valid bit and tag register has a
reset, and the data words need none.

The butterfly clears the lower-half bit of its output tag with
``in_pos & ~(5'(D))``. Without the outer parentheses the sign-off's reader of
the RTL takes ``~5'(D)`` as ``5'(D)``, while synthesis and both simulators
take it as written, and its register check then reported 44 position tags as
differing from the RTL. With the parentheses every reader agrees, and the
check passes with no register excepted. The synthesized netlist is the same
file either way (102,073 cells).

Throughput
----------

At four lanes a detection takes one slot, 32 cycles. At two lanes it takes two
passes back to back, 64 cycles. The input needs seven beats per detection, so
the slots, not the ingress, set the sustained rate.

Latency budget
--------------

The bound applies to a detection whose header meets an empty queue. It is
counted in ``clk`` cycles from the edge that accepts the last channel beat to
the edge that transfers the result, with ``res_ready`` held high. Such a
detection can still find the previous slot running, because a detection leaves
the queue at slot cycle 11 of its last pass while its slot runs to cycle 31.
Every change that adds a register updates this table.

The figures are counted from the RTL and match the testbench's measurement
(73 cycles alone, 85 at most behind a running slot, at four lanes).

=================================================================  ==========
step                                                               cycles
=================================================================  ==========
input register, commit and slot start                              1
wait for the running slot to end                                   0 to 12
address register, SRAM read, capture register                      3
merged read-stream register, lane input register                   2
rotator (phase and operands, products, rounding sum)               3
FFT to its first output (stage 1 to 5: 1, 8+3, 4+3, 2+1, 1+1)      24
the other 31 outputs of the frame                                  31
peak tracker (squares, sum, compare)                               3
fold selection and result word                                     4
egress FIFO and transfer                                           2
**total at four lanes** (limit 93)                                 73 to 85
second pass, two lanes only                                        32
**total at two lanes** (limit 125)                                 105 to 117
=================================================================  ==========

The write is never deferred here, since no read is left once the queue is
empty at the header.

Latency of the 175 MHz grade
----------------------------

The grade (define ``VDU_175``, ``clk`` at 5.714 ns) adds no register on a
detection's path, so its cycle counts are those of the 150 MHz design. The
locked testbench's latency run measures 85 cycles behind a running slot at
four lanes and 117 at two, which leaves 8 cycles of room at either count.

=================================================================  ==========
step                                                               cycles
=================================================================  ==========
input register, commit and slot start                              1
wait for the running slot to end                                   0 to 12
address register, SRAM read, capture register                      3
merged read-stream register, lane input register                   2
rotator (phase and operands, partial products, rounding sum)       3
FFT to its first output (stage 1 to 5: 1, 8+3, 4+3, 2+1, 1+1)      24
the other 31 outputs of the frame                                  31
peak tracker (squares, sum, compare)                               3
fold selection and result word                                     4
egress FIFO and transfer                                           2
**total at four lanes** (limit 93)                                 73 to 85
second pass, two lanes only                                        32
**total at two lanes** (limit 125)                                 105 to 117
=================================================================  ==========

The grade's registers:

- The rotator's four products are split on bits 6:0 and 14:7 of each
  magnitude. The eight partial products are registered in place of the
  products, and the rounding sum into the rotator's output register adds
  them directly, with a negated term taken as the complements of its two
  partials. It adds no cycle, and the lane's latency stays 61.
- Stage 2's constant twiddle products are split and registered the same
  way. It adds no cycle, and the FFT's latency stays 24.
- The read sequencer keeps its own copies of the queue's full and near-full
  flags for ``det_ready``, loaded like the flags, so that they can be placed
  at the ingress. They add no cycle.
- The ingress beat register loads every cycle, without its clock gate,
  because ``det_valid`` arrives too late for a gate that is clocked ahead of
  its registers, and a data enable would carry it to all 67 flops. Only
  ``beat_valid`` takes the accept, and every reader of the beat is
  qualified by it. It adds no cycle.
- The ingress registers its commit from the next state of the beat and
  framing registers, so that ``det_ready`` comes from flops through two
  gates. It adds no cycle, since the register holds what the gates gave
  before.
- Each of the header queue's 16 groups has its own copy of the low four
  select bits, loaded from the read slot with the shared select, and placed
  with the group's entries. It adds no cycle.

The testbench at 5.714 ns measures 73 cycles alone and 85 behind a running
slot at four lanes, 105 and 117 at two, with 32.0 and 64.0 cycles a
detection.


Memories
========

Each virtual channel has one RM_IHPSG13_1P_256x32_c2_bm_bist (416.64 ×
118.78 µm, 256 words of 32 bits) behind ``vdu_sram_256x32``. The wrapper ties
the pins that the unit does not use:

================================  ==========  ==================================
pin                               tie         reason
================================  ==========  ==================================
A_BM[31:0]                        all ones    whole words are written
A_DLY                             1           required by the macro datasheet
A_BIST_EN                         0           functional port selected
A_BIST_CLK, A_BIST_ADDR,          0           unused
A_BIST_DIN, A_BIST_BM,
A_BIST_MEN, A_BIST_WEN,
A_BIST_REN
================================  ==========  ==================================

A_MEN, A_WEN and A_REN are active high. Read data appears after the edge that
reads and holds until the next read, and the capture register takes it at the
following edge. The header queue is built from flops because the macros have
no spare bits.

Macro timing
------------

The figures below come from the vendor's Liberty models of the macro at the
slow corner (1.08 V, 125 °C) and the fast corner (1.32 V, -55 °C). They rest
on that model alone, so every figure derived from them is an estimate. We read them for clock and data transitions of 0.03 to 0.11 ns and, for
A_DOUT, loads of 5 to 34 fF. Times are in ns, and a negative setup means the
data may arrive after the edge.

===============  ==============  ============  ==============  ============
pin              setup slow      hold slow     setup fast      hold fast
===============  ==============  ============  ==============  ============
A_ADDR           -0.81 to -0.52  0.63 to 0.92  -0.26 to -0.15  0.26 to 0.36
A_DIN            -0.80 to -0.66  0.76 to 0.92  -0.24 to -0.19  0.29 to 0.34
A_MEN            0.25 to 0.52    0.30 to 0.45  0.11 to 0.23    0.13 to 0.20
A_WEN            0.24 to 0.51    0.30 to 0.45  0.11 to 0.23    0.13 to 0.20
A_REN            -0.14 to 0.19   0.34 to 0.48  -0.03 to 0.11   0.15 to 0.21
===============  ==============  ============  ==============  ============

The clock-to-A_DOUT delay is 5.04 to 5.25 ns at the slow corner and 1.86 to
1.92 ns at the fast corner. The sampling window of the inputs lies after the
clock edge, and the read takes most of the cycle at the slow corner.

Macro clock offset
------------------

We clock the macros early. Let ``Δ`` be the lead of A_CLK over the clock pins
of the registers that drive and capture the macro. With 5% OCV, 0.05 ns of
hold and 0.2 ns of setup uncertainty, and the library flop's clock-to-Q at a
light load (0.30 ns slow, 0.13 ns fast), we get these bounds:

- Hold into the macro at the slow corner needs
  ``Δ >= 0.92 + 0.05 - 0.95 × 0.30 = 0.69 ns``.
- Hold into the macro at the fast corner needs
  ``Δ >= 0.36 + 0.05 - 0.95 × 0.13 = 0.29 ns``.
- The read path at the slow corner leaves
  ``6.666 - 0.2 - 1.05 × 5.25 - 0.19 + Δ = 0.76 ns + Δ`` for the DOUT wire,
  after 0.19 ns of capture flop setup.
- Setup into A_MEN and A_WEN and hold at the capture flop limit ``Δ`` from
  above only at about 5 ns (slow) and 1.6 ns (fast), far from the choice.

The offset is built from buffer delay, which at the fast corner is about 0.45
of its slow value in this library. We take ``Δ = 0.8 ns`` at the slow corner,
about 0.36 ns at the fast one. That clears hold by 0.11 ns (slow) and 0.07 ns
(fast) and widens the read window to 1.56 ns. A larger lead only lengthens the
clock path that the macros do not share with their registers, where OCV acts.
An address or data input that still fails hold after routing gets one delay
cell, and the channel area budgets one for each of the 480 address and data
inputs. Each DOUT bit goes straight into a capture flop placed at its pin.


Clocks and modes
================

====================  ==========  ==========  ========================  ==========
clock                 func        shift       registers                 edge
====================  ==========  ==========  ========================  ==========
``clk``               6.666 ns    20 ns       all but the port front    north
                                              end
``cfg_clk``           20 ns       20 ns       ``vdu_cfg_port``          north
====================  ==========  ==========  ========================  ==========

The two clocks are asynchronous, and only ``vdu_sync`` instances cross between
them. Both have 0.2 ns setup and 0.05 ns hold uncertainty in both modes.

============  =========  ============  ==========================================
mode          scan_en    test_mode     use
============  =========  ============  ==========================================
``func``      0          0             normal operation
``shift``     1          1             scan shift, reset synchronizers bypassed
============  =========  ============  ==========================================

Register crossing
-----------------

The register port crosses with two levels. ``vdu_cfg_port`` raises
``req_level`` and loads its address, write data and ``cfg_we`` holding
registers in the same ``cfg_clk`` edge, and only when the port is idle and its
``ack_sync`` is 0. ``vdu_regs`` sees the level through ``req_sync``, serves the
access at one ``clk`` edge, loads ``rdata_hold`` and raises ``ack_level``. The
port side sees it through ``ack_sync``, loads the ``cfg_rdata`` output register
and raises ``cfg_ack``. The levels fall in the same order. Only the two levels
and their synchronizers have resets, and all of them follow the port's reset
``cfg_rst_n``. The main domain's ``req_sync`` and ``ack_level`` take it through
a third ``vdu_reset_sync`` on ``clk``. A main-domain reset only stops new
service while it lasts and leaves ``ack_level`` as it is, so a request that was
served just before it is acknowledged once and never served a second time.
The holding registers and ``rdata_hold`` have no reset and load only while
their level is idle, so a reset on one side cannot tear a word that the other
side is sampling.


Resets
======

Each domain has its own ``vdu_reset_sync``, for ``rst_n`` on ``clk`` and
``cfg_rst_n`` on ``cfg_clk``, both active low. Assertion and release are both
synchronized. Two synchronizer flops sample the raw input, and a third flop
behind them gives ``rst_n_out``, which drives every asynchronous reset pin of
the domain. ``block_n`` is low while the second stage or ``rst_n_out`` is low.
It forces the domain's handshake outputs low (``det_ready`` and ``res_valid`` in
the main domain, ``cfg_ack`` in the port domain). A port therefore closes on a
clock edge one cycle before the logic behind it is reset, and it opens at the
edge that releases the internal reset, so the first transfer meets logic that
is out of reset. No transfer is accepted while that logic is in reset.
``res_data`` holds its value until ``rst_n_out`` asserts. With ``test_mode`` at
1 both ``block_n`` and ``rst_n_out`` follow the raw input.

Minimum length
--------------

A reset must last at least four cycles of its own clock (26.7 ns for
``rst_n``, 80 ns for ``cfg_rst_n``) with that clock running. ``cfg_rst_n``
must also last at least three cycles of a running ``clk``, because the main
domain's handshake levels take it through a synchronizer on ``clk``. Four
cycles are enough for these reasons:

- The synchronizer samples the low level cleanly at least three times, so
  ``block_n`` and ``rst_n_out`` each stay low for at least three cycles.
- The internal reset is asynchronous and clears every control flop at once.
  Valid bits and tags have resets, so no pipeline needs to be flushed through
  clock cycles. Data registers without reset hold stale words that no valid
  bit points to, and the SRAM contents become unreachable when the queue
  pointers clear.
- The port reset holds ``req_level`` low for at least three ``cfg_clk``
  cycles (60 ns). The same reset reaches ``req_sync`` and ``ack_level`` in the
  main domain through their own synchronizer within three ``clk`` cycles
  (20 ns), so both sides are idle before ``ack_sync`` leaves reset.
- The main reset does not touch the handshake levels. It only holds off new
  service, so four cycles are enough there as for the rest of the domain.

One domain alone
----------------

A reset of the main domain alone loses every detection that is queued or in
flight and every result in the egress FIFO. The counters clear and CONFIG
returns to its reset value. After release the ingress is out of step with the
stream. It drops channel beats until the next header, so a CFAR block that
keeps sending in mid-detection is picked up again at its next header. The
register port is not reset, and a register access in progress ends as
*VDU interface*, section Register access across a reset, lists.

A reset of the port domain alone abandons an access in progress. When
``cfg_ack`` is held low, and the one edge at which it can still rise, are
given in *VDU interface*, section Register access across a reset. The main
domain finishes its half of the handshake, and detection processing is not
disturbed. The next access after the reset is served normally.


Floorplan
=========

The outline is set at RTL freeze from the synthesized netlist with scan. The
standard cells and the macros fill 62% of the core, and the die, core margin
included, is 1.8:1 with its long edges north and south. With the
estimate of 105,000 cells, about 1.9 mm² of cell area, the derivation is::

    macros       12 × 416.64 × 118.78 µm        = 0.594 mm²
    core area    (1.9 + 0.594) / 0.62           = 4.02 mm²
    die height   H with (1.8H - 2m)(H - 2m)     = 4.02 mm²
                 H ≈ 1.495 mm + 1.56 m,  width 1.8 H

With a core margin ``m`` of a few micrometres the die is about 2.69 × 1.49 mm.

The outline was fixed at RTL freeze (commit 0c18741) from the synthesized
netlist, with every flop counted at the area of its scan flop. The core margin
is 10.08 µm east and west and 11.34 µm north and south, so that rows and
tracks start on their grids::

    standard cells with scan flops                  = 1.957 mm²
    core area    (1.957 + 0.594) / 0.62             = 4.115 mm²
    core         2735.04 × 1504.44 µm               = 4.115 mm²
    die          2755.20 × 1527.12 µm               = 4.208 mm², 1.804:1

After repair, the clock tree and hold buffers the routed design fills 67.5% of
the core.

The two macro columns stand 30 µm apart, the gap that the plan's field width
of about 865 µm implies, so the field is 863.28 µm wide.

Macro field
-----------

The macros stand in two columns of three facing pairs on the west side, about
100 µm in from the west core edge and centred north to south. The macro pins
are all on one long edge. In each pair the lower macro is mirrored (MX) so that
its pins face up, and the upper one is unmirrored so that its pins face down.

::

    pair height   118.78 + 70 + 118.78            = 307.56 µm
    field height  3 × 307.56 + 2 × 10             = 942.68 µm
    field width   2 × 416.64 + 30                 = 863.28 µm

The 70 µm channel between the macros of a pair is open at both ends and runs
across both columns, so each channel serves four macros. It holds their
capture flops, write registers, address registers and hold delay cells in
rows that start at the pin edges. Pairs stand back to back, and a 10 µm gap
that holds no cells separates the pairs. The channel height is
confirmed at global route before the lanes are placed. Write data enters at the
west mouth of each channel, and merged read data leaves at the east mouth.

Regions
-------

- The detection input registers sit at the west edge, facing the channel
  mouths.
- The header queue (about 0.37 mm² of cells) fills the strips north and south
  of the field and the west strip. At the estimated outline those give
  0.615 mm², so the queue places at about 60%.
- The sequencer, the merged read-stream register and the register file sit at
  the channels' east mouths. That area is kept at a lower placement density so
  that the ECO's register and gates find room.
- The lanes are four horizontal bands from the east side of the field to the
  east edge, stacked north to south. Each runs from its rotator in the west to
  its peak tracker in the east.
- The selector and the egress sit at the centre of the east edge, and the
  register port front end at the centre of the north edge.
- The south edge carries no pins.


Power grid
==========

Metal1 follows the rows. Metal5 straps run east to west over the core and
across the macros' Metal4 supply pins (VDD!, VDDARRAY!, VSS!). TopMetal1 straps
run north to south and are the block's supply pins. Signals route on Metal1 to
Metal5, and TopMetal2 is left to the SoC. The strap widths and pitches are set
in the power grid script.

The static drop analysis feeds our grid only where the SoC's TopMetal2 straps
cross our TopMetal1 straps (*VDU integration notes*, section Power). The
specification limits the static drop to 3% per rail. The drops of the SoC grid
and ours add, so that limit is shared between the two levels, and our measured
share is recorded in runs/.


Clock plan
==========

``clk`` enters at the north edge, and the root buffer sits at the die centre.
Leaves hold at most eight sinks, the library's fanout limit. Near the merged
read-stream register and the register file the leaves hold at most six, to
leave free slots for the ECO's flops, and the leaves below the three clock
gates that the ECO's flops will join keep the free slots that the section
Functional ECO names.

A clock net cannot cross a row of macros inside the field, because Metal1 to
Metal4 are closed over the macros, Metal5 runs east to west and the column
gap is full of the macros' own wires. Each channel's registers and clock
gates therefore hang on a branch of their own that enters at the channel's
east end. The macros' A_CLK pins are taken from the
tree with the lead of 0.8 ns (slow corner) derived in the Memories section, and
every other ``clk`` sink is balanced. ``cfg_clk`` has a small local tree at the
port front end. Every clock gate is a ``sg13g2_slgcp_1`` behind
``vdu_clock_gate`` with its SCE pin on ``scan_en``.

We hold the tree to these figures of our own at both corners, which the clock
check measures on the routed layout:

- skew between the registers of one clock at most 0.3 ns, because the
  placed design had about that much setup slack left on its lane paths;
- insertion delay of ``clk`` at most 3.0 ns at the slow corner, which keeps
  the port registers within the port budgets once the budgets follow the tree;
- macro lead at least 0.69 ns at the slow corner and 0.29 ns at the fast one
  (hold into A_ADDR and A_DIN), and at most 0.9 ns at the slow corner (read
  path).

Hold misses into the macros that the lead leaves are mended by delay cells,
budgeted at one per address and data input.


Scan
====

Scan is full, with sixteen chains. Fifteen run on ``clk`` and are stitched in
placement order, and one runs on ``cfg_clk``, so no chain changes clock. The
chains are stitched after synthesis. Until then the RTL has ``scan_in``
unused and ``scan_out`` tied low. In shift mode both clocks run at 50 MHz,
``test_mode`` bypasses the reset synchronizers and ``scan_en`` opens every
clock gate.


Spare cells
===========

Both grades' bases carry spare cells, so that the ECO revision is a change of
metal and vias alone and shares every base layer with the base: the same
cells in the same places, fill included. A spare is an ordinary library cell
whose inputs are tied and whose output is open. Every spare's name starts
with ``spare_``, followed by its cluster and kind (``spare_mouth4_flop2``,
``spare_grid17_nor2b0``), and that prefix is how every check tells a spare
from the design's cells.

Kinds and ties
--------------

Each input is tied to the value that lets the cell serve with that input
left on its tie: 1 on AND inputs and on the flop's reset, 0 on the rest. An
``and4`` with one input left high is an ``and3``, and a flop whose
``RESET_B`` stays on its tie is a flop without a reset.

==========  ========================  ====================================
kind        cell                      inputs tied high (the rest low)
==========  ========================  ====================================
flop        ``sg13g2_sdfrbpq_1``      ``RESET_B``
mux2        ``sg13g2_mux2_1``
a21o        ``sg13g2_a21o_1``         ``A1``, ``A2``
a21oi       ``sg13g2_a21oi_1``        ``A1``, ``A2``
o21ai       ``sg13g2_o21ai_1``        ``B1``
nor2b       ``sg13g2_nor2b_1``        ``B_N``
nand2       ``sg13g2_nand2_1``        ``A``, ``B``
nor2        ``sg13g2_nor2_1``
and2        ``sg13g2_and2_1``         ``A``, ``B``
or2         ``sg13g2_or2_1``
nor4        ``sg13g2_nor4_1``
and4        ``sg13g2_and4_1``         all four
inv         ``sg13g2_inv_1``
xor2        ``sg13g2_xor2_1``
buffer      ``sg13g2_buf_8``                                             
delay       ``sg13g2_dlygate4sd3_1``
==========  ========================  ====================================

A spare flop's clock, scan enable and scan input are tied low like its data
input, so spares draw leakage only and the clock tree does not see them. The
flow's tie step ties the spares with the design's own tied pins, at most
eight pins to a tie cell within 40 um, so every cluster keeps tie cells of
both values within reach. The ECO's holding and slot flops need
``RESET_B`` high, and each spare flop brings its own high tie.

Clusters and zones
------------------

Spares stand in clusters of a fixed mix, each a block of two rows placed at
the legal spot nearest its point, wholly inside one fence or outside all of
them. A generic cluster holds one cell of each kind (16 cells, 258 um2).
Its grid has a pitch of 240 um over the standard-cell area, takes every
other point along the header queue strips (480 um), whose limit is routing
rather than cells, and leaves out the macro field with its channels, the
small fences and the dense zones.

The dense zones stand where a late change of this unit lands: the register
port front end at the north edge (``cfg_clk``), the channels' east mouths
with the register file, read sequencer and merged read-stream register
(``clk``), and the fold selector with the egress at the east edge. Each is
sized from the blanking change (section Functional ECO) with half again to
spare. The mouth's twelve clusters stand at even steps along the whole mouth,
from ``rdata_hold`` at its north end through the sequencer to the merge's
select registers.

=========================  ========  ======================================================
zone                       clusters  mix of one cluster
=========================  ========  ======================================================
mouth (``clk``)            12        3 flop, 2 mux2, 2 a21o, 3 nor2b, nor4, and4, nor2,
                                     and2, or2, inv, buffer, delay
port front end             5         3 flop, mux2, a21o, nor2b, and2, inv, delay
(``cfg_clk``)
unread input pins          15        buffer, in the rows under the pins
fold selector and egress   4         generic
grid                       42        generic
=========================  ========  ======================================================

The blanking change needs these cells in each zone. The count with half
again is rounded up, and the zone holds at least that many.

====================================  =======  =========  =============
cells of the blanking change          needed   with half  in the zone
====================================  =======  =========  =============
port: flops of ``hold_wdata[11:2]``   10       15         15
pins: input buffers                   10       15         15
mouth: flops of the field and slot    24       36         36
mouth: ``mux2`` of the field          12       18         24
mouth: ``a21o`` of the read-back      12       18         24
mouth: ``nor2b``                      16       24         36
mouth: ``nor4`` of the decode         3        5          12
mouth: ``and4`` (also as ``and3``)    2        3          12
mouth: ``and2``                       3        5          12
mouth: ``nor2``                       2        3          12
mouth: ``or2`` (revision)             1        2          12
mouth: buffer of ``hold_we``          1        2          12
====================================  =======  =========  =============

The fold selector and egress take no cell of the blanking change, and get
four generic clusters as a reserve of their own.

All spares together take at most 1% of the standard-cell area, which keeps
the 150 MHz cell-area goal within reach. Release 2.1's bases carry 1,012
spares (97 flops) in 17,184 um2, 0.88% of the standard-cell area at placement,
with the tie cells that they add besides.

Flow
----

The spares stage runs after global placement. It places each cluster, fixes
its cells and joins their inputs to synthesis's tie nets, and the detailed
placement's tie step gives them their own tie cells. The legalizer then
places the design's cells around them. Repair, resizing, power recovery and
every sweep find the spare gates by their name and leave them as placed and
sized (the flow sets them dont_touch). Spare flops are left free, because the
clock tree builder stops at a flop that is dont_touch.

Checks and unused spares
------------------------

=================================  =================================================
check                              an unused spare
=================================  =================================================
scan check and scan shift          a spare flop with clock, scan enable and scan
                                   input on tie-low cells reads as tied, not
                                   unstitched; one with its scan enable on
                                   ``scan_en`` outside every chain fails
equivalence (ours and sign-off's)  its open output is unused logic
four-state check                   drives no output
clock check                        is no clock sink
fanout                             its tie nets hold at most eight pins
power                              leakage only
sign-off layout and decks          an ordinary placed cell
=================================  =================================================


Functional ECO
==============

After netlist freeze the customer asked for receive-channel blanking. A
channel that the front-end monitor reports failed is forced to zero ahead of
the rotators, so it drops out of the angle spectrum instead of corrupting it.
The change awaits the customer's functional-safety approval, so we deliver
two revisions. The base revision has no blanking and reads revision 0x01 in
VERSION, and the ECO revision has it and reads 0x02.

The base RTL and its flow stay as they are, and ``make`` still builds the base
database from them. The ECO revision's RTL changes are kept as a patch that
``make eco-rtl`` applies to a copy of the RTL. Its layout is an ECO script on
the routed base database, which is proved equivalent to the patched RTL with
``scan_en`` held at 0 and signed off against the same targets with a sign-off
configuration of its own. Macros, pins, power grid and clock tree are frozen.
The ECO may add or move at most 250 cells, and its flops must join existing
clock leaves and scan chains. From release 2.1 the script changes only metal
and vias: it adds and moves no cell, and wires the change onto the base's
spare cells (section Spare cells), of which it may use at most 250.

Function and register
---------------------

CHANNEL_BLANK at 0x0014 holds one bit per virtual channel in bits 11:0. Bit
``c`` belongs to channel ``c``, the channel that SRAM ``c`` holds and that
slot cycle ``c`` reads. A set bit forces I and Q of that channel to zero at the
merged read-stream register. From there on the lanes see an ordinary zero
sample, as they do for positions 12 to 31, so rotator, FFT, peak tracker and
fold selection are unchanged, and the reference model simply zeroes the
blanked channels before rotation. The field resets to 0 with the main reset,
so the ECO revision behaves as the base after reset. The port reset alone
leaves it. Its behaviour at the ports is specified in *VDU interface*,
sections Channel blanking and CHANNEL_BLANK write and detections.

No register is added to the stream, so throughput and the latency budget are
the same as in the base revision.

One mask per detection
----------------------

The sequencer copies the field into ``slot_blank`` at the edge that starts a
detection's first pass, with the same enable that loads ``slot_range``,
``slot_k`` and ``slot_nd_code`` (``start & ~next_pass``). Every pass of the
detection uses that copy. We need one mask for the whole detection for two
reasons:

- A mask that changed inside a slot would blank a channel for part of one
  spectrum.
- At two lanes, a mask that changed between the passes would compare folds 0
  and 1 with folds 2 and 3 over different channels, and the margin would
  mean nothing.

ND_CODE is taken at the header, because it describes the frame the
detection came from (*VDU design review*, case R2-2). The mask is taken at the
first pass instead, because a copy with each queue entry would cost 3,072
flops, far beyond the ECO's 250 cells. A write therefore reaches the
detections already queued, up to 256 of them or about 55 µs of work at four
lanes, and software that blanks a channel for a frame writes the field before
that frame's first detection starts. A write served at the same edge as a
first pass start leaves that detection with the old mask.

The copy changes only at a first pass start. The last channel of the slot
before has passed the merge at slot cycle 14, at least 17 cycles earlier, so
the copy never changes under a slot. ``slot_blank`` has no reset, like
``slot_range`` and ``slot_k`` beside it. A main reset loses every detection
that could use it, and the next first pass loads it from the cleared field.

RTL changes
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - unit
     - change
   * - ``vdu_regs``
     - Field ``blank_mask[11:0]``, clocked by ``rdata_gclk`` (the output of
       ``u_rdata_gate``) with an asynchronous reset by ``rst_n``. It loads
       ``hold_wdata[11:0]`` at an edge that serves a write to 0x0014. The read
       data mux returns the field at 0x0014, and VERSION's revision is 0x02.
   * - ``vdu_read_sequencer``
     - Input ``blank_mask``, output ``slot_blank[11:0]``, loaded in the
       ``info_gclk`` block.
   * - ``vdu_channel_store``
     - Input ``slot_blank``. The last select tag loads
       ``tag_b_select[c] & ~slot_blank[c]``, so a blanked channel is never
       selected and adds zero to ``merged_data``.
   * - ``vdu``
     - Wiring of ``blank_mask`` and ``slot_blank``.
   * - ``vdu_cfg_port``
     - None. ``hold_wdata`` is already 32 bits, and synthesis keeps bits 11:2
       once they are read.

The gate acts on the select and not on the capture data, so the late path
from the macro's DOUT through the capture flop is left as it is. It sits ahead
of ``tag_c_select`` and not behind it, because the path from ``tag_c_select``
into ``merged_data`` has the least setup slack of the merge (+0.071 ns in the
routed base), while ``tag_c_select`` itself has more than 5 ns. The mask does
not change while a slot's selects pass ``tag_b``, so both places give the same
stream.

Spares used
-----------

The ECO stage wires the change onto these spares and adds, moves, resizes
or removes no cell. Its flops without a reset keep their own high ties, so
the four tie cells that the placement ECO of releases 1.0 to 2.0 added are
not needed.

===================================================  ======  ======
spares                                               kind    count
===================================================  ======  ======
flops of ``hold_wdata``, field, ``slot_blank``       flop    34
input buffers of ``cfg_wdata[11:2]``                 buffer  10
address decode and ``hold_we`` buffer                mixed   10
field hold muxes                                     mux2    12
read-back gates and the revision's two               a21o,   14
                                                     nor2b,
                                                     or2
select gates ahead of ``tag_c_select``               nor2b   12
enables of the field's write and read                and2,   4
                                                     nor2b
**total**                                                    96
===================================================  ======  ======

Clock leaves
------------

The layout keeps free slots for these flops on the leaves below their clock
gates, with a limit of eight sinks per leaf, and spare flops near them. The
counts below are those of the 150 MHz routed base with spares (spare-route-1)
and of its ECO (spare-eco-1).

=====================  =====  ===========  ================================  =====  ==========  =========
flops                  count  clock        clock gate                        sinks  free, base  free, ECO
=====================  =====  ===========  ================================  =====  ==========  =========
``hold_wdata[11:2]``   10     ``cfg_clk``  ``u_cfg_port.u_hold_gate``        19     13          3
``blank_mask[11:0]``   12     ``clk``      ``u_regs.u_rdata_gate``           32     32          20
``slot_blank[11:0]``   12     ``clk``      ``u_read_sequencer.u_info_gate``  20     20          8
=====================  =====  ===========  ================================  =====  ==========  =========

The ECO takes for each flop the nearest leaf that still has a free slot. The
clock check also counts the free spare flops within 150 um of each gate's
leaf registers: 15, 18 and 27 in spare-route-1, against 10, 12 and 12
needed.

Layout patch
------------

No tool computes the functional patch, so the ECO stage edits the routed base
database in the order below, and the equivalence check proves the result
equal to the synthesized patched RTL. The change is one of metal and vias
alone. Every new gate and flop is a free spare (section Spare cells) of the
kind that the logic needs, the one nearest its loads and drivers. The stage
moves the spare's pins from their ties onto the change's nets, and adds,
moves, resizes or removes no cell, so fill stays as it is. Base registers are
found by the names that the base netlist keeps. Each flop's output net takes
the name that synthesis gives the same register in the patched RTL, and the
stage stops if the patched RTL has no such register. The field's write
enable is ``hold_we`` and the 0x0014 hit alone, as in the RTL, since the
rdata gate's clock already carries ``serve``.

#. ``hold_wdata[11:2]`` take spare flops of the port front end on the
   holding clock's leaves, with ``D`` from a spare buffer under each
   ``cfg_wdata`` pin. Their ``RESET_B`` stays on its high tie, like the other
   holding flops' reset.
#. One decode of ``hold_addr`` gives the hits on 0x0000 and 0x0014 (three
   ``nor4``, two ``nor2``, an ``and4``, and an ``and4`` with one input on its
   high tie for the three-input hit). With ``hold_we`` it gives the field's
   write enable, and with ``~hold_we`` the read select.
#. The field takes spare flops on the rdata gate's leaves, each behind a
   spare ``mux2`` that holds it, with the main reset on ``RESET_B``.
#. Each of ``rdata_hold[11:0]`` gets a spare ``a21o`` ahead of its ``D``
   that adds the field bit on a read of 0x0014. Bits 8 and 9 get a ``nor2b``
   and an ``or2`` that move VERSION's revision from 0x01 to 0x02.
#. ``slot_blank`` takes spare flops on the info gate's leaves, with ``D`` from
   the field and the reset on its high tie.
#. Each ``tag_c_select[c]`` flop takes ``D`` from a spare ``nor2b`` of
   ``slot_blank[c]`` and ``tag_b_select[c]``.
#. The new flops are stitched into their chains, the wires of every changed
   net are taken up and routed again on Metal2 to Metal5 with the rest left
   in place, and the GDS follows. An antenna miss would be mended by a layer
   jump and a hold miss by a spare delay cell, since no cell can be added.

The ECO's signal wires change Metal1 to Metal5 and Via1 to Via4, so it
changes those masks, and the router may move untouched wires aside on them.
TopVia1, TopMetal1, every base layer and the power grid's special wires stay
as the base has them, which the sign-off's frozen check and the mask
comparison of the two GDS prove.

Scan
----

Every new flop is a scan flop and is stitched into an existing chain of its
own clock, next to the nearest flop of that chain. It takes its scan input
from that flop, and the flop's old successor takes its scan input from the new
one. ``hold_wdata[11:2]`` join the ``cfg_clk`` chain, and the field and
``slot_blank`` join the ``clk`` chains that pass ``rdata_hold`` and the
sequencer's slot flops. The chain count and the scan ports stay as they are.
The ``cfg_clk`` chain grows by 10 flops and the ``clk`` chains by 24 in all.
The scan shift check traces the chains from the netlist, so it runs on the
new lengths unchanged.

Timing room
-----------

A metal-only change cannot resize, so the routed base keeps room at the
change's endpoints (``rdata_hold[11:0]``, ``tag_c_select`` and ``nd_code``):
1.8 ns of setup slack at the slow corner at 150 MHz and 1.1 ns at 175 MHz,
on the extraction scaled as the sign-off's. These are what a trial
metal-only ECO on each grade's spare base took there (1.75 and 1.06 ns). At
150 MHz the binding path is the new one from ``hold_addr`` through the spare
decode, which runs under the crossing's maximum delay of one ``clk`` period.
The routed repair keeps the room, and the clock check reads it on the routed
base. The runs are in the record *Spare cells and the metal-only ECO, 2.1*.


Compact derivative VDU-C
========================

A second SoC takes the unit at 150 MHz with the same function, ports, timing
and testbench in a smaller slot. The derivative VDU-C keeps the header queue
in a thirteenth RM_IHPSG13_1P_256x32_c2_bm_bist instead of 5,472 flops, 256
clock gates and a 20-bit read multiplexer. The define ``VDU_HQ_MACRO``
selects its RTL, the level is ``vduc`` (``make GRADE=vduc``), and every other
build is unchanged by it. Clocks, modes, port budgets, the register port,
scan shift and the cycle budgets are those of the 150 MHz grade.

Header macro
------------

The header macro is the channel store's macro behind the same
``vdu_sram_256x32`` wrapper, with the same ties, so one macro kind, one timing
model and one pin plan serve all thirteen. The slot number is the address.
An entry uses bits 19:0 (``{nd_code, k, range}``). Bits 31:20 are written as
zero and their outputs are left open. As at a channel macro, the inputs come
from registers (``macro_men``, ``macro_wen``, ``macro_ren``, ``macro_addr``
and ``macro_din``), each DOUT bit in use goes straight into a capture flop
placed at its pin, an address or data input that fails hold gets a delay
cell, and A_CLK leads the registers by the lead of the section Memories.

Reads and writes
----------------

A macro gives data only for an address that it was asked for, while the flop
queue's read data followed the read pointer in every cycle. The header queue
therefore reads the head entry itself:

- when the read pointer moves (a slot release);
- in the cycle after a header is written to the slot under the pointer.

Reads have priority, as in the channel store. A header waits in the write
register (the ingress's header register, held until the next header, with a
waiting flag) while a read uses the macro, and a newer header replaces a
waiting one, because every header goes to the same slot until a commit. A
read is never issued in the cycle after a read, so a header waits at most
one cycle and a run of headers in every cycle cannot hold off the head read.
A read owed in that cycle is issued in the next one.

Counted from the cycle ``W`` in which the ingress asserts its header write:

======================================  ==============  ===============
step                                    no wait         one cycle wait
======================================  ==============  ===============
write request in the macro's inputs     edge W+1        edge W+2
write in the macro                      edge W+2        edge W+3
head read requested                     cycle W+1       cycle W+2
read in the macro                       edge W+3        edge W+4
capture register loaded                 edge W+4        edge W+5
======================================  ==============  ===============

The earliest first-pass start of that slot is cycle ``W+5``, when the commit
of its sixth channel beat meets an empty queue, and the slot registers take
``read_data`` at the end of it. One cycle of waiting still fits, so every
slot starts with the same header and in the same cycle as from the flop
queue. No register is added on a detection's path: the request and capture
registers lie on the header's path, which runs beside the channel beats, and
the latency budget of the section Latency budget stands unchanged at 73 to
85 cycles at four lanes and 105 to 117 at two.

The flag ``head_valid`` of the capture register says that it holds the head
slot's last header. A head read issued with no header for the head slot
arriving or waiting sets it when its data is captured. A pointer move or a
header for the head slot clears it, also for a read still on its way. The
flag must be set at every first-pass start, and an assertion in the RTL
checks it in the cycle after each one. Nothing in the design reads the flag,
so synthesis removes it.

Verification
------------

The locked testbench runs unchanged on the derivative at four and two lanes.
A comparison runs every run of the locked testbench, random back-pressure
and a run of forty header beats in a row across a slot release while a
detection is queued, once on the 150 MHz RTL and once with ``VDU_HQ_MACRO``,
and requires the same result beats in the same cycles. A copy of the
derivative's header queue that gives writes priority must fail the flag's
assertion on that header run.

Floorplan of the derivative
---------------------------

The twelve channel macros keep their field of two columns of three facing
pairs (863.28 × 942.68 µm), 45 µm in from the west core edge. The header
macro stands below the west column, mirrored (MX) so that its pins face up
to the back of the column's lowest macro across a one-sided channel of
eleven rows (41.58 µm). The field with the header macro is centred north to
south. Write data reaches the header channel at its west mouth, and the read
data leaves at its east mouth toward the sequencer. The header queue's cells
are fenced in that channel, and its registers and clock gates hang on a clock
branch of their own at the channel's east end, as a channel's do. The header
macro's A_CLK takes its own buffer in the middle of its channel, fed from the
field's centre buffer with the other twelve.

The lanes take one block from the mouth to the east edge, as they do between
the header queue's fences in the grades. The mouth fence is 90 µm wide (the
grades keep 160 µm for the queue's read side), and the west strip (41 µm)
is the ingress fence alone. The strips north and south of the field carry
no fence and are held sparse by partial blockages: 10% west of the header
macro's east edge, and 40% beside the east column and below it, next to the
mouth. Global placement aims at 70% there (the grades 66%). The fold
selector and egress at the centre of the east edge and the register port
front end at the centre of the north edge are as in the 150 MHz grade. Each
region's fill at global placement is recorded beside the 150 MHz grade's,
and no lane band may pass about 70%. In the clock tree, the clock gate above
the last register moves up a stage while the estimated skew is above
0.22 ns, and the routed repair works on every endpoint below 0.15 ns of
setup, so that the lanes keep more than the first pass's +0.091 ns.

With the strips open, as in the first pass, the placer stretched lanes 0 and
3 along both long edges to the west edge: their nets spanned 4.45 m at
global route against 3.54 m in the 150 MHz grade, and the power on the
workload was 2.3 mW above that grade's. The run record *Compact derivative
VDU-C*, section Lane floorplan for release 3.0, gives the attempts and their
figures.

Outline of the derivative
-------------------------

The outline follows the rule of the section Floorplan: standard cells with
every flop at its scan flop's area and the thirteen macros fill 62% of the
core, and the die, with the 10.08 µm and 11.34 µm core margins, is 1.8:1.
The core width is a whole number of Metal2 pitch pairs and the core height a
whole number of row pairs, so that the pins' rule below keeps them on their
tracks::

    standard cells with scan flops              = 1.471 mm²
    macros       13 × 416.64 × 118.78 µm        = 0.643 mm²
    core area    (1.471 + 0.643) / 0.62         = 3.410 mm²
    core         2493.12 × 1368.36 µm           = 3.411 mm², 62.0%
    die          2513.28 × 1391.04 µm           = 3.496 mm², 1.807:1

That die is 16.9% smaller than the 150 MHz grade's (4.208 mm²).

The derivative's RTL is frozen at commit cc34b64, since its first full pass
called for no RTL change. The trial netlist is therefore the freeze's, and
the outline above is the derivative's: die 2513.28 × 1391.04 µm
(3,496,073 µm², 1.807:1), core 2493.12 × 1368.36 µm, core margins 10.08 µm
east and west and 11.34 µm north and south, 62.0% at freeze. A later RTL
change of the derivative needs a reason from a report, a review or a failing
test.

Pins of the derivative
----------------------

Pins keep release 1.2's edges, order and groups. West pins keep their height
above the lowest channel, so that they still face the channel mouths. East
and north pins keep their offset from the middle of their edge, except pins
within 400 µm of a corner, which keep their distance from that corner. Every
shift is a whole number of track pitches. *VDU integration notes*, section
Pins, gives the positions that follow for the SoC.

Spares of the derivative
------------------------

The spares keep their kinds, mix, tie scheme and dense zones. The generic
grid covers every row outside the fences: a point is skipped only where no
row stands (the macros, their halos and the gap between the columns), and a
line of points runs along the middle of each strip north and south of the
field, which the grid's own lines miss. Its pitch widens to 280 µm, the
closest at which all spares stay within 1% of the derivative's standard-cell
area (at 260 and 270 µm they take 1.03% and 1.02% at the spare stage). The
header channel, like the channels, takes no grid cluster.
