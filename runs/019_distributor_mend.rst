Runs 074 to 077: the distributor's frame rules mended, the top laid out again
============================================================================

The pixel distributor could hang, or start the partitions on different
frames, after a core reset that met the partitions' streams a frame apart,
and after a dropped frame sent with fewer block rows than its captured
height. The RTL was mended, the bench's reset model rewritten to the new
rules, and the top laid out again with release 1.0's flow. The partition
and its ECO did not change and were rebuilt from an empty build folder.

Cause and fix
-------------

- After a core reset each partition started at its first frame start whose
  number differed from the first one noted. With partition 0 a frame ahead
  (noted D, the others meeting C first), partitions 1 to 3 started C and
  partition 0 started E. With partitions 1 to 3 ahead (noted D, partition 0
  meeting C), partition 0 started C. Now every partition holds its first
  frame start, and once partition 0 and the partitions below an enabled
  next frame's height hold one, the common frame is the later of the frame
  after the noted one and the newest held frame.
- A copy was kept while a partition that the captured height gave a row had
  not reached the frame. A dropped frame's captured height need not match
  what the DMA sends (after a register port reset it is 240 x 135), so a
  partition that never saw the frame held every later frame of the same
  lowest bit. A dropped frame's copy now waits for no partition that has not
  reached it, and such a partition discards the frame later as an old one.
- Frames are now captured strictly in order: a frame start one after the
  last capture captures, a later one waits, and an older one held in
  neither copy is discarded. The old rule captured any new number whose copy
  was free, so a partition that skipped frames without rows could capture a
  frame ahead of partition 0 and hold its copy against it.
- The bench's hold check found the first version popping a held frame start
  when its registered check also read as old (6 of 40 ``core_reset`` seeds,
  for example seed 31: ``partition 2 took the start of frame 3 while it
  should hold that of frame 2``). The pop now excludes report checks.

Tests
-----

Four extra-bench runs at both top levels. The old RTL is 0ba795a's parent.

=================  ====================================================  =======================
run                old RTL                                               new RTL
=================  ====================================================  =======================
``resync_lead``    ``no pixel beat taken and no result word for 20000    PASS
                   cycles with work due`` (cycle 35235)
``resync_lag``     ``partition 0 sent c3800ff000bee400 with no word      PASS
                   expected`` (C's block (0,0)), then a stall
``dropped_short``  ``no pixel beat taken and no result word for 20000    PASS
                   cycles with work due`` (cycle 38304)
``short_frames``   PASS                                                  PASS
=================  ====================================================  =======================

On the final RTL, seeds 20 to 59 of twelve tests passed (480 runs), the
bench and coverage groups passed (lines 99.9%, branches 98.9%, no line or
branch of ``tcm_pixel_dist`` uncovered), and the top's mutants gave 29 of
30 and 17 of 20. The new control survivor clears ``pass_dy`` while waiting
instead of at a block's start; every block's last pass already leaves it at
0 (verification note, Known weaknesses). No run sends a partition a frame
start more than one frame after the last capture, so that wait is not
exercised.

CI
--

``.ci/run`` in a clean clone with an empty home passed on 296e486 (24 min
18 s), 1cfa4fe (22 min 32 s) and 7c7856b (27 min 18 s, beside a sign-off
run). Its early check of the top now reads the placed database
(``make top-early``): SIGNOFF PARTIAL with lock, placement (taps of all
13,319 cells), exceptions, constrained and sdc passed. Without the
partition's Liberty in CI, paths through the partitions are not judged
there. On this session's build, with the views, the same check passed on
13,520 cells.

Partition, run 074
------------------

The machine's build folder was empty, so the partition, the updated kit
and the partition ECO were built again from the committed files, which had
not changed since release 1.0. ``signoff run`` gave SIGNOFF PASS with 29
checks for ``tcm_search`` (setup +10.4 ps at SS, hold +2.0 ps at FF, cell
area 6,111.5 um2) and 30 for ``tcm_search_eco`` (setup +0.29 ps, hold
+9.7 ps, 156 cells changed), with the record compared. Every figure equals
runs 039 and 053, and the partition's pictures came out byte for byte the
same.

Top, runs 075 to 080
--------------------

Run 075 laid the top out with release 1.0's flow and the mended RTL, four
threads a stage and eight for detailed routing. The distributor's new
frame-state registers (``running``, ``reported``, ``may_lag``,
``last_frame``, ``reported_frame``) are not in the placement's seeded
control group and were placed freely.

=============================  ========  ==========  ========  ==========
stage                          WNS (ps)  TNS (ps)    hold (ps)  DRC
=============================  ========  ==========  ========  ==========
placement                      -38.3     -147.6
clock tree                     -65.5     -544.0      +4.9
global route                   -85.0     -332.8      +11.8
detailed route (2,303 s)       -62.3     -797.8      -6.5      0
routed repair                  -78.9     -314.9      +10.0
=============================  ========  ==========  ========  ==========

The worst setup path before the routed repair is a scan input into
``u_pred``, which the flow times with the shift enable free and sign-off
times only in shift mode. After the repair the worst is the core
synchronizer's path to ``pix_in_ready[1]``::

    u_core_rst_sync.reset_n$_DFF_P_/CLK   700.5 ps (clock network delay)
    pix_in_ready[1] (out)                1162.8 ps arrival
    u_dist.last_frame[0]$_SDFFE_PN0P_/CLK 651.8 ps (reference at the mean)
    slack                                  -78.9 ps

The tree stage hangs the synchronizer 40 ps ahead of the mean on placement
estimates; on the routed wires it came 49 ps after it. The routed repair
now moves its clock pin (the step of run 073), and runs 076 to 078 tried
the target:

==========  ==================================  ===============  ==============
run         nets searched within 60 um          net found (SS)   repair's WNS
==========  ==================================  ===============  ==============
076         leaf and tap buffers, 40 ps ahead   663.7 ps         -54.9 ps
077         and group delay buffers, 60 ahead   583.5 ps         +0.22 ps
078         and group delay buffers, 40 ahead   609.4 ps         -26.3 ps
==========  ==================================  ===============  ==============

The mean was 647.8 ps. Run 077 went on: second detailed route to 0
violations in 2,194 s, touch-up +6.73 ps at SS and hold +9.25 ps at FF.
Its sign-off (``--record``) gave SIGNOFF FAIL:

- lvs and routing: one short on V1, M1 to M3 at 152.5, 9.0 um between the
  synchronizer's old leaf net and ``core_clk_group6112``. The moved clock
  pin kept its old net's wire. The routed repair now routes every clock net
  that lost or gained a pin again, and so does the ECO.
- clocks, port skew: the synchronizer 59.1 ps ahead of the mean at TT and
  67.0 ps at FF, against 45.45 ps, and four partition reset-stage
  registers late at SS (``g_search_reset[2].u_stage.reset_n`` 61.6 ps).
- clocks, slew: 80.3 ps at TT against 60 on ``u_dist.g_copy[0].height[7]``,
  32 of 3,623 pins. Half of each captured copy (the width and height read
  by the predictor) lies 75 to 112 um along the north strip behind one
  ICGx2 clone of the copy's gate.

Setup, hold, electrical, IR, placement, grid, power, equivalence,
crossings, bench, coverage, gate-level simulation, sdc, constrained and
exceptions passed. The run was stopped before DRC, mutants and the record.

So 60 ps ahead breaks the port-skew limit and 38 ps ahead leaves the path
26 ps short. The data path itself takes 462 ps from the synchronizer in the
south strip (150.9, 8.9 um) to the west port, 192 ps of it in two long
wires, so the next layout needs a shorter path rather than another clock
target.

Run 079, the top ECO on run 077, stopped twice. The kit update took the
west trunk's riser to ``clone_1_core_clk_tap_west_3`` to 346.6 ps of slew
at SS against 320, and the two gate clones of the captured copies to 76.0
and 85.7 ps at TT. The far-sink step then stopped on a clock net whose
driver is a clock gate. The ECO now skips such drivers and puts a repeater
halfway along a trunk riser that stays over the limit (for run 077 at 12.0,
181.3 um), but it was stopped once run 077's sign-off showed the short.

Run 080 repeats run 077's routed repair with the moved clock nets routed
again (312 nets): second detailed route to 0 violations, touch-up +6.36 ps
at SS and hold +9.26 ps at FF. Its sign-off passed lvs and routing, so the
short is gone, and failed clocks as before::

    fail port_skew/func/SS/core_clk: 0.057863 ns (at most 0.04545), u_dist.pix_valid[1]$_SDFF_PN0_/CLK at 0.6647, mean 0.6069; 4 of 2187 port registers over
    fail port_skew/func/TT/core_clk: 0.058553 ns (at most 0.04545), u_core_rst_sync.reset_n$_DFF_P_/CLK at 0.4122, mean 0.4708; 1 of 2187 port registers over
    fail port_skew/func/FF/core_clk: 0.06643 ns (at most 0.04545), u_core_rst_sync.reset_n$_DFF_P_/CLK at 0.325, mean 0.3914; 1 of 2187 port registers over
    fail slew/func/TT: 80.269 ps (at most 60), u_dist.g_copy[0].height[7]$_DFF_P_/CLK; 32 of 3623 pins over

Setup (+6.36 ps at SS), hold (+3.9 ps at FF in shift mode, +9.3 ps in
functional mode), electrical, DRC, IR, placement, grid, power, equivalence,
crossings, bench, coverage, mutants, gate-level simulation, sdc,
constrained, exceptions, levels and goals passed. The cell area is
3,096.1 um2 and ``power_mw`` 242.33 against 3,081.4 um2 and 242.09 for
release 1.0, so the record check read the new figures as moved. Its
verdict was SIGNOFF FAIL only because the pending list still held the lvs
and routing rows, which are now removed, and clocks and record stand open.

Run 081 is the top ECO on run 080, with six threads for its route and the
partition ECO's views of run 074. It put the repeater on the west riser
(at 12.0, 181.3 um) and ended at -3.75 ps of setup at SS, from
``res_out_ready`` into the enable of ``u_fmt.u_spare_gate``, and +10.2 ps of
hold at FF. Its sign-off (without ``--record``) passed lvs, routing, electrical
(the riser now within the limit), equivalence, bench, coverage,
gate-level simulation, and failed:

- frozen: the ``except`` list still names release 1.0's changes, and the
  riser repeater changes the clock tree (``clone_1_core_clk_tap_west_3``
  and ``core_clk_trunk_west_2``),
- slack: -7.0 ps at SS from ``res_out_ready`` into
  ``u_fmt.u_spare_gate/ENA``,
- clocks: the frozen top's port skew and copy-register slew, now 85.7 ps
  at TT.

DRC, IR, mutants, levels and goals passed, and the record check read the
new figures as moved: SIGNOFF FAIL with 27 checks passed and frozen, slack,
clocks and record failed.

What the next layout needs, from these runs:

- A shorter path from the core synchronizer to the ``pix_in_ready`` pins,
  so that the synchronizer can stay within 45 ps of the mean. It is fixed
  50 um west of the middle of the south strip, between ``pix_in_ready`` and
  ``res_out_valid``, and the path takes 462 ps.
- The captured copies' registers under one leaf: the half that the
  predictor reads lies in the north strip behind a gate clone whose net
  reads 80.3 ps at TT.
- The port registers that came out late at SS (``u_dist.pix_valid[1]``,
  ``g_search_reset[2].u_stage.reset_n``) balanced on the routed wires.
- Then the top ECO with its riser repeater, the own checks on both
  hierarchies, one ``make signoff`` and the release runs.
