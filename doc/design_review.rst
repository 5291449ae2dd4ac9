=================
VDU design review
=================

The plan was reviewed before design work by working concrete cases through it,
and a second review of the fixed plan found three more cases. The ECO's plan
(rows E-1 to E-9) was reviewed the same way before its script was written.
The speed grade's plan (rows DR-11 to DR-14 from the plan's own review, and
G-1 to G-7 from a review of the grade's register plan after its trial) was
reviewed the same way before any RTL change; rows whose run of the grade is
still to be made are marked open. The plan of the spare cells and the
metal-only ECO (rows DR-15 to DR-19) was reviewed the same way before its
flow stages were written, and so was the plan of the compact derivative
VDU-C (rows DR-20 to DR-23) before its RTL, and its first full pass was
read as landed, with no flow run (rows C-1 to C-4). Every
fault that was shown with a failing case is listed below with its fix and
the test or run that covers it. Testbench runs are given by name, tests/fft is the FFT unit
testbench, and runs/ holds the flow records.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 28 18

   * - id
     - case
     - severity
     - fix
     - covered by
   * - DR-1
     - A detection left the queue when its slot started. The next header then
       met an empty queue but still waited for that slot to end, and its
       latency came to 94 to 98 cycles against 93.
     - serious
     - A detection holds its slot until the last read of its last pass. The
       bound applies to a header that meets an empty queue, and the latency
       budget has a row for the wait.
     - latency, at four and at two lanes
   * - DR-2
     - Hold into the SRAM address and data pins is about 0.9 ns at the slow
       corner, not the 0.34 ns of the fast corner. A macro clock 0.3 to 0.5 ns
       early left about 480 inputs failing hold by up to 0.36 ns.
     - serious
     - The macro clock lead is derived from hold at both corners and from the
       read path (0.8 ns at the slow corner), with one delay cell budgeted per
       address and data input.
     - first routed pass (runs/route.rst): lead of 0.76 to 0.83 ns at the slow
       corner and 0.35 to 0.38 ns at the fast one, delay cells on 236 of 516
       macro inputs, hold slack +0.038 ns at the fast corner
   * - DR-3
     - After a main reset alone in mid-detection, the remaining channel beats
       were taken as a header and channels, and every later detection was out
       of step.
     - serious
     - ``det_first`` marks the header. Beats outside a detection are dropped,
       an early header drops the open detection, and both are counted.
     - framing, reset_main
   * - DR-4
     - A main reset just after a read was served let ``cfg_ack`` rise during
       the reset with cleared read data, and a port reset could tear the
       address or write data while the main domain sampled it.
     - serious
     - Only the handshake levels and their synchronizers are reset. The
       address, data, ``cfg_we`` and read data registers have no reset and
       load only while their level is idle.
     - regs, reset_main, reset_cfg, reset_both
   * - DR-5
     - The lanes' region overlapped the macro field, and the header queue
       (about 0.37 mm² of cells) had no room, which pushed the lanes to about
       75% utilization.
     - serious
     - The header queue fills the strips north, south and west of the field.
       The lanes run from the field's east side to the east edge.
     - placement record in runs/, utilization by region
   * - DR-6
     - Clock leaves built to the fanout limit of eight left no free slot, so
       the first ECO flop gave a fanout of nine.
     - serious
     - Leaves near the merged read-stream register and the register file take
       at most six sinks, and that area is placed at a lower density.
     - placement record in runs/ (99,504 um2 free by the read-stream
       register) and the routed clock check (largest leaf there six sinks)
   * - DR-7
     - The pruned first FFT stage used a 12-stage delay line, which put the
       twiddled samples at positions 12 to 23 instead of 16 to 27. A single
       channel no longer gave a flat spectrum.
     - minor
     - A 12-word buffer written at positions 0 to 11 and read at positions 16
       to 27.
     - tests/fft, gaps
   * - DR-8
     - The outline arithmetic gave 63% utilization, and 65% at 105,000 cells,
       instead of 62%.
     - minor
     - The outline is sized at RTL freeze from the synthesized netlist with
       scan, at 62% and 1.8:1 on the die.
     - trial synthesis record in runs/, outline derivation in *VDU
       specification*
   * - DR-9
     - If four lanes did not fit and three did, the unit would fall back to
       two lanes and 64 cycles a detection where three lanes allow 43.
     - minor
     - None. Four lanes are expected to fit, and three would need folds
       assigned across detections and a new review.
     - trial synthesis record in runs/, cell count at four lanes
   * - DR-10
     - Found reading the routed base. Synthesis removes the port's holding
       flops for write data bits 31:2, so the ECO must add ten holding flops
       on the port's gated holding clock besides the field's flops. DR-6
       kept slots only near the read-stream register and the register file,
       and the holding clock's leaves could fill to eight.
     - serious
     - The ECO section of the specification names the clock gate of every
       ECO flop. After the tree is built, leaves below those gates are split
       until they hold the free slots that the ECO needs.
     - routed clock check (13, 32 and 12 free slots on route-2, fails on the
       placed layout), eco-1 (34 flops placed, no leaf over eight)
   * - R2-1
     - With only the release synchronized, ``det_ready`` and ``res_valid``
       fell asynchronously with the reset, so a beat could be taken or a
       result given by the other side in the same cycle as the internal
       reset cleared it.
     - serious
     - Assertion is synchronized too. The port outputs fall on a clock edge
       one cycle before the internal reset.
     - reset_main, reset_cfg, reset_both
   * - R2-2
     - A CONFIG write while detections were queued changed N_d for them, so
       they were unfolded with the wrong fold size.
     - serious
     - The N_d code is stored with each header and used for that detection
       only.
     - regs
   * - R2-3
     - Each FFT stage restarted its control on a frame mark. After a short
       idle gap the previous frame's samples still in a delay line were
       combined and twiddled with the restarted count.
     - serious
     - Free-running delay lines with a valid and position tag on every sample,
       and the twiddle index taken from each sample's own position tag.
     - tests/fft, gaps
   * - D-1
     - Found while the specification was written. A main reset cleared
       ``ack_level`` while the port still held ``req_level``, so a request
       served just before the reset could be served again after it, and its
       late acknowledge could be taken by the next request with stale data.
     - serious
     - The handshake levels of both domains follow the port's reset alone.
       A main reset only holds off new service.
     - handshake_reset, which fails with the fix reverted (*Verification of
       the RTL*, section Register access across a main reset)
   * - E-1
     - Review of the ECO plan. The select gate behind ``tag_c_select`` sits
       on the merge's tightest path, +0.071 ns in route-1's sign-off, and a
       ``nor2b`` adds 0.11 to 0.13 ns, so the merge would miss setup.
     - serious
     - The gate goes one register earlier, ``tag_c_select <= tag_b_select &
       ~slot_blank``, where the base leaves more than 5 ns. The mask holds
       while a slot's selects pass, so the stream is the same.
     - routed clock check (setup room at ``tag_c_select``), the ECO's
       sign-off, blank_single and blank_all
   * - E-2
     - The testbench expected revision 0x01 and treated 0x0014 as reserved,
       so every run failed on the ECO RTL, and no run tested blanking.
     - serious
     - The testbench reads the revision and tests 0x0014 as reserved only at
       0x01. The ECO revision adds directed runs against the model.
     - the base runs on both revisions; blank_single, blank_all,
       blank_write_slot, blank_queue_full, blank_reset, blank_cases
   * - E-3
     - A write to 0x0014 held on the port through both resets was served
       after them, so the ECO revision came out of reset with channels
       blanked, while the interface said the access was abandoned.
     - serious
     - The interface now gives the outcome: a request still held when
       ``cfg_rst_n`` ends is a new access, served once after both resets.
     - reset_cfg and reset_both (held request), blank_reset
   * - E-4
     - The clock check would fail on the ECO's layout by design (leaves of
       eight in the mouth region, no free slots left).
     - minor
     - On the ECO's layout the check holds the leaves to the fanout limit
       alone and reports the slots left.
     - make eco-check-clock
   * - E-5
     - The plan left the timing room blank and did not name recovery and
       removal on the field's twelve reset pins.
     - minor
     - The specification gives the room on route-2 and eco-1. The reset pins
       are timed by the sign-off's recovery and removal checks.
     - routed clock check, the ECO's sign-off (slack)
   * - E-6
     - The cell estimate left out part of the decode, a revision gate and
       drivers for the long wires from the port.
     - minor
     - The ECO stage counts its cells against the base (100 added, none
       moved), and the ECO's sign-off bounds added plus moved at 250.
     - eco-1 (``eco_cells.rpt``), goal eco_cells
   * - E-7
     - The plan did not say how the equivalence check pairs hand-made flops,
       and its field enable carried ``serve``, which the RTL's does not.
     - minor
     - New flops take the names synthesis gives the patched RTL's
       registers, and the enable is ``hold_we`` and the 0x0014 hit.
     - make eco-equiv-routed, the ECO's sign-off (equiv, rtl)
   * - E-8
     - The specification said the mask is taken at the first pass because a
       failed channel is a state at processing time, but the samples were
       taken at acquisition.
     - minor
     - The reason given is the cost: a mask per queue entry needs 3,072
       flops. Software writes the field before the frame's first detection.
     - none needed (text)
   * - E-9
     - The model's slot masks ignored a main reset and predicted the wrong
       mask for detections after one.
     - minor
     - The model drops the queued detections and the field at a main reset.
     - model self-test, blank_reset
   * - R-1
     - The recovery plan gave spare setup slack back everywhere, also on the
       paths into the registers that the ECO extends, which the ECO stage
       cannot repair; the clock check asked for 0.4 ns of room where eco-1
       had used 0.99 ns at ``rdata_hold``.
     - major
     - The fanin cones of the ECO's endpoints (254 cells) are held out of
       the power recovery, and the clock check asks for 1.0 ns of room.
     - make check-clock on route-3, eco-2's sign-off (slack)
   * - R-2
     - Power recovery after hold repair, and no check of hold after routing,
       would let recovered cells speed up the header queue's scan links at
       the fast corner.
     - major
     - Recovery runs before hold repair; the flow's routed timing reports
       hold by class at the fast corner on the scaled extraction, and the
       sign-off's hold of route-3 is +0.057 ns.
     - route-3 (flow and sign-off hold by class, ``runs/recovery.rst``)
   * - R-3
     - Drawing together the registers of every gate with up to 100 registers
       would take the SRAM capture flops away from their read data pins and
       the pair registers away from the macro inputs.
     - major
     - Only the queue and egress entries' gates are named for grouping, by
       pattern in the settings.
     - route-3 (fixed capture flops, macro lead in the clock check, slack)
   * - R-4
     - Splitting tied nets before scan stitching, with the nets kept from
       repair, stops the stitch that removes the ``scan_out`` buffers, and
       grouping moves registers away from their tie cells later.
     - major
     - Ties are split after grouping and stitching, at the start of the
       detailed placement stage, and repeaters that drive a port are kept.
     - route-3 (16 chains, make scan-shift), sign-off electrical
   * - R-5
     - Grouping the three gates whose leaves keep slots for the ECO would
       pack their neighbourhood and leave the ECO's flops far from their
       leaves.
     - minor
     - Those gates are not named for grouping; the clock check counts room
       for flops within 40 um as before.
     - make check-clock and make eco-check-clock on route-3 and eco-2
   * - DR-11
     - The grade's latency room is 8 cycles (85 of 93 measured at four lanes,
       117 of 125 at two), not the 20 counted from a detection alone.
     - serious
     - The grade's latency table counts each added register against the
       8 cycles; registers off the detection's path are used first. In the
       final structure the partial products take the product registers'
       place, so no cycle is added and the 8 cycles stay free.
     - latency run of the locked testbench on the grade: 85 of 93 at four
       lanes, 117 of 125 at two (87 and 119 with the first structure); the
       grade's latency table
   * - DR-12
     - The header queue already reads in two levels and the multipliers
       already register their products, so registers there would not touch
       the failing paths.
     - serious
     - The products themselves are split; the queue's select copies are
       added only where the grade's own runs call for them. The trial's
       queue held +0.652 ns, but the grade's second placement missed there
       by 0.327 ns, so each group got its own copy, which placement puts at
       the centre of its loads.
     - grade-trial-1 (queue +0.652 ns, lane products -0.382 ns),
       grade-place-2 (queue -0.327 ns), grade-route-1 (a copy 1.1 mm from
       its loads, -0.391 ns) and the grade's final route
       (``runs/speed_grade.rst``)
   * - DR-13
     - A result register behind the egress FIFO holds a 261st result that
       the credit does not count, and loads on ``res_ready``.
     - serious
     - A register at the pins would be the FIFO's head, counted in its
       occupancy. The trial left ``res_data`` at +0.133 ns and the grade's
       final route at +0.240 ns (``det_ready`` +0.442 ns), so no register
       is added there and the result path keeps its timing.
     - grade-trial-1 and grade-route-7 (result outputs by the sign-off's
       timing); backpressure and regs runs of the locked testbench on the
       grade pass
   * - DR-14
     - An RTL parameter would not reach the sign-off's testbench, which
       instantiates the unit with default parameters.
     - serious
     - The grade is selected by a define (``VDU_175``) in its design
       description, in synthesis and in the equivalence reference.
     - the grade's function group (``vdu175-base``: bench, coverage,
       mutants); the grade's synthesized and routed netlists proved equal
       to the RTL with the define (``make equiv-routed GRADE=175``)
   * - G-1
     - Two added pipeline stages in the lane leave its clock gate's drain
       count short: with LATENCY 61 the last words stay frozen, and with 63
       the 5-bit ``drain_count`` wraps to 0, so a lone detection's result
       waits for the next slot and the latency run times out.
     - serious
     - Under the define the lane's LATENCY became 63 with a 6-bit drain
       count and the FFT's LATENCY 25. The final structure adds no stage, so
       the lane keeps LATENCY 61 with its 5-bit count in both grades.
     - latency run on the grade (75 and 87 with the first structure, 73 and
       85 with the final one)
   * - G-2
     - Copies of the queue's full flags in the ingress need ``occupancy``
       and a new port through ``vdu.sv``, which shifts the blanking patch's
       hunks; the patch is applied with no fuzz and fails on both grades.
     - serious
     - The copies stay inside ``u_read_sequencer`` below the patch's last
       hunk there, loaded from the same next-state logic, and are placed in
       the ingress fence.
     - make eco-rtl (no offset); blanking runs on the grade
   * - G-3
     - The define reaches only the base's design description; the ECO's
       description, synthesis, the equivalence reference and the ECO build
       folders would build the 150 MHz RTL for the grade.
     - serious
     - The grade gets its own ECO description with the define and
       5.714 ns, a define in synthesis and in the reference, and build
       folders of its own.
     - ``signoff/vdu175-eco.toml`` with ``eco/design175.json``; make
       equiv-routed and eco-equiv-routed with ``GRADE=175``
   * - G-4
     - The second pass at two lanes follows the first with no gap, so two
       added stages give 119 cycles, not 121.
     - minor
     - The two-lane count was 117 + 2; with the final structure it is 117.
     - latency run at two lanes on the grade (119, then 117)
   * - G-5
     - The plan named stage 3's row (4+3) for the twiddle stage; stage 2
       is 8+3.
     - minor
     - Stage 2's row became 8+4; with the final structure it is 8+3 again.
     - the grade's latency table
   * - G-6
     - The plan had the macro lead shortened for hold at the macro inputs,
       where a longer lead eases that hold.
     - minor
     - The read sets the least lead (0.52 ns at the trial); hold at the
       inputs is mended by a longer lead, up to 0.9 ns, or delay cells.
     - clock check of the grade's routed base (lead 0.74 to 0.81 ns slow,
       0.35 to 0.38 ns fast; ``runs/speed_grade.rst``)
   * - G-7
     - The FFT unit test fixes LATENCY 24 and builds without the define.
     - minor
     - The unit test runs with the define; its LATENCY is 25 for the first
       structure and 24, as at 150 MHz, for the final one.
     - tests/fft with and without the define (120 frames pass, latency 24)
   * - DR-15
     - A spare ``sg13g2_sdfrbpq_1`` with SCE and SCD tied low sits outside
       every chain, and the scan check traces every scan flop's SCE to
       ``scan_en`` and counts scan flops in no chain, so it fails on every
       spare in all four revisions.
     - serious
     - Spares carry the name prefix ``spare_``, and the scan check reads a
       spare flop with clock, SCE and SCD on tie-low cells as tied.
     - scan check and scan shift on the bases with spares (97 spare flops
       tied) and on the ECO revision (63 tied, 34 in chains);
       ``make scan-spares-fails``: a spare with SCE on ``scan_en`` and a
       design flop outside every chain each fail. The first ECO run, whose
       new flops kept SCE on their ties, failed the check as well.
   * - DR-16
     - One tie cell per cluster gives about 30 tied pins against the
       library's fanout limit of 8, the detailed placement's tie step
       regroups every tie anyway, and the ECO's holding and slot flops need
       ``RESET_B`` high, which a metal-only change cannot add.
     - serious
     - The spares are tied by the flow's own tie step at eight pins a tie.
       Each input is tied to its non-controlling value, and every spare
       flop's ``RESET_B`` is tied high, so each zone with spare flops has
       high ties; the ECO's flops without a reset keep theirs.
     - the sign-off's fanout check on the bases; the metal-only ECO of each
       grade (no cell added)
   * - DR-17
     - VERSION is a constant that synthesis folds into the D logic of
       ``rdata_hold[8]`` and ``rdata_hold[9]``, and 0x01 to 0x02 clears bit 8
       as well as setting bit 9, so moving a tie changes nothing.
     - serious
     - The revision change is patch logic on spares (a ``nor2b`` and an
       ``or2`` behind the decode of 0x0000), counted in the mouth zone's mix.
     - the ECO revision's testbench (VERSION reads 0x02) and equivalence
       with the patched RTL
   * - DR-18
     - Signals route on Metal2 to Metal5, the ECO reroutes its nets on all
       of them and the router moves untouched neighbours aside, so a frozen
       entry on Metal5 would fail.
     - serious
     - The ECO keeps TopVia1, TopMetal1, every base layer and the grid's
       special wires, and its record names the masks that change.
     - the sign-off's frozen check on the ECO revisions (base layers,
       TopVia1, TopMetal1); the mask comparison of base and ECO GDS and its
       failing copy with one cell moved
   * - DR-19
     - With two-input spares the 0x0014 hit takes five levels at fixed sites,
       about 1.2 ns at the slow corner against the grade base's 1.144 ns of
       read-back room, and a metal-only change cannot resize.
     - serious
     - The mouth zone's mix holds ``nor4`` and ``and4``, and each base keeps
       the read-back room that a trial metal-only ECO on it needed.
     - trial metal-only ECO on each grade's spare base and the clock check's
       room at ``rdata_hold`` (``runs/spares.rst``)
   * - DR-20
     - The smaller outline comes out of the region east of the mouth, where
       the lanes sit: at the derived die the same lane cells would fill it to
       about 75%, in the bands with the routing hot spots and the thinnest
       timing class, while the base's exclusive queue fences would keep them
       out of the strips that the queue frees.
     - serious
     - The derivative has no queue fences. Lanes 0 and 3 also start from the
       strips north and south of the field, and the placer spreads lane and
       mouth cells into them. Each region's fill at global placement is
       recorded beside the 150 MHz grade's, and a lane region above about
       70% or overflow that the 150 MHz grade does not have calls for a
       redrawn floorplan first.
     - region fill at global placement and global-route overflow of the
       derivative beside the 150 MHz grade's, and its placed timing
       (``runs/derivative.rst``)
   * - DR-21
     - With writes first, header beats in every cycle starve the head read
       after a slot release, and the next detection starts with the previous
       header in the capture register. A check that a slot was written before
       it loads cannot see this.
     - serious
     - Reads have priority. A header waits in the write register, and a newer
       one replaces it. A flag on the capture register, set by a head read
       issued after the head slot's last write and cleared by a pointer move
       or a write to the head slot, must be set at every first-pass start.
     - the flag's assertion in the RTL; the ``dr21`` run (forty header beats
       across a slot release with a detection queued); the cycle-by-cycle
       comparison with the 150 MHz RTL (``make vduc-compare``); a writes-first
       copy that must fail (``make vduc-flag-fails``)
   * - DR-22
     - Without thinned queue strips the 240 µm spare grid covers about
       2.3 mm² of the smaller core, and the spares come to about 1.09% of
       the derivative's cell area.
     - minor
     - The generic grid's pitch is 260 µm on the derivative, and the zones
       keep their sizes.
     - the spares stage's record of the derivative's base (count, area and
       share by zone, ``runs/derivative.rst``)
   * - DR-23
     - The plan's estimates put the queue at a fifth of the registers and the
       derivative near 95,000 cells, while the queue holds 5,472 of 16,323
       flops and 256 of 322 clock gates, about 9,500 cells at synthesis.
     - minor
     - The estimates were restated to 92,000 to 93,000 cells, and the
       derivative's cell ceiling is twice 93,000.
     - the derivative's trial synthesis by unit beside the 150 MHz grade's
       (``runs/derivative.rst``)
   * - C-1
     - In the first pass lane 0 covers the north strip and lane 3 the south
       strip up to about 900 µm west of the mouth, while each lane's data
       comes from the mouth and leaves to the fold selector at the east edge.
       Logic and repeaters west of the mouth draw 10.86 mW against 0.97 mW,
       and the lane datapath's worst paths (+0.091 ns) are in lanes 3 and 0.
     - major
     - The lanes share one block east of the mouth: the field 45 µm from
       the west edge with the west strip the ingress's alone, the header
       macro below the west column, the mouth 90 µm wide, the strips held
       at 10% and, beside and below the east column, at 40%, and global
       placement at 70%.
     - attempts A to F at global route and the routed base vduc-route-3
       with its sign-off (``runs/derivative.rst``, section Lane floorplan
       for release 3.0)
   * - C-2
     - The spare grid skips every point inside the field's box, which spans
       140 to 1253 µm of the core's height, so the strips where a fifth or
       more of lanes 0 and 3 stands get no cluster, and lane 3's registers
       stand up to 1,221 µm from one.
     - minor
     - The derivative's grid skips only points without a row and adds a line
       of points along each strip, at 280 µm to stay within 1%.
     - ``scripts/spare_reach.py`` on the first pass and the kept base, and
       the spare and ECO stages' records (``runs/derivative.rst``)
   * - C-3
     - In Verilator the comparison bench's read-count rule counts 10 macro
       reads for 9 causes on the DR-21 run, where the simulator passes.
     - minor
     - The rule merged a pointer move and a head-slot header in one cycle
       into one cause and counted unknown pointers before reset, two errors
       that cancelled in the simulator. It now counts from arming, takes the
       two as two causes and gives every read a cause 1 to 3 cycles before
       it. The bench's cycle count, which raced with its readers, steps at
       the falling edge.
     - ``make vduc-flag-fails`` in both simulators, with a copy that reads
       once more failing the rule in both (``runs/verification.rst``)
   * - C-4
     - The ECO stage's fallback takes a scan-enable net with room anywhere,
       and its longest new connection is not recorded.
     - minor
     - The stage logs each such connection with its length.
     - the first pass's ECO rerun with the log: three connections, the
       longest 14.6 µm; the kept base's ECO takes none
       (``runs/derivative.rst``)
