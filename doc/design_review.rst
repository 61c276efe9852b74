Design review
=============

The plan was reviewed before any design work by reading the requirements and
the plan alone and working concrete cases through it. Each finding below was
shown with a failing case, and the plan was changed before the RTL was
written. A second reading of the plan later found five more cases (S1 to S5),
the first sign-off runs found one more (S6), and the first routed top two
timing faults of the plan's handshakes (S7, S8). The review of that change
found S9. The second routed top showed that the single reset stage and the
skid buffers' gate enables could not meet timing (S10). The change that
followed was reviewed by simulation against the previous RTL and found no
fault. The top's clock structure was changed after run 035 (a shared delay
in front of each tap, clock nets routed on M4 to M7, and a trim of the
routed tree), and a reading of the requirements and the new clock section
by a reviewer who had no part in it found C1 to C4. The shared delay was
dropped again after run 040's first tree. Reading runs 031 to 035 gave F1 to
F8.
The last column names the test or run that must show each fix. Where that
test has not been run yet, the status column says so.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - The last block of a row deferred its compensated pass into the next
       row's first block, whose window holds other rows. The writer could not
       free the strips, every partition hung at the end of its first row, and
       the last result of a frame never left.
     - The last block of a row or frame runs its compensated pass right after
       its argmin. The window is five whole strips, so the slot count is exact.
     - Bench runs with several rows and frames back to back: every result
       leaves and equals the model.
   * - R2
     - serious
     - One select for both motion-field buffers swapped at a stripe change
       while partition 0 still read the row that partition 3 was writing.
     - The write side follows partition 3's stripe parity, the read side
       partition 0's previous stripe, with a fixed-priority arbiter.
     - Workload of at least three stripes, vectors equal to the model.
   * - R3
     - serious
     - One shared pixel ready stayed low for about 540 cycles while one
       partition took a strip, and starved the other three.
     - ``pix_in_ready[3:0]`` from registers, a skid buffer per partition, and
       write slots on demand.
     - Bench run with whole strips sent as bursts, ``cycles_per_block`` at
       most 1,300.
   * - R4
     - serious
     - P = 11 or 12 needs five bank words at byte offset 7, two reads of one
       bank. P = 6 or 7 takes 1,481 to 1,612 cycles a block.
     - P is 8, 9 or 10.
     - Trial synthesis record, bench at the chosen P, RTL assertion of one
       read per bank per cycle.
   * - R5
     - serious
     - The run-ahead rule held partition 2 behind an idle partition 3 in a
       frame's last stripe, and around the ring it deadlocked the first
       stripe.
     - The rule binds only where the partition below has a row, and never
       between partition 3 and the next stripe's partition 0.
     - Bench frames of 5 and 7 block rows and of one block column.
   * - R6
     - serious
     - Ports kept their ready and valid high for up to two edges after a reset
       asserted, so transfers were taken and then lost.
     - Ready and valid outputs are ANDed with every reset stage of their
       domain (see S5 for the timing of the edge).
     - Reset asserted in each cycle of a pixel burst and of an AXI write, an
       access in the first cycle after the port opens.
   * - R7
     - minor
     - A gated register group with its enable low got no edge during a
       synchronous reset and kept stale occupancy.
     - A clock gate's enable includes its domain's reset.
     - Four-state reset simulation and the reset runs of the bench.
   * - R8
     - minor
     - A core reset alone in mid-strip left a writer counting from the DMA's
       next beat, so every later window was shifted.
     - Start-of-frame marking, and the writers drop beats after a reset until
       a frame start (extended by S3).
     - Core reset alone mid-strip, then a full frame equal to the model.
   * - R9
     - serious
     - The 64x256 (46.8 um tall) did not fit a 70 x 200 um partition above
       two 84 um banks, nor in the central column.
     - Partition about 70 x 225 um, with the 64x256 at the south end.
     - Floorplan check in CI: macros legal, halos kept, utilization.
   * - R10
     - serious
     - The 50 ps hold of the typical-only SRAM view missed at FF by 20 to
       35 ps on about 816 macro inputs per partition, with no cells budgeted.
     - SRAM clock pins about 40 ps early, and hold cells counted in the area.
     - Routed sign-off hold at FF. The partition's worst SRAM input keeps
       +14.3 ps at FF and the partition's hold is met (runs 011 to 012).
   * - R11
     - serious
     - With the writer south and the 64x256 north, about 1,210 wires crossed
       the central column next to the aligner.
     - The 64x256 sits with the writer at the south end, the compensated unit
       beside the aligner (about 600 wires).
     - Global-route congestion and overflow of the partition. No overflow,
       85% of M3 and 84% of M5 used in the band where the read ports meet
       (run 011).
   * - R12
     - serious
     - One shared median path served the partitions in turn, so the fourth
       loop took 9 cycles against 7 when four argmins landed together.
     - One median and clamp path per partition, and partition 0's row-buffer
       words read ahead.
     - RTL assertions of the loop on both sides of the partition boundary
       during the workload, and flat timing of the loop.
   * - S1
     - serious
     - A centre of +16 with a best match at +16 gives dx = +32, which the
       6-bit field reads as -32, so the rate controller and the next
       prediction get the wrong vector. Only a block at both extremes shows
       it.
     - The centre's x is clamped to -16..+15, so the final x lies in
       -32..+31 and the full search range around the centre stays.
     - Model self-check of the clamp, and the bench run with content at the
       vector extremes.
   * - S2
     - serious
     - The run-ahead rule limited partitions 1 to 3 against 0 to 2, which
       they can never lead, so nothing limited partition 0. A partition
       starved of pixels lost top vectors from the five-entry history, and
       the rule lapsed at the stripe end.
     - Partitions 0 to 2 may start a block only while the history queue of
       the partition below holds fewer than four entries, where that
       partition has a row beneath. The queue runs on across stripe and
       frame ends.
     - Bench run with one partition starved inside a row and at a row end.
   * - S3
     - serious
     - Partition 3, with no row in the last stripe, could take the next
       frame's start beat before a core reset. After the reset the other
       partitions started that frame and partition 3 waited for the one
       after, so the block hung or mixed frames.
     - A 4-bit frame number comes with ``pix_in_sof``. After a core reset
       every partition holds its first frame start. Once partition 0 and
       the partitions below an enabled next frame's height hold one, all
       start at the later of the frame after the first one seen and the
       newest held frame, and discard the frames before it. Frames are
       captured in order.
     - Bench run with the reset placed in that window, and the runs with
       partition 0 a frame ahead and behind at the reset, results equal to
       the model.
   * - S4
     - serious
     - The configuration was taken "at frame start", but the partitions start
       a frame at different times, so one frame could run with two widths.
     - The core captures the configuration once, at the first forwarded frame
       start of a new frame number, into one of two copies. Each partition
       uses its own frame's copy, and a frame start waits while the other
       copy's frame is still in work.
     - Bench run that changes the width during a frame.
   * - S5
     - serious
     - The reset synchronizer cleared asynchronously and its output gated the
       port handshakes, so ready could fall inside a running neighbour's
       setup window. On release the ports opened one or two cycles before
       the logic behind them left reset, and a beat sent then was lost.
     - Both edges of each reset are synchronized before any use, and port
       ready and valid are ANDed with every reset stage of their domain, so
       they close at a clock edge and open after the last stage. A transfer
       at the assertion edge itself is taken and then discarded with the rest
       of the state, which after a core reset's resynchronization is the same
       as a refused one.
     - Bench reset sweep: no handshake from the edge after the assertion edge
       until the port opens, and an access in the first open cycle.
   * - S6
     - serious
     - Found by the sign-off crossing check on the first routed top. "Every
       reset stage" included the synchronizer's first stage, so its output
       fed the port gating and the distributor's clock-gate enables. An
       assertion near a clock edge can leave that stage metastable, and the
       value would spread into logic.
     - The ports close from the second stage, one edge later than before.
       The interface note's reset table and text, and the bench's closed-port
       checks and register-port accesses across a reset, changed to match.
     - Sign-off ``crossings`` at the top (run 016 found it), and the bench
       reset sweep and register-port reset runs, which pass with the change.
   * - S7
     - serious
     - Found on the first routed top (run 018). The distributor's grant read
       the four partitions' ``pix_ready`` in the same cycle, so the ready of
       ``u_search3`` crossed about 330 um of the south strip into the grant and
       the enable of the broadcast register's clock gate, which is clocked
       about 200 ps ahead of its registers: setup missed by 777 ps at SS.
     - The distributor registers each ``pix_ready`` and offers a partition a
       beat only when it was ready in the last cycle and was offered nothing
       in the last two. The partition's ready falls only after it takes a
       beat, so every offer is taken in its cycle. A partition then gets at
       most one beat in three cycles.
     - RTL assertion that every offer is taken, in every bench run; bench
       ``cycles_per_block`` (1,217 with the change, limit 1,300).
   * - S8
     - serious
     - Found on the first routed top (run 018). The formatter's round-robin
       grant read the partitions' ``res_valid`` and drove ``res_ready`` back in
       the same cycle, so ``u_search0``'s result crossed about 330 um to the
       east strip and back: setup missed by 439 ps at SS.
     - Each partition's result is taken into a register beside its pins, and
       ``res_ready`` is that register's empty flag (for partition 3 also the
       row buffer's write flag). The arbiter works from those registers.
     - Bench results equal the model in every run; flat timing of the result
       path.
   * - S9
     - minor
     - Review of the S7 change. At the first block of each row the partition
       waits for about 200 beats of strips 2 to 4 and its current group, at
       one beat in three cycles (about 630 cycles, against about 412 at one in
       two before). Counted over whole rows, a partition then takes 1,319
       cycles a block on frames 8 blocks wide, 1,310 at 9 and 1,301 at 10,
       over the 1,300 limit, and 1,274 at 16. The fit is 1,227 + 742/W, so
       2160p (240 blocks) gives about 1,230.
     - Open. A second registered flag from the partition, room for two beats,
       would let the distributor offer two beats in three cycles. That changes
       the partition, so it waits for the partition's next change. The bench's
       own figure averages the steps inside a row only, so it reads 1,217 to
       1,223 at these widths and does not see the row start.
     - Bench workload on 8, 9, 10 and 16 blocks wide frames, 12 and 16
       blocks tall, five seeds each, timed from the results at the port
       (run outside CI with a width option in the case generator, not
       committed).
   * - S10
     - serious
     - Found on the second routed top (run 020). The top's single reset stage
       fed about 1,500 loads across the die, among them the enables of the
       skid buffers' and the broadcast register's clock gates, and the pixel
       input port fed the skid gates' enables as well. The gates are clocked
       ahead of their registers and need 113 ps of setup, so setup missed by
       503 ps at SS on 794 endpoints, and ``pix_in_ready`` missed its output
       budget by 174 ps.
     - The top's stage is copied once per partition and per unit, and each
       port side has copies of its own that feed only its gate. The skid
       entries and the broadcast register hold data only: their gates leave
       the reset out, and the entries' enables read only the buffer's count
       and pop. An empty entry now loads whatever the port shows. The
       register port's configuration, which reached those enables through
       the frame-start check (-570 ps at the tree of run 022), now passes one
       ``core_clk`` register before the distributor reads it.
     - Bench and coverage pass on the new RTL, and a four-state comparison
       with the previous RTL over six seeds (random reset times, unknown
       pixel data while ``pix_in_valid`` is low) gave equal port traces cycle
       for cycle (run outside CI on the change before the port-side copies
       were split off, not committed); reset-sim; sign-off timing of run
       025, in which no reset path and no skid-buffer gate enable misses
       (two of the predictor's gate enables miss by 27 ps, from partition
       outputs).
   * - C1
     - serious
     - Each row buffer is clocked 40 ps ahead of the mean early arrival of
       all its neighbouring registers, but hold at its inputs binds on the
       earliest launching register. ``u_mfrow0`` hangs on the east strip's
       tap while its write registers come through a channel riser, and the
       two share only the root buffer. In run 035 ``u_pred.write_word[37]``
       was clocked at 331.5 ps at FF and the macro at 347.9 ps, and in run
       038 the write address into ``u_mfrow1`` missed hold by 14.8 ps at FF.
     - Open in the tree. The target should come from the earliest launching
       register at FF, balanced against setup into ``addr_in`` at SS (+41 ps
       in run 035), and the macro's feed should leave from the branch that
       clocks the predictor's write gate. Until then the routed repair of
       run 041 adds hold buffers on the write enable and address.
     - Sign-off hold at FF on ``u_mfrow*/wd_in*`` and ``addr_in*``: -13.3 ps
       in run 040, met in run 041 (+7.1 ps worst at FF over the whole top),
       by buffers.
   * - C2
     - serious
     - Groups were balanced at SS only. A group delayed by BUFx4 chains
       shrinks by about 1.9 times from SS to FF, and one delayed by trunk
       wire by less, so in run 035 ``u_pred.pending_copy[0]`` and
       ``u_dist.copy_seen[5]`` were 23.7 ps apart at SS and 40.3 ps at FF,
       and hold missed by 8.2 ps at FF.
     - Balancing the sum of the misses at SS and FF at the tree stage was
       tried in run 038 and left 125 ps of skew at SS, so the tree stage
       balances SS, and the trim after routing balances the sum of both on
       extracted wires.
     - Trim log and sign-off hold at FF of run 040.
   * - C3
     - serious
     - The tree was balanced on placement estimates and judged at global
       route on different ones. Run 037, with clock wires estimated as run
       035 extracted them, read FF hold at -41.5 ps at global route against
       +3.7 ps after the tree, and global route added 3,395 hold buffers.
     - The clock estimate stays on M5 at every stage before routing, the
       router keeps clock nets on M4 to M7 (the SDC is read before global
       route), and the trim corrects the routed tree on extracted wires.
     - Global-route and trim logs of run 040.
   * - C4
     - minor
     - The repair was said to leave the taps' delay alone, but the nets of
       the shared tap delay and of the ``ctrl_clk`` delay chain did not
       match the pattern that holds nets.
     - The pattern now covers ``ctrl_clk_delay``. The shared tap delay was
       dropped (run 040's first tree left one gate 145 ps late).
     - The held-net count in the tree stage's log of run 040.
   * - F1
     - serious
     - Read from runs 031 to 035. The top's registers were clocked at 563 to
       689 ps at SS, and each partition was fed from the root, so boundary
       paths shared only the root and 5% OCV cost about 30 ps on each side.
       The tree stage needed 2,873 hold buffers, and the skew rose from 50 to
       125 ps once routed.
     - The specification's clock budget; clock nets routed on M4 to M7 with
       the SDC read before global route; the trim of the routed tree
       (run 040); the repair on the routed wires, with a leaf of its own for
       far sinks and delay in front of late clock gates (run 041).
     - Sign-off of run 041: setup +3.3 ps, hold +7.0 ps at FF. The hold
       buffers (5,818) did not fall below half of run 035's: open.
   * - F2
     - serious
     - Run 032: one BUFx10 drove the 116 loads of the aligner's byte-shift
       select, 0.333 ns of slew at FF against 0.32 ns.
     - Placement splits each buffer-driven net of more than 100 loads by a
       copy of its buffer, by position.
     - Run 039 sign-off: 0.318 ns at SS, 0.272 ns at FF.
   * - F3
     - serious
     - Run 032 read -9.6 ps at global route and -68 ps after detailed routing
       at the partition.
     - 49 of the 59 ps were traced to the north banks' write paths; the route
       stage repairs them against 50 ps more uncertainty, and the routed
       flavour swaps close the rest.
     - Run 039: -1.3 ps at global route, -48.9 ps routed, +10.4 ps after 38
       swaps. The gap is smaller on the bank writes only: open.
   * - F4
     - serious
     - Flat timing of runs 039 and 040 read -32.3 ps on ``search_to_pred``.
     - No register stage was added: the top's routed repair closed it.
     - ``make flat-timing`` on runs 039 and 041: +32.0 ps, loop 6 cycles.
   * - F5
     - serious
     - Run 035: shift hold -49 ps (``scan_en`` into a reset stage), func hold
       -8 ps at FF on scan inputs, clock slew 99 ps at ``u_pred.write_last``,
       signal slew 0.39 ns on placement's repair buffers.
     - ``scan_en`` free for hold repair, slew margin 25% at global route
       (run 040); hold buffers on the routed wires and a leaf buffer beside
       the two far write registers (run 041).
     - Sign-off of run 041: hold +4.7 ps in shift mode at FF, clock slew
       56.4 ps, signal slew 0.288 ns.
   * - F6
     - minor
     - The top's ctrl root holds 97 flops, so its chain is 97 long against
       500 to 501 for the core chains.
     - A lockup-latch stitch balanced the chains (449 to 450 flops) and
       passed the shift simulation, but placement then lost 220 ps on the
       reset paths. A second stitch (runs 055 and 056, branch
       ``trial/scan-lockup``) ends the crossing chain's core part beside
       the ctrl flops, so the latch's functional-mode hop stays short; it
       met timing through the routed repair (+10.1 ps, hold +14.1 ps), but
       the route of the repaired nets did not converge. A third (runs 058
       to 064, branch ``scan-balance``) routes every signal net again,
       keeps the trimmed clock wires and repairs to a 25 ps margin: the
       frozen top signs off (run 063), but its ECO breaks the slew limit
       on the west trunk's riser (0.340 ns).
     - Held back and open after three attempts. Adoption needs a buffer on
       that riser, the ECO's ``except`` list for the new top and a clean
       ``make signoff``.
   * - F7
     - minor
     - The pending row ``limits-cells`` treated the sign-off command's planned
       size as a miss.
     - The row was removed (commit c4bb0f6).
     - Sign-off of runs 039 and 041 (size check).
   * - F8
     - minor
     - No level had a record row.
     - Each clean run is recorded with ``--record``.
     - ``runs/signoff.csv``: partition run 039, top run 041, partition ECO
       run 053, top ECO run 054.
