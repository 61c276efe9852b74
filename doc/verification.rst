Verification
============

The block is verified by one self-checking testbench at the top level
(``tb/tcm_tb.sv``) against a Python reference model (``model/tcm_model.py``).
Both were written from the specification and the interface note, apart from
the RTL. The bench acts as the fetch DMA, the rate controller and the AXI4-Lite
master. It makes its frames from an integer hash texture with per-frame
motion, and ``model/gen_cases.py`` makes the same frames in Python and writes
the expected result words into ``tests/cases/``. A difference between the two
generators shows up as a failed run.

Every result word is compared, all 64 bits, in the order of its partition,
and every expected word must arrive. The port rules of the interface note are
checked on every cycle: ``pix_in_ready`` and the result and AXI valid and
ready outputs closed during each reset, a held word never changing, AXI
responses, and the status counters.

Runs
----

The sign-off tool runs the bench twelve times, each with a watchdog, which
is as many runs as it allows. Five more runs are extra benches, which count
for coverage and mutants but not at a release. ``held_results`` is listed in
both levels' sign-off configurations, and the four runs on the pixel
distributor (``resync_lead``, ``resync_lag``, ``dropped_short`` and
``short_frames``) in both top levels'. These four also fail once no pixel
beat and no result word has moved for 20,000 cycles while work is still due.
No run sends a partition a start-of-frame beat more than one frame after the
last captured one, since the bench writes ``FRAME_SIZE`` only after the
previous frame is captured, so the wait of such a beat is not exercised.

.. list-table::
   :header-rows: 1

   * - run
     - what it drives
     - review cases
   * - ``workload``
     - sustained traffic over several stripes and two frames, random gaps.
       Prints ``FIGURE cycles_per_block`` and fails any partition above 1,300
       cycles a block. Gives the activity for power.
     - R2, R12
   * - ``bursts``
     - whole 64-beat strips as bursts, long stalls of ``res_out_ready``
     - R3
   * - ``shapes``
     - frames of 5 and 7 block rows, one block column, 1 x 132 blocks, back
       to back
     - R1, R5
   * - ``extremes``
     - vectors at -32 and +31, clamped centres, flat content with ties,
       compensated differences of +/-510
     - S1
   * - ``core_reset`` (two seeds)
     - a core reset alone at a random point of the traffic, at the minimum
       length, then an access in the first open cycle and a whole frame
     - R6, R8, S5
   * - ``ctrl_reset``
     - a register port reset alone during a frame, with a read held across it
     - R6
   * - ``reset_sweep`` (two seeds)
     - each reset, and both together, asserted in each cycle of a pixel
       burst, an AXI write and a read of a core counter
     - R6, R7, S5
   * - ``registers``
     - every register, byte strobes, SLVERR, a read and a write at one edge,
       a width change and ``ENABLE`` at 0 during a frame
     - S4
   * - ``resync``
     - a core reset while partition 3 holds the next frame's start and
       partitions 0 to 2 still work the last stripe
     - S3
   * - ``uneven``
     - one partition starved of pixels inside a row and at a row end while
       the partition above runs ahead
     - S2
   * - ``held_results`` (extra bench)
     - ``res_out_ready`` held low for 9,000 to 12,000 cycles once in each
       frame, so that the partitions fill their result registers and wait
       after ``mv_valid`` while the predictor hands them the next centre.
       Fails unless some hold lets at least 14 words out within 200 cycles of
       its end (the formatter's output and spare registers, and a slice, a
       result register and a slot for each partition).
     - none
   * - ``resync_lead`` (extra bench)
     - frames B to F of 6 x 4 blocks at full rate. A 6-cycle core reset while
       partition 0 is inside its row of C and the others inside their rows
       of B. Partition 0 alone then gets the rest of C and the start of D,
       and after that all four are served. Fails unless D is noted, the
       common frame is E and exactly the words of E and F arrive.
     - S3
   * - ``resync_lag`` (extra bench)
     - the same with frames of 6 x 5 blocks and partitions 1 to 3 inside
       their rows of C while partition 0 has row 4 of B to come. Partition 1
       alone gets the start of D after the reset, and partition 0 then meets
       the start of C. Same checks.
     - S3
   * - ``dropped_short`` (extra bench)
     - a register port reset of 6 cycles between frames, then a 1 x 3 frame
       captured with ``ENABLE`` at 0 and the reset size, a 1 x 3 frame and two
       2 x 4 frames. Fails unless exactly the 19 words of the three enabled
       frames arrive and ``FRAME_COUNT`` counts all four.
     - S4
   * - ``short_frames`` (extra bench)
     - four frames of 1 to 3 block rows between frames of 4 and 5, with
       partition 3 served first and partition 1 starved inside its last
       short row, so partition 3 takes the next frame's start while
       partition 1 is a frame behind. Fails unless that order is seen and
       every word arrives.
     - R5, S4

Every run of the sign-off tool builds the partitions as written, at
``CANDIDATES`` = 8. The own check ``make bench-candidates`` repeats the
twelve runs at 10 (see below).

All twelve runs take about 11 s of simulation together, ``held_results``
about 1.6 s more and the four distributor runs about 2 s more. The sign-off
tool also measures line and branch coverage over the RTL and draws mutants
at both levels.

Readings of the specification
-----------------------------

- The resynchronization rule applies from power-up too, so the first frame
  after any core reset is discarded and the bench sends a short one first.
- After a core reset the bench records each partition's first
  start-of-frame beat by the frame's index in the run, and notes the first
  of them. Which partitions must hold one follows ``CTRL`` and
  ``FRAME_SIZE`` as written. Words are then due for every enabled frame from
  the common frame on.
- The core notes the first start-of-frame beat to reach a skid buffer's
  head, a few cycles after it transfers, and the bench the first one to
  transfer. The two differ only when two partitions' beats transfer within a
  few cycles of each other. So after a core reset the bench offers no other
  partition a start-of-frame beat for 8 cycles after the first one.
- A partition's first start-of-frame beat after a core reset waits in its
  skid buffer until the common frame is found, so a partition that takes a
  second one before then fails the run.
- A core counter read that meets a core reset may return the old value or 0.
- ``FRAME_COUNT`` is checked by differences, since a frame discarded during
  resynchronization is not captured.

Known weaknesses
----------------

These mutants survive. Each but the last was shown by analysis and by a bench
that hashed every top-level output in every cycle to change nothing at the
ports.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port shows it
   * - ``tcm_search_seq``: ``first_step`` never set after reset
     - It only lets a write slot go ahead of a block's first window read. The
       slot would pause the search a cycle later anyway, so neither results
       nor block time change. The 4-cycle first-read assertion concerns a
       read inside the partition.
   * - ``tcm_search_seq``: ``pmv_ready`` of partition 3 stuck at 1
     - The predictor offers a centre only after the previous block's
       ``mv_valid``, when the partition always waits for one.
   * - ``tcm_history_queue``: every push also writes entry 3
     - Pushes come only while the queue holds three entries or fewer, so
       entry 3 holds a live vector only when no push can come.
   * - ``tcm_search_seq``: reset value of ``pass_dy``
     - Starting a block sets ``pass_dy`` before any use.
   * - ``tcm_search_seq``: ``pass_dy`` cleared in the waiting cycles instead
       of when a block starts
     - The last pass of every block leaves ``pass_dy`` at 0, so the clear
       never changes it. Shown by reading the pass sequence only, not by
       the hashing bench.

One more partition mutant is caught only by the extra run. With
``drain_done`` stuck at 1 where it selects the update of ``mv_y``, the
register follows ``final_y`` in every cycle. The predictor and the history
queues use ``mv_y`` only as sampled with ``mv_valid``, when both versions
agree. A partition whose slot is still full waits in its final state after
``mv_valid``, though, and there it takes the next centre as soon as the
predictor offers it. A new ``centre_y`` that differs from the last one moves
``final_y``, so the slot then loads a wrong ``mv_y`` and a wrong row for the
compensated pass, and the result word differs. The slot is still full at
that point only while the partition's result register waits on the
formatter. In none of the twelve runs does a partition take a centre in its
final state, so at a release, where only they count, this mutant would
survive again.

Not checked by the bench: that ``pix_in_ready`` is a register output (not
visible at the ports), gate-level behaviour, and the scan chains, which the
scan shift simulation is to cover after stitching.

The ``cycles_per_block`` figure is the mean step between results of one
partition inside a row, from the third column on. It leaves out the first
block of each row, which waits about 630 cycles for its window (review
finding S9), so it reads 1,217 on the 8-block-wide workload where whole rows
take about 1,319 cycles a block. The bench also takes frames of at most 16
blocks of width, so 2160p widths are not run.

Own checks
----------

These checks cover what the sign-off tool does not.

- ``make reset-sim``: a four-state Icarus simulation of ``tcm_top`` from an
  all-X start, with both resets held for their minimum lengths. No control
  output (``pix_in_ready``, ``res_out_valid``, the AXI ready and valid
  outputs, ``scan_out``) may be X or Z from the edge after each assertion
  edge on, and the ports must open in time. Icarus cannot compile
  ``tcm_pixel_dist``, ``tcm_predictor`` and ``tcm_search_seq`` as written (a
  variable index into a packed array inside a constant expression, and
  ``$past``), so the script reads those three through the synthesis frontend
  and simulates them as its plain Verilog. Their X propagation is then that of
  multiplexers, which is more pessimistic than the RTL's, and their
  assertions are not active in this run. The kit's SRAM models are used
  without their specify blocks. The check must also fail on a run with no
  register port reset and on an RTL copy with one ready flop left out of its
  reset.
- ``make bench-candidates``: the twelve bench runs, built with Verilator
  with assertions on, on a copy of the RTL whose four partitions take
  ``CANDIDATES`` = 10. The kit's SRAM models are used with each write
  storing the word as written (the models as installed OR it into the old
  word). At 8 the row passes cover dx -16 to +15 and one column of column
  passes covers +16, so the step from one column to the next is taken only
  at the end of the last pass. The dx that it leaves reaches no result before
  the next block clears it (the argmin takes pass coordinates only from
  search passes), so a fault in that step shows at no port. At 10 the
  column passes cover three columns. Every run must pass, and the workload
  run must print its ``cycles_per_block`` (1,024 in run 087). The check must
  also fail on a copy with the column step reversed (``pass_dx - 1``),
  where 10 of the 12 runs fail on result words. The same copy at 8 passes
  all twelve runs. ``CANDIDATES`` = 9 is not run.
- ``make scan-search`` and ``make scan-top``: the placed netlist of each level
  (``make scan-eco``: the ECO levels' final netlists, with their hold buffers),
  with cell models made from the kit's Liberty and a hand-written ICG model,
  shifts a random pattern through every chain. Each ``scan_out`` must return
  it after exactly the chain length with the inversion the stitching report
  gives, and every flop must hold the bit of its reported place. The top run
  covers the top's eight chains; the partitions' 32 are covered by the
  partition run. The check must also fail on netlists with one chain cut and
  two flops of another chain swapped, and exactly on those chains.
- ``make flat-timing``: both levels' netlists linked flat in OpenSTA, one
  session per mode and corner, with the top's SDC, and the crossing groups
  (partition to predictor, predictor to partition, broadcast to partition,
  partition to formatter) reported apart, next to the worst path between
  registers and memories anywhere in the hierarchy. The port budgets are set
  against the mean clock arrival of the top's own registers, and linked flat
  that mean would take in the partitions' registers as well, so paths that
  begin or end at a port are left to sign-off at each level. It fails on any
  negative slack or on
  a group that matches no path, and must also fail on a 300 ps clock and on a
  netlist with a partition left unlinked. It also counts the register stages
  of the prediction loop (6 on the shortest chains, against the limit of 7).
  Until routing, it runs on the placed databases with or without placement
  wire estimates, and says so in every summary row.
- ``make gating-check``: counts the flip-flops of each level and those whose
  clock pin is reached from a clock gate's output through buffers and
  inverters alone. Memories and, at the top, the partitions are not counted.
  At least 80% of each level must be gated, and the ungated flops are listed by
  their first hierarchical name and by clock source. It reads the partition's
  final database and the top's placed one until the top is routed. It must also
  fail on both levels with the loads of the gates in ``u_sad`` and ``u_dist``,
  and of the tree builder's copies of those gates, moved onto the gates'
  clock inputs.
- ``make ir-sum``: adds the static IR drop of the partition's and the top's
  sign-off reports for each rail (VDD, VSS), and fails on a sum above 2.5% or
  on a report, rail or figure that is missing. It must also fail on two
  hand-written reports whose VSS drops add up to 2.62%.
