Runs 082 to 086: the top's routed repair for port skew, clock slew and a gate enable
====================================================================================

Run 080 laid out the mended top (record 019) and failed sign-off only on
clocks: port skew against 45.45 ps (the core synchronizer 58.6 ps ahead of
the port registers' mean at TT and 66.4 ps at FF, and the pix_valid
registers 57.9 ps after it at SS) and clock slew (80.3 ps at TT against 60
on the captured copies' registers). Its top ECO (run 081) also missed
setup by 7.0 ps at SS into the enable of ``u_fmt.u_spare_gate``. These
runs keep run 080's placement, tree and first detailed route
(``5_2_route.odb``) and change only the routed repair
(``flow/top/repair.tcl``), which is followed by the second detailed route,
the touch-up and the final stage.

Causes
------

Read on run 080's final database, one corner a session, against the mean
of the registers that sign-off counts as port registers:

- The tree nets near the synchronizer in the south strip are the group
  delay chains and the subtrees of the taps near the root, whose delay is
  nearly all cells. They scale with the corner more than the rest of the
  tree, which has long trunk wires, so a register on them comes later
  against the mean at SS than at FF. The repair had hung the synchronizer
  on a chain net 40 ps ahead at SS, which left it 58.6 ps and 66.4 ps ahead
  at TT and FF. The south strip's leaves came about 58 ps late at SS and
  6 ps early at FF.
- The synchronizer's path to ``pix_in_ready`` was a chain of a few buffers
  with one 205 um wire (273 ps of slew, 230 ps from the first buffer to the
  close gate at SS), so it needed the synchronizer early.
- Two gate clones of the captured copies (``clone_1_u_dist.g_copy[*].u_gate``,
  from the placement's repair) drive 16 registers each, 37 um apart, as
  ICGx2 with no tree below them.
- A hold buffer that the repair put on ``res_out_ready`` took
  ``u_fmt.u_spare_gate``'s enable to +4.1 ps, and the kit update takes
  about 11 ps more.
- Sign-off counts as port registers those on the worst path from an input
  or to an output, ``scan_in`` included, so the chain heads in the south
  strip count too.

Changes to the routed repair
----------------------------

- Synchronizer clock: the tree net within 60 um that comes earliest at SS
  while it stays within 40 ps of the mean at SS and 36 ps of the early
  mean at FF.
- Port registers: every register that reaches a port through logic alone
  (the asynchronous resets aside) and comes more than 38 ps after the mean
  at SS moves up to the net that drives its leaf buffer. One more than
  38 ps before it moves down to the nearest leaf buffer that its net
  drives. A tree buffer left with no load is removed.
- Clock gate sizes: a gate whose registers read over 80 ps of slew at SS
  is upsized (the copy gate clones went to ICGx4 and ICGx3: 116.8 and
  106.1 ps to 65.5 and 73.9 ps at SS).
- Repeaters: the single-load buffers between the synchronizer's first
  shared net and ``pix_in_ready``'s close gate are replaced by a BUFx12f
  every 75 um or less along the south and west strips (4 over 259.6 um).
- Clock risers: a clock net whose buffer sink reads over 300 ps of slew
  at SS gets a repeater halfway, as the top ECO does.
- Gate enables: after the hold repair, gates whose enable has less than
  20 ps get a buffer in front of their clock pin as long as their
  registers' launches keep 40 ps, and hold is repaired again.

Run 082
-------

The first version (commit be352cb: synchronizer, ``pix_valid``, gate
sizes, repeaters, gate enables) ended the repair at +6.11 ps of setup and
+10.04 ps of hold, with the path to ``pix_in_ready`` at +14.9 ps on
placement estimates. Its first second route stopped at DRT-0222: the
leaf buffer of ``u_dist.pix_valid[0]`` was left with no load; such buffers
are now removed. The second route reached 0 violations in 1,810 s and the
touch-up +3.58 ps and +5.18 ps. Sign-off (``--record``): SIGNOFF FAIL, 27
passed, DRC among them, and:

- electrical: the west trunk's riser to ``clone_1_core_clk_tap_west_3``
  at 328.6 ps of slew against 320, at every corner. It read 330.8 ps at SS
  on run 080's first route as well; run 080's second route had passed.
- clocks, port skew at SS: two port registers over, the skid register
  ``u_dist.g_skid[0].u_skid.head_beat[158]`` 50.2 ps before the mean (the
  tree stage hung it on a net above its leaves) and the chain head
  ``g_search_reset[2].u_stage.reset_n`` 45.8 ps after it. TT, FF and the
  clock slew (53.8 ps) passed.
- record: the pending row for the record was still listed.

Run 083
-------

The repair as it now stands (commit 8136ec4) moved ``g_search_reset[2]``
and ``pix_valid[1]`` up a level and ``head_beat[158]`` down to
``clkbuf_leaf_13``, put ``clock_riser_1`` at (12.0, 181.3) um, and ended at
+0.75 ps of setup and +10.04 ps of hold. The second route reached 0
violations in 1,821 s; the touch-up took setup from -3.74 ps to +2.27 ps
with 3 flavour swaps. The riser then read 100.7 ps at SS.

Sign-off with ``--record``: **SIGNOFF PASS**, 29 checks (record not
applicable while recording):

=====================  ==============================================
item                   run 083
=====================  ==============================================
setup, SS              +2.27 ps (``g_skid[0]`` count to ``pix_data[55]``)
output setup, SS       +26.98 ps (synchronizer to ``res_out_valid``)
hold                   +1.50 ps (FF, shift mode), +5.17 ps (FF, func)
port skew, core_clk    28.6 ps SS, 26.1 ps TT, 23.6 ps FF (at most 45.45)
clock slew, TT         53.8 ps (at most 60)
electrical slew, SS    282.9 ps (at most 320)
IR drop                1.18% VDD, 1.34% VSS (at most 1.7%)
DRC, lvs, routing      pass
mutants                29 of 30 and 17 of 20
coverage               99.89% of lines, 98.95% of branches
cell area              3,097.5 um2 (release 1.0: 3,081.4)
power                  242.35 mW
wire length            337,521 um
=====================  ==============================================

The own checks on the frozen hierarchy passed on this build: reset
simulation, scan shift of both levels (the top's 8 chains and its bad
netlist), both floorplans, SLVT share (top 6.1%, 1,248 of 20,488 cells),
clock gating (top 93.68% of 3,623 flops), and flat timing of both netlists
(every class and corner passes; the worst, func SS ``search_to_pred``,
+25.4 ps setup, and func FF ``internal`` hold +1.9 ps).

Partition, run 085
------------------

The partition and its ECO did not change. Their sign-off on this build,
without ``--record``: SIGNOFF PASS with 29 checks for ``tcm_search`` and
30 for ``tcm_search_eco``, the record compared.

Top ECO, run 084
----------------

The top ECO on run 083, with the partition ECO's views. The kit update
left no clock net over its slew limit, so the ECO added no riser repeater
and no clock buffer. The frozen layout read -36.4 ps of setup at SS on the
updated kit; the ECO took 10 drivers to SLVT for slew, 50 flavour swaps, and
50 new, moved or resized cells with 88 nets routed again. The repair
ended at +20.02 ps and the touch-up at +19.42 ps of setup at SS and
+10.20 ps of hold at FF. Its frozen check then failed only because the
``except`` list still named release 1.0's five ``u_fmt`` registers and their
leaf; the list is removed, and the ECO keeps the whole clock tree.

Its sign-off with ``--record``: **SIGNOFF PASS**, 30 checks (record not
applicable while recording), on the partition ECO's views:

=====================  ==============================================
item                   run 084
=====================  ==============================================
frozen                 0 changes of logic, placement, ports, pins,
                       pin order, outline and clock tree
setup, SS              +18.7 ps (``pix_in_data[60]`` into ``g_skid[2]``)
hold                   +5.7 ps (FF, shift), +9.2 ps (FF, func)
port skew, core_clk    27.3 ps SS, 25.4 ps TT, 34.2 ps FF
clock slew, TT         56.9 ps
electrical slew, SS    318.7 ps (at most 320)
IR drop                1.18% VDD, 1.34% VSS (estimates)
cells changed          76 by the sign-off's count
mutants                29 of 30 and 17 of 20
cell area, power       3,101.2 um2, 244.43 mW
=====================  ==============================================

The own checks on the ECO hierarchy on this build: SLVT share (6.3%,
1,299 of 20,514 cells), gated share, scan shift of the ECO netlists, the
change count (top 100 of 20,488 cells, 0.49%; partition 181 of 42,321,
0.43%; no banned instance) and the banned-cell check passed.

CI
--

``.ci/run`` in a clean clone of 3fa3ea4 with an empty home passed in
22 min 46 s, beside the top ECO's sign-off, and on e3ad7f1 (after run 086)
in 23 min 24 s.

One ``make signoff``, run 086
-----------------------------

``make signoff THREADS=6`` on commit 32ffb8a, on this build, took
4,721 s. The partition ECO had been rebuilt first, since its script had
changed in the top's steps only: its DEF, netlist, LEF and three Liberty
views came out byte for byte the same as run 074's (the GDS and SPEF
differ in their date stamps only), so the top ECO of run 084 was kept.
Every level was signed off with its record compared:

- ``tcm_search``: SIGNOFF PASS, 29 checks.
- ``tcm_search_eco``: SIGNOFF PASS, 30 checks.
- ``tcm_top``: SIGNOFF PASS, 30 checks.
- ``tcm_top_eco``: SIGNOFF PASS, 31 checks, levels reading the partition
  ECO's PASS.

Every own check passed on both hierarchies, each with its bad case
failing: flat timing (frozen: func SS +2.3 ps, into the predictor
+25.4 ps, FF hold +1.9 ps; ECO: func SS +0.7 ps, FF hold +9.6 ps; loop 6
cycles in both), scan shift of every chain, the reset simulation, both
floorplans, SLVT share (12.1% and 6.1%; ECO 12.4% and 6.3%), gated share,
the IR sum (VDD 1.63% and VSS 1.86%; ECO 1.66% and 1.88%, estimates), the
change count (0.43% and 0.49%) and the banned-cell check. The hand-off
views of all four levels were built in it. The release runs
(``--release``) were not run on main.
