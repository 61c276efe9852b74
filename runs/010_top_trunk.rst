Runs 032 to 035: partition slew and the top's own clock trunk
=============================================================

Run 031 left the partition 13 ps over the slew limit at FF and the top with
a tree that the tree builder had shaped round the partitions: copies of the
root mux in the west and north strips, fed across the partitions on M7
(0.81 ns of slew), 700 to 800 ps of latency, 65 ps of port skew and 243 ps
of shift hold. This record covers two partition passes aimed at the slew
miss, the trials that led to a clock trunk of the project's own at the
top, and the top's build on it.

Thread counts stayed pinned: eight for the partition's stages, four for the
top's stages and eight for its detailed routing.

Partition
---------

Run 032 (7953102) repaired slew after global routing with a 10% margin::

    5_1_route  [INFO RSZ-0034] Found 1 slew violations.
    6_final    slack slow setup: worst 10.31 ps   slack fast hold: worst 1.63 ps

The margin found one net, and the miss moved rather than went away. The
select of the aligner's byte shift is one BUFx10 with 116 loads (81 fF at
SS, 97 fF at FF, where the loads' input pins are larger). ``signoff run``
gave SIGNOFF OPEN with 26 checks passing and two open::

    electrical  slew/func/SS: 42 pins over; worst _54181_/B1 0.3269 ns (at most 0.32)
                slew/func/FF: 64 pins over; worst _54181_/B1 0.3334 ns (at most 0.32)
    record      cell_area_um2: 6111.2, recorded as 5977 (within 120)

Setup (+10.3 ps), hold (+1.6 ps at FF), DRC, LVS, IR (0.52%, estimate),
gatesim, equivalence and the bench pass. With the new ``held_results``
run among the extra benches, the mutants are 30 of 30 and 19 of 20, and
branch coverage is 99.3%.

Run 034 (7fc7e4f, in a separate worktree) held every net to 32 loads in
placement and routing. The slew was then met, but setup was not::

    3_place    [INFO RSZ-0035] Found 140 fanout violations.  [INFO RSZ-0038] Inserted 795 buffers in 140 nets.
    5_2_eco    slack slow setup: worst -79.11 ps (extracted, before the swaps)
               eco: pass 2, 0 changes of size undone
               slack slow setup: worst -21.27 ps, total negative -44.51 ps

The worst path runs from the writer's ``write_entry`` register through two
new levels of fanout buffers into a window bank's write data (about 100 ps
more than in run 032). The limit was taken out again (6e68c65), so run 032
is the partition of the top's build. The next attempt should split only the
byte-shift select, in the aligner's own netlist or by a targeted buffer
tree after placement, rather than every net above 32 loads.

Top placement
-------------

The placement trials ran on run 032's views (four threads, placement
parasitics, ideal clocks):

- ``place.tcl`` started each ``pix_valid`` register at the height left over
  from the port-gate loop, inside the partitions' row. Legalization then
  took them to the west, north and east strips. The start point is now the
  south strip below each partition's pin.
- The registers that sample ``pix_ready`` (``ready_seen``) were first
  started below the partitions as well: -282 ps, since the grant then
  reads them from 300 um away and drives ``pix_valid`` 300 um back. They
  now start beside the grant in the west strip, as the RTL intends.
- Starting the whole frame state in the west strip pulled shared logic
  with it: -239 ps from the copies' width to the row buffers' address, and
  -314 ps from a partition's ``mv_valid`` through the west strip into the
  predictor's gate enable.
- Run 033 (the head at 658775c) left the distributor's reset stage free;
  it went to the east strip, and its path into the frame counter's gate
  enable crossed the die twice (-541 ps). The run was stopped there.
- With the reset stage and the configuration stage started in the west
  and the frame state and counter free (e383531): -32 ps and -0.09 ns in
  all, against run 031's -111 ps and -1.12 ns. The synchronizer moved
  50 um west of the middle, since ``pix_in_ready``'s budget is 50 ps
  tighter than ``res_out_valid``'s.

Top clock trunk
---------------

``flow/top/cts.tcl`` now builds the trunks itself and calls the tree builder
with ``-clk_nets`` for the taps and the gates only (doc/specification.rst,
Clocks and resets). The trials on run 032's views, each at the clock tree
stage:

=====================================  ==========  ==========  ======  ===========
trial                                   target SS   setup SS    TNS     hold bufs
=====================================  ==========  ==========  ======  ===========
run 031 as built (old tree)             714 ps      -169 ps     -2.35   3,687
ring, 50 um repeaters, old seeds        1,423 ps    stopped     \-      \-
ring, 100 um, second tree pass          722 ps      -314 ps     -6.26   4,440
ring and risers, new placement          668 ps      -146 ps     -1.39   5,223
ring and risers, trunk held, v6 place   641 ps      -38 ps      -0.08   2,999
with the ctrl_clk trunk                 640 ps      -38 ps      -0.08   2,985
=====================================  ==========  ==========  ======  ===========

What the trials showed:

- The first trial was stopped in its balance: copies of gates without a
  tree (below) set a target of 1,423 ps.
- Round the ring alone, the middle of the north strip is 450 ps from the
  root at SS, so its gated groups set the target at 722 ps. One wire up
  each channel brings a north tap to about 300 ps.
- The tree builder copies a gate towards a far cluster of its registers.
  The copy's net gets no tree unless it is named (257 skid registers on one
  net, 1,375 ps), and two copies came without a clock at all (CLK open).
  The script now connects such a copy to its original's clock and builds a
  tree on any gate net left with more than 21 sinks.
- With registers grouped at the tap, a pad in front of a tap delayed the
  gates below it too, and the target ran away (722 to 2,826 ps in six
  passes). Groups are now rooted below the tap, and the target is set once.
- The tree builder's wire repair (``-repair_clock_nets``) put a buffer on
  each riser and legalized it 90 um away in the west or east strip (riser 2
  arrived 87 ps after riser 1). Holding the trunk stops the tree builder
  (ODB-0373), so the wire repair is left out.
- The old tree on the new placement clocked the registers at 1,064 to
  1,088 ps and left -714 ps before repair: its shape follows placement.
- ctrl_clk left to the tree builder had its mux copied into the east strip,
  with both clock inputs 280 um from the pins unbuffered. It now has a
  trunk of its own along the south and east strips.

A global route of the last trial but one, on the same views, gave -27.6 ps
(TNS -0.10 ns) and no hold miss, against run 031's -169 ps and -28 ps.
Known weakness: the risers are estimated as M5 (19 ohm/um) and will be
routed on M5 or M7 (12.5 ohm/um), so the north groups can come out early by
up to about 50 ps after routing. Repair at global route sees the routed
layers, the balance does not.

Top build (run 035)
-------------------

Run 035 built the top at d22aea6 on run 032's partition views (partition
scripts of 6e68c65, which equal 7953102's)::

    3_place    worst slack max -32.05   tns max -91.88   (ideal clocks)
    4_cts      slack slow setup: worst -21.78 ps, total negative -59.26 ps; 2873 hold buffers
    5_1_grt    slack slow setup: worst -44.32 ps   slack fast hold: worst 6.77 ps; 0 overflow
    5_2_route  [INFO DRT-0199]   Number of violations = 0.
    6_final    slack slow setup: worst -76.30 ps, total negative -7479.19 ps
               slack fast hold: worst -8.20 ps, total negative -38.29 ps
               latency core_clk late: 3503 registers, 563.5 to 688.6 ps, mean 619.7 ps, skew 125.0 ps

The stages took 3.4, 2.9, 6.9 and 36 minutes (placement, tree, global and
detailed route). After extraction the skew rose from 50 ps to 125 ps: the
predictor's registers behind the channel risers are clocked about 115 ps
before the mean (``u_pred.g_part[3].columns`` at 505 ps), as the estimate
of the risers as M5 wires predicted. Most of the 235 setup misses run from
a partition's ``mv_valid`` into those registers.

``signoff run`` gave SIGNOFF OPEN with 25 checks passing (bench 17 of 17,
coverage 99.9% and 98.9%, mutants 29 of 30 and 18 of 20, gatesim, equiv,
rtl, crossings, LVS, DRC with 258 rules, routing, grid, IR VDD 1.18% and
VSS 1.34%, power 242 mW) and five open::

    setup/func/SS   -0.076297 ns, u_search3/mv_valid to u_pred.g_part[3].columns[6]$_SDFF_PN0_/D; 235 of 8531 endpoints miss, by 7.479 ns in all
    hold/func/FF    -0.008203 ns, u_pred.pending_copy[0]$_SDFFE_PN0P_/QN to u_dist.copy_seen[5]$_SDFFE_PN0P_/SI; 17 of 8529 endpoints miss
    hold/shift/SS   -0.048597 ns, scan_en to g_search_reset[2].u_stage.reset_n$_DFF_P_/SE; 3 of 12174 endpoints miss
    slew/func/TT    99.112 ps (at most 60), u_pred.write_last$_DFF_P_/CLK; 2 of 3602 pins over
    slew/func/SS    48 pins over; worst place4583/Y 0.391 ns (at most 0.32)
    levels          the partition's report says SIGNOFF OPEN
    record          no top row yet

Against run 031:

============================  ===========  ===========
figure                        run 031      run 035
============================  ===========  ===========
setup at SS                   -206 ps      -76 ps
setup TNS                     -3.63 ns     -7.48 ns
hold at SS and FF (func)      -35, -11 ps  -4, -8 ps
hold in shift mode            -243 ps      -49 ps
port skew at SS               65 ps        45.2 ps
clock slew at TT              143 ps       99 ps
worst signal slew             0.82 ns      0.39 ns
hold buffers at the tree      3,687        2,873
placed cells                  21,134       20,056
============================  ===========  ===========

The own scripts on run 035: reset-sim, scan shift through the top's eight
chains, the floorplan check, the SLVT check, the gated share (94.15% and
93.78%) and the IR sum (VDD 1.64%, VSS 1.86%) pass, each also failing on
its bad input. The gated-share bad case had stopped on the top's held
delay nets (ODB-0373), so it now clears the mark on the net that it
rewires. Flat timing fails::

    func  SS search_to_pred      setup   -49.2 ps  hold    98.8 ps  FAIL
    func  SS broadcast_to_search setup    71.0 ps  hold   169.4 ps  pass
    func  SS search_to_fmt       setup   168.8 ps  hold    98.2 ps  pass
    func  SS prediction_loop     at least 6 cycles, limit 7  pass
    func  FF all                 hold    -18.5 ps  FAIL
    shift SS all                 hold    -62.3 ps  FAIL

Not done here: the hand-off views of run 035 (``make handoff``), the
partition's slew fix, and a rebalance of the taps on routed parasitics,
which the riser estimate calls for. The trunk's balance should be measured
again after global route, where the risers' layers are known, and the
early groups delayed there.
