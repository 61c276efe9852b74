Runs 058 to 064: the top's scan balance, third attempt
======================================================

The second attempt at the top's scan balance (record 016) stitched the 97
ctrl flops behind a lockup latch at the end of the nearest core chain, met
timing through the routed repair, and then failed in the route of the 704
repaired nets: the router stopped twice with ``DRT-1231`` and the third
start was stopped at 2,190 violations. This third attempt keeps that
stitch and works on the route after the repair. The trial runs start
from run 056's databases (commit e586714 on branch ``trial/scan-lockup``)
in snapshots, and run 064 from run 063's. Run 060 is ``make signoff`` in a
clean clone. Thread counts stayed pinned: eight a detailed route (seven in
run 059), four for the other stages and for sign-off.

Two causes, read from run 056
-----------------------------

Run 056's log gives two faults of the router, neither of the layout:

- In every pass about 340 markers on M1 and 300 on M2 were spacing between
  kept clock wires and the rails. The repair had added four clock buffers
  (a far-sink leaf and three in front of clock gates), so clock nets were
  among the nets to route, and the router then checks the kept clock
  wires against the tree's double-spacing rule. The frozen top's reroute
  (run 041) showed 366 of them on M1 in its first three passes, and its
  fourth pass cleared them. Run 056 never reached a fourth pass. The
  partition ECO met the same markers and takes the rule off kept nets
  while the router runs (record 015).
- ``DRT-1231`` stops the router, as its source reads, when a worker holds
  a net at a pin but none of the pin's access points lie inside the
  worker. It struck at
  the start of the third pass, on pins that the repair had not touched
  (``u_pred.pmv_x[2]/SE``, ``u_fmt.res_out_data[54]/SI``). The recovery
  destroys that net's wires and starts the route again from its first
  pass, about 20 minutes each time.

Two routes follow from that: keep the untouched wires without the clock
rule, or route every signal net again on the repair's guides, which keeps
no wire that could strike ``DRT-1231``. The frozen top's full route took
2,652 s and its reroute 2,565 s, so the second costs no time.

Run 058: every net routed again
-------------------------------

Run 058 destroyed the wires of all 20,122 signal and clock nets of run
056's repaired top and routed them on its guides (commit e894878 on branch
``scan-balance``). The route converged in seven passes and 2,158 s::

    [INFO DRT-0199]   Number of violations = 6268.
    [INFO DRT-0199]   Number of violations = 1010.
    [INFO DRT-0199]   Number of violations = 734.
    [INFO DRT-0199]   Number of violations = 26.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

Its first start stopped at the fifth pass because the snapshot lacked the
reports folder (``ODB-0269``); the run above is the second start, on the
same input. Sign-off of the routed top gave SIGNOFF FAIL with 27 checks
passed, failing ``slack`` and ``electrical``::

    fail slew/func/SS: 1 pins over; worst clone_1_core_clk_tap_west_3/A 0.3322 ns (at most 0.32)
    fail setup/func/SS: -0.006864 ns (at least 0), u_search3/mv_valid to u_pred.g_part[3].u_state_gate/ENA
    fail output_setup/func/SS: -0.012584 ns (at least 0), u_core_rst_sync.reset_n$_DFF_P_/QN to pix_in_ready[3]; 4 of 148 endpoints miss

DRC, routing, LVS, IR (1.34%), bench, equivalence, crossings, the record
and the levels check passed. The own checks run on it passed: scan shift
through all eight chains and the latch, the floorplan and chain check,
SLVT share and gated share. Flat timing was not run to its end: its make
began to rebuild the snapshot's stages from global routing, and it was
stopped.

The repair had timed the routed top at +10.1 ps on the extracted wires of
run 056's route, and the new route lost 23 ps of that. Two things moved:

- The clock nets were routed again after the tree had been trimmed on
  their extracted wires. At FF the registers' early arrivals moved from a
  mean of 352.7 ps (skew 64.8 ps) to 355.3 ps (skew 72.6 ps), and the west
  trunk's 300 um riser to ``clone_1_core_clk_tap_west_3`` came back with
  0.332 ns of slew, where run 041's frozen top had passed.
- The long signal nets took other tracks. The reset qualifier of
  ``pix_in_ready[3]`` crosses the die from the core reset synchronizer to
  the west port, and its buffer ``wire5870`` alone took 103.5 ps.

Runs 059, 061 and 062: the untouched wires kept
-----------------------------------------------

Run 059 ran the other route beside run 058, at seven threads, with the
clock rule off the 212 kept clock nets. The rule was the cause of the
stuck markers: M1 spacing fell from 340 to none, and the second pass ended
at 83 violations against run 056's 724. At the start of the third pass
the router stopped with ``DRT-1231`` on the same pin as in run 056, and
the run was stopped to leave memory to run 060.

Run 061 ran it again at eight threads, with up to five starts. The router
stopped at the same two pins as in run 056, and the third start ran
through, but it stopped after 64 passes with 154 violations that no pass
changed (2,754 s)::

    [INFO DRT-0199]   Number of violations = 2084.
    [INFO DRT-0199]   Number of violations = 237.
    [INFO DRT-0199]   Number of violations = 163.
    [INFO DRT-0199]   Number of violations = 154.
    violation type: Metal Spacing
        srcs: net:VSS net:net3703
        bbox = (16.5450, 49.1230) - (16.5600, 49.1570) on Layer M3

The 154 markers name 77 signal nets, many of them against the rails on
M2 and M3. Run 062 destroyed those 77 nets' wires on run 061's database and
routed again (rule off the kept nets as before): 558, 20, 11 and no
violations, in 984 s. That route does converge, but run 061's touch-up
read setup at -6.5 ps at SS on ``u_search3/mv_valid`` into
``u_dist.copy_in_use[7]``, 16 ps below the repair's +10.1 ps, and the
flavour swaps could not recover it, since the path is all SLVT already.

Run 060: make signoff on run 058's flow, stopped
------------------------------------------------

Run 060 was ``make signoff`` in a clean clone of e894878, with an empty
build folder and an empty home, started at 17:37 beside runs 058 and 059
so that its top would follow them. It rebuilt the partition and the
partition ECO, and ``tcm_search`` again gave SIGNOFF PASS with 29 checks
and its record compared. It was stopped at 19:28, in the top's detailed
route and the partition ECO's sign-off, once run 058 had shown that its
top misses setup and slew. None of its top results exist.

Run 063: signal nets routed again, clock wires kept
---------------------------------------------------

Run 063 puts the two findings together, on run 056's trimmed top (commit
b03c8a2 on branch ``scan-balance``):

- The routed repair works to a setup margin of 25 ps in place of 10, in
  its flavour swaps and in its sizing and buffering, since the reroute
  cost 16 ps (run 061) to 23 ps (run 058). It reached +19.8 ps setup and
  +5.8 ps FF hold on the extracted wires (175 flavour swaps, 392 new,
  moved or resized cells, 5,534 hold buffers as in run 056).
- The reroute destroys the wires of every signal net (19,127) and keeps
  those of the 212 clock nets on which the tree was trimmed, without
  their rule while the router runs. Only clock wires are kept, so
  ``DRT-1231`` could strike only on a clock pin, and the recovery stays.

The route converged in seven passes and 1,266 s, and ``DRT-1231`` did not
occur::

    [INFO DRT-0199]   Number of violations = 6204.
    [INFO DRT-0199]   Number of violations = 584.
    [INFO DRT-0199]   Number of violations = 320.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The touch-up read +9.4 ps setup at SS and +3.1 ps hold at FF, and needed
no swap. The sign-off command's timing and electrical checks on the
routed top (``--only slack,electrical``) passed::

    PASS  slack        36 of 36 items passed, 145 s
    PASS  electrical   13 of 13 items passed, 145 s

with setup +6.7 ps at SS and hold +3.1 ps at FF, in both modes.

The full sign-off of run 063's routed top gave SIGNOFF PASS with 29
checks, the record compared with run 041's figures and passing, and
the levels check reading the partition's PASS of run 057. Lock was not
applicable in the snapshot, which has no lock beside it. The project's own
checks on the same hierarchy (run 057's partition) passed:

- scan shift through the eight chains of 449 to 450 flops and the latch,
  on the placed top, and the bad netlist failing as required;
- the floorplan and chain check (chain lengths 449 to 450, ratio 1.00);
- SLVT share 7.3% at the top, gated share 93.78%;
- flat timing in both modes at SS and FF: func SS +10.8 ps (into the
  predictor +53.9 ps, broadcast +105.5 ps, result path +177.8 ps), func
  FF hold +1.9 ps, shift hold +8.2 ps (SS) and +1.9 ps (FF), prediction
  loop 6 cycles;
- IR drop of both levels added: VDD 1.63%, VSS 1.86% (estimate, SRAM power
  from typical views).

Run 064: the top ECO on run 063's top
-------------------------------------

Run 064 ran the top ECO (``make top-eco``, unchanged scripts) on run 063's
routed top, with the updated kit and the partition ECO of run 057. The
repair made 44 flavour swaps, added 26 cells and resized one,
the route of its 118 nets converged (517, 22, 14, 1, 1 and no violations,
981 s), and the touch-up read +2.8 ps setup at SS and +10.5 ps hold at
FF. The own checks on the ECO hierarchy passed: flat timing (func SS
+0.7 ps, FF hold +8.4 ps, loop 6 cycles), scan shift of all chains on the
ECO databases, SLVT and gated share, and the change count (top 107 of
20,439 cells, 0.52%, no banned instance). The sign-off of the top ECO
gave SIGNOFF FAIL with 27 checks passed (setup +5.8 ps at SS, hold
+8.6 ps at FF, DRC clean). Its record check failed only because the
sign-off's change count (71) is not run 054's (138), which a new top
changes in any case. The two real failures are these::

    FAIL  frozen       6 of 8 items passed, 155 s
        fail clock_tree: 1 changes: core_clk_trunk_west_2 (was BUFx24_ASAP7_75t_L ..., is BUFx24_ASAP7_75t_SL ...)
        fail listed: 7 frozen.except names that match no change: clkbuf_3_2__f_u_fmt.out_clk, eco_clock_far_1, ...
    FAIL  electrical   7 of 13 items passed, 422 s
        fail slew/func/SS: 1 pins over; worst clone_1_core_clk_tap_west_3/A 0.3398 ns (at most 0.32)

The west trunk's 300 um riser to ``clone_1_core_clk_tap_west_3`` had
0.312 ns of slew on run 063's top, where run 041's top had less than its
worst pin of 0.288 ns, and the kit update's 12% more wire capacitance took
it to 0.340 ns. The ECO's clock repair works at the leaves (a faster leaf
driver, then a leaf of its own for far registers). On the riser it could
only swap the trunk buffer to SLVT, which left the slew over the limit and
is a change to the frozen tree that the configuration does not allow. The
configuration's ``except`` list names the cells that the ECO changed on
run 041's top, so it does not fit another top either.

Outcome
-------

=========================  ===================  ===============  ===============
Figure                     run 041 (release)    run 058 (trial)  run 063 (trial)
=========================  ===================  ===============  ===============
chains at the top (flops)  7 x 500-501, 1 x 97  8 x 449-450      8 x 449-450
reroute: violations left   0                    0                0
reroute: time              2,565 s              2,158 s          1,266 s
top sign-off               PASS                 FAIL             PASS
setup at SS                +3.3 ps              -12.6 ps         +6.7 ps
hold at FF                 +4.7 ps              +2.4 ps          +3.1 ps
slew, worst pin            0.288 ns             0.332 ns         0.312 ns
top ECO sign-off           PASS (run 054)       not run          FAIL (run 064)
=========================  ===================  ===============  ===============

The third attempt balances the chains and signs off the frozen top (run
063), but the top ECO on it fails, so the balanced top is not adopted:
``make signoff`` could not pass at every level with it. Its code stays on
branch ``scan-balance`` (b03c8a2), and the trial scripts of runs 059, 061
and 062 on ``trial/scan-lockup`` (6c96559). Main keeps release 1.0's
flow, and ``scan-balance-top`` stays in ``signoff/pending`` after three
attempts. Adopting the balanced top needs a buffer on the west trunk's
riser in the top's tree, which would leave the ECO's 12% of extra
capacitance room under the slew limit, an ``except`` list for the ECO of
that top, and one clean ``make signoff``.

Not run: flat timing of run 058 (stopped), the full sign-off of run 062's
route, the hand-off views of the trial tops, and a clean ``make signoff``
of b03c8a2. Run 063's sign-off ran in a snapshot without the lock, so its
lock check is not applicable there.
