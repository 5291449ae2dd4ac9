=============
VDU interface
=============

The unit takes detections from the CFAR block on a 64-bit valid/ready stream,
returns one 64-bit result per detection on a second stream, and is configured
through a four-phase register port on its own clock. This note gives what is
seen at the ports, fully enough to verify the unit from. The processing behind
the ports is in *VDU specification*.


Ports
=====

Module ``vdu`` has the parameter ``LANES`` (4, or 2 as the fallback).

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 10 58

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - main clock, 150 MHz in functional mode, 50 MHz in shift mode
   * - ``rst_n``
     - in
     - 1
     - clk
     - main reset, active low, asynchronous input
   * - ``det_valid``
     - in
     - 1
     - clk
     - detection beat valid
   * - ``det_ready``
     - out
     - 1
     - clk
     - unit takes a beat
   * - ``det_first``
     - in
     - 1
     - clk
     - marks the header beat
   * - ``det_data``
     - in
     - 64
     - clk
     - header or channel beat
   * - ``res_valid``
     - out
     - 1
     - clk
     - result valid
   * - ``res_ready``
     - in
     - 1
     - clk
     - receiver takes the result
   * - ``res_data``
     - out
     - 64
     - clk
     - result beat
   * - ``cfg_clk``
     - in
     - 1
     -
     - register port clock, 50 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - cfg_clk
     - register port reset, active low, asynchronous input
   * - ``cfg_req``
     - in
     - 1
     - cfg_clk
     - four-phase request
   * - ``cfg_we``
     - in
     - 1
     - cfg_clk
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 16
     - cfg_clk
     - byte address
   * - ``cfg_wdata``
     - in
     - 32
     - cfg_clk
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - cfg_clk
     - four-phase acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - cfg_clk
     - read data, valid while ``cfg_ack`` is high, 0 for a write
   * - ``scan_en``
     - in
     - 1
     -
     - 0 in functional mode, 1 in shift mode
   * - ``test_mode``
     - in
     - 1
     -
     - 0 in functional mode, 1 in shift mode (bypasses the reset
       synchronizers)
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs, low until the chains are stitched


Detection stream
================

A detection is one header beat (``det_first`` = 1) followed by six channel
beats (``det_first`` = 0). A beat is transferred on a rising ``clk`` edge where
``det_valid`` and ``det_ready`` are both 1. ``det_ready`` does not depend on
``det_valid`` or ``det_first``, and the sender may raise or drop ``det_valid``
in any cycle.

Header beat
-----------

=========  ============  ====================================================
bits       field         use
=========  ============  ====================================================
[9:0]      range bin     unsigned, copied to the result
[15:10]    reserved      ignored
[23:16]    Doppler k     unsigned, only ``k mod N_d`` is used
[31:24]    reserved      ignored
[47:32]    SNR           not used by this unit
[63:48]    reserved      ignored
=========  ============  ====================================================

Channel beat
------------

Channel beat ``b`` (0 to 5, counted after the header) carries two virtual
channels. Each channel is ``{Q[15:0], I[15:0]}`` in two's complement, and
channel ``c`` belongs to transmitter ``c / 3`` and receiver ``c mod 3``.

=========  ===================================
bits       field
=========  ===================================
[15:0]     I of channel 2b
[31:16]    Q of channel 2b
[47:32]    I of channel 2b + 1
[63:48]    Q of channel 2b + 1
=========  ===================================

Framing
-------

After the main domain leaves reset, no detection is open.

- A header opens a detection.
- A channel beat while a detection is open is its next channel. The sixth
  completes the detection, which is then committed to the queue, and no
  detection is open after it.
- A channel beat while no detection is open is taken and dropped, and
  DROPPED_BEATS counts it.
- A header while a detection is open with fewer than six channel beats is an
  early header. The open detection is dropped and nothing of it is processed,
  EARLY_HEADERS counts it, and the header opens a new detection.

Every beat is taken whenever ``det_ready`` is 1. A dropped detection never
produces a result.


Result stream
=============

One result beat is sent for every committed detection, in the order the
detections were committed. It is transferred on a rising ``clk`` edge where
``res_valid`` and ``res_ready`` are both 1. ``res_valid`` does not depend on
``res_ready``. Once ``res_valid`` is 1 it stays 1 and ``res_data`` stays
unchanged until the transfer, unless the main domain enters reset.

Result beat
-----------

=========  ======  =====================================================
bits       field   content
=========  ======  =====================================================
[9:0]      range   range bin of the header
[19:10]    u       unfolded Doppler of the best fold, 10-bit signed
[24:20]    b       angle bin of the best fold's peak, 0 to 31
[41:25]    PM      peak power mantissa, 17 bits unsigned
[58:42]    MM      margin mantissa, 17 bits unsigned
[63:59]    E       shared exponent, 0 to 22
=========  ======  =====================================================

The peak power is approximately ``PM << E`` and the margin ``MM << E``. The
exact rules are in *VDU specification*, section Peak, folds and result.

Flow control
------------

The unit buffers up to 256 detections. The queue occupancy counts committed
detections that have not yet been released, 0 to 256. A detection is released
when its last pass has read its last channel, at the twelfth ``clk`` edge
after the edge that starts that pass. ``det_ready`` is 0 while the occupancy
is 256 and while the main domain is in reset, and 1 otherwise. When
``res_ready`` stays low, the egress FIFO fills to four results, the unit stops
starting slots, the queue fills, and ``det_ready`` falls. No beat and no result
is lost to backpressure.


Register port
=============

The port is a four-phase handshake on ``cfg_clk``. All inputs are sampled on
rising ``cfg_clk`` edges.

1. The requester raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and
   ``cfg_wdata`` stable, and holds all four until it sees ``cfg_ack`` at 1.
2. The port raises ``cfg_ack`` once the main domain has served the access. For
   a read ``cfg_rdata`` holds the register value while ``cfg_ack`` is 1. For a
   write it is 0.
3. The requester lowers ``cfg_req``.
4. The port lowers ``cfg_ack`` after it has seen ``cfg_req`` low. The
   requester starts the next access only after it has seen ``cfg_ack`` at 0.

The access crosses into the ``clk`` domain and back through two-flop
synchronizers, so its duration depends on the phase of the two clocks, and the
requester must not count cycles. A register is read or written in the main
domain at one ``clk`` edge between the rise of ``cfg_req`` and the rise of
``cfg_ack``. Reads have no side effects. ``cfg_ack`` rises only while the main
domain is out of reset, apart from the case that section Register access across
a reset describes.


Register map
============

Registers are 32 bits at byte addresses. Any address not listed, unaligned
ones included, reads 0 and ignores writes. Bits not listed read 0.

The unit is delivered in two revisions, which software tells apart by the
revision field of VERSION. The ECO revision (0x02) adds CHANNEL_BLANK and is
otherwise the same as the base revision (0x01). In the base revision 0x0014
is not mapped, so it reads 0 and ignores writes.

.. list-table::
   :header-rows: 1
   :widths: 9 15 15 13 48

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - VERSION
     - RO
     - 0x5644_0104, ECO revision 0x5644_0204 (0x5644_0102 and 0x5644_0202
       at two lanes)
     - [31:16] 0x5644, [15:8] revision (0x01 base, 0x02 ECO revision),
       [7:0] LANES
   * - 0x0004
     - CONFIG
     - RW
     - 0x0000_0003
     - [1:0] ND_CODE, ``N_d = 32 << ND_CODE``
   * - 0x0008
     - STATUS
     - RO
     - 0
     - [8:0] queue occupancy (0 to 256), [18:16] egress FIFO entries (0 to 4)
   * - 0x000C
     - DROPPED_BEATS
     - RO, write clears
     - 0
     - [15:0] channel beats dropped outside a detection, saturating at 0xFFFF
   * - 0x0010
     - EARLY_HEADERS
     - RO, write clears
     - 0
     - [15:0] detections dropped by an early header, saturating at 0xFFFF
   * - 0x0014
     - CHANNEL_BLANK
     - RW, ECO revision only
     - 0
     - [11:0] BLANK, bit ``c`` blanks virtual channel ``c``

A write to a counter clears it whatever the write data. The main reset returns
every register to its reset value. The port reset alone changes no register.

Channel blanking
----------------

In the ECO revision a receive channel that the front-end monitor reports
failed can be taken out of the angle spectrum. A set bit ``c`` of BLANK makes
the unit process a detection as if I and Q of virtual channel ``c`` were both
0. The channel numbering is that of the channel beats, so bit 0 is I and Q in
bits [31:0] of the first channel beat. The beats are stored as sent, and only
the processing sees the zeros. The result is the reference model's result for
the detection with those channels zeroed. With every channel blanked, the
result carries the range bin, ``u`` of fold 0 (``k mod N_d``), and 0 in b, PM,
MM and E.

Each detection is processed with one mask, the value of CHANNEL_BLANK at the
``clk`` edge where its first pass starts, and at two lanes the second pass
uses the same mask. Section CHANNEL_BLANK write and detections gives how a
write meets the detections in the unit. Bits [31:12] read 0 and ignore writes.


Where requests meet
===================

CONFIG write and queued detections
----------------------------------

Each header stores the ND_CODE in force at the edge that accepts it, and its
detection uses that code to the end, whatever CONFIG does later. A CONFIG write
applies to headers accepted after the edge at which the main domain performs
it. A header accepted at that same edge still takes the old code. At the ports,
headers accepted before ``cfg_req`` rises take the old code, headers accepted
after ``cfg_ack`` is seen at 1 take the new one, and for a header in between
the order is free.

CHANNEL_BLANK write and detections
----------------------------------

A detection takes its mask when its first pass starts, not at its header as
it takes ND_CODE. The first pass starts one ``clk`` edge after the edge that
accepts the last channel beat at the earliest, and later while earlier
detections are queued or the egress FIFO lacks room. A CHANNEL_BLANK write
served by the main domain meets detections as follows.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - detection
     - mask used, for every pass
   * - first pass started before the serving edge (being processed, or
       with its result in the egress FIFO or sent)
     - old value
   * - first pass starts at the serving edge
     - old value
   * - first pass starts after the serving edge, including every detection
       still queued, whenever its header was accepted
     - new value
   * - two lanes, first pass before the serving edge and second pass after
     - old value

At the ports, a detection whose result was transferred before ``cfg_req``
rose used the old value, and a detection whose last channel beat is accepted
after ``cfg_ack`` is seen at 1 uses the new value. For the detections in
between the order is free, but a bench can fix it with backpressure. While
``res_ready`` is low and STATUS shows four egress FIFO entries, no first pass
starts. A write whose access, from the rise of ``cfg_req`` to ``cfg_ack`` at
1, lies wholly in that state therefore applies to every
detection that STATUS counts in the queue occupancy and to none of the four
results in the FIFO.

Only one register access is in progress at a time, so two writes, or a read
and a write, never meet. A read served after a write returns the new value
even while a detection with the old mask is being processed. A main reset
loses every queued and running detection with its mask, and the first
detection after it uses 0 unless a write is served first. An access to
CHANNEL_BLANK across a reset ends as section Register access across a reset
lists for every register.

Counter clear and a counted event
---------------------------------

A clearing write sets the counter to 0. An event in the same ``clk`` cycle as
the clearing write is lost. At the ports, events before ``cfg_req`` rises are
cleared, events after ``cfg_ack`` is seen at 1 are counted, and for events in
between the order is free. A counter read during events returns the count at
the edge that serves it, with the same freedom.

Writes into a queue slot
------------------------

A slot is given to a detection at its header and is free again when the
detection is released or dropped. Every word of a detection is written before
its slot is first read, so a write and a read never meet on one word. They can
meet on one macro. The read goes first, and the write waits one
or two cycles in its write register, which never lowers ``det_ready``. The
slot of a detection dropped by an early header is reused and its old words are
never read.

Backpressure with the queue full
--------------------------------

``det_ready`` is 0 while 256 detections are committed. An open detection took
its slot when its header was accepted, so its channel beats are never refused
for want of a slot. ``det_ready`` returns to 1 when a detection is released.
STATUS shows the occupancy and the egress FIFO entries as the main domain sees
them at the edge that serves the read. A read served at a ``clk`` edge counts
the detections whose sixth channel beat was accepted at least two edges earlier
and that were not released at an earlier edge.

Register access across a reset
------------------------------

The outcome depends on which reset falls and on the phase of the handshake.
In every case the requester sees at most one ``cfg_ack`` pulse per request,
and a request still high when ``cfg_rst_n`` is released is a new request.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - reset
     - phase of the access
     - outcome
   * - ``rst_n`` alone
     - request raised, not yet served
     - The request waits and is served after the main domain leaves reset. A
       read returns the value after the reset, and a write takes effect after
       the reset.
   * - ``rst_n`` alone
     - served before the reset, ``cfg_ack`` low, high or falling
     - The requester sees one acknowledge, which can come during the reset. A
       read returns the value from before the reset. A write took effect
       before the reset, which then returns the register to its reset value.
       The access is never served twice.
   * - ``cfg_rst_n`` alone
     - any phase
     - ``cfg_ack`` is held low from the second ``cfg_clk`` edge after
       ``cfg_rst_n`` falls. An acknowledge can still rise at the first edge.
       The access is abandoned. A write may or may not have taken effect,
       and the requester repeats it after the reset. The main domain
       completes its half of the handshake, and the first access after the
       reset is served normally.
   * - both
     - any phase
     - The access is abandoned and every register returns to its reset value.
       The first access after both resets end is served normally.

An access is abandoned only if the requester lowers ``cfg_req`` while
``cfg_rst_n`` is low. The port samples ``cfg_req`` as a level, so a request
that is still high when ``cfg_rst_n`` is released is taken as a new access,
even if it was acknowledged before the reset. A requester that wants one
service lowers ``cfg_req`` before ``cfg_rst_n`` is released. A held request may
change ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` only from the second
``cfg_clk`` edge after ``cfg_rst_n`` falls. It is served once, after both
domains are out of reset, with the address and data on the port at that time,
and it is acknowledged normally. A write held through both resets therefore
takes effect after them.

An access started in the first ``cfg_clk`` cycle after either reset ends is
served normally. The reset lengths are given in *VDU specification*, section
Resets.
