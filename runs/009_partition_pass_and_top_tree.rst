Runs 026 to 031: a new partition pass and the clean-checkout build
==================================================================

The partition of run 012 carried two SLVT scan flops, because its flow
barred SLVT plain flops but let the routed flavour swaps take scan flops
to SLVT. Flat timing of run 025 also read 18 ps of FF hold short at the
partitions' search-centre inputs. Both need a new partition pass, and the
top then needs one on the partition's new views. This record covers that
pass, the top trials on the new views, and the build of both levels by
``make signoff`` in a clean clone.

All runs ran OpenROAD with a pinned thread count: the partition's stages
with eight threads from commit 9bd22f7 on (four before), the top's stages
with four and its detailed routing with eight, except where a row says
otherwise.

Partition
---------

- Flops and clock gates are held to LVT in every stage, flavour swaps
  included (``set_dont_use`` on the RVT and SLVT DFF, SDF and ICG cells).
- The search-centre inputs (``pmv_*``) carry an input ``-min`` of -25 ps.
  The partition's hold view absorbs its clock tree at nominal delay, and
  flat timing with 5% early and late derates read 18 ps less hold slack
  there, so the partition keeps that margin on its own side.

The partition of run 026 (9bd22f7) routed cleanly, but the routed flavour ECO failed its
placement check::

    5_2_swap  [WARNING DPL-0005] Overlap check failed (2).
               place5107 (BUFx6f_ASAP7_75t_SL) overlaps _61149_ (OA21x2_ASAP7_75t_R)
    eco.tcl   slack fast hold: worst -5.67 ps, total negative -13.76 ps

The resizer's ``vt_swap`` sequence had also offered other sizes (BUFx5 to
BUFx6f), which are wider. The ECO now undoes any change of size, holds that
cell, and repairs again, so that the flavour swaps land elsewhere on the
path (be903aa). On run 026's routing that gave +10.9 ps of setup, against
-2.2 ps with the size changes only dropped. The hold miss was on scan paths
into the compensated unit, where extraction read 12 ps below the global-
route estimate, so the hold margin at global route went from 6 to 15 ps.

Run 031 (be903aa) is the partition of the clean build::

    5_1_route  slack slow setup: worst -2.35 ps    slack fast hold: worst 9.87 ps   (global-route estimate)
    5_2_eco    slack slow setup: worst -82.77 ps   slack fast hold: worst 2.09 ps   (extracted, before the swaps)
               eco: pass 0, 1 changes of size undone
               slack slow setup: worst 10.11 ps    slack fast hold: worst 2.09 ps

``signoff run`` on run 031 gave SIGNOFF FAIL with 26 checks passing.
Setup (+10.1 ps) and hold (+2.1 ps) pass in both modes and corners, as do
DRC, LVS, gatesim, equivalence, crossings, grid, IR and the bench. Two
checks fail::

    electrical  slew/func/FF: 37 pins over; worst _59132_/A2 0.3309 ns (at most 0.32)
    record      cell_area_um2: 6111.2, recorded as 5977 (within 120)

The slew misses are the loads of one SLVT BUFx10 with 108 loads, which the
FF view drives more slowly than the SS view (0.314 ns there). The flow
repairs slew against the limit itself, with no margin. The record row
needs the new pass's figures once it passes. Run 012 stays the partition's
last SIGNOFF PASS.

Top trials on the new views
---------------------------

The trials used timing views written from run 026's partition clock-tree database
with placement parasitics, so their figures are estimates of the final
views. Each was stopped once its tree or route had shown what it was run
for.

- Run 026, the top with the head's scripts: -43.5 ps at placement and -152 ps after
  the tree. The worst paths ran from ``pix_in_valid`` to the skid buffers'
  count and ready registers (-101 ps at SS with one corner loaded). Those
  registers sat in the north strip, 250 um from the west pins, and the
  capture clock is the early arrival of a 770 ps tree, so 5% OCV takes
  96 ps of the port budget.
- Run 027 fixed the skid registers beside ``pix_in_valid`` for global
  placement and corrected the start point of the ``pix_valid`` registers.
  Those were set at the height of the last port pin handled before them,
  inside the partitions' row, and legalization took them to the west,
  north and east strips. The tree builder then put a copy of the root mux
  in the west strip behind 13 of its own delay buffers, and the registers'
  latency rose from 541-729 ps to 803-1050 ps (-553 ps before repair).
- Run 028 fixed the root muxes while the tree was built, so that no copy is
  made and scan_clk shares the whole tree. With the registers in a ring
  round the partitions, the tree's first buffer then went to the north
  strip and every branch came back south: 1,024 to 1,087 ps of latency and
  -550 ps of hold before repair.
- Run 029 kept only the ``pix_valid`` correction: the tree's skew rose to
  269 ps and it took 5,691 hold buffers (-175 ps after repair).
- Run 030 is run 026's placement with the port registers' retap (fa11187):
  -148 ps after the tree, -120 ps and -36 ps of FF hold at global route,
  and -113 ps and -7.6 ps once routed and extracted.

The tree's latency and skew change by hundreds of picoseconds with small
changes of placement, so the placement changes of runs 027 and 029 are not
in the flow, and the ``pix_valid`` start point stays as it was. The cause
lies in the floorplan: the top's registers form a ring round the
partitions, and the only way from the south strip to the north strip with
repeaters is through the west or east strip. A tree buffer over the
partitions drives up to 250 um of M7, and at global route of run 030 the
north copy of the root mux saw 0.71 ns of slew at its inputs. The next
step is a clock structure of the project's own: the root in the west strip,
repeated trunks along the west strip to the south and north strips, and
the tree builder below those taps only.

Routed repair of the top
------------------------

A stage that repaired the routed top on its extracted parasitics was
tried on run 030 and taken out again. In an incremental global route the
resizer stopped on a routed net (RSZ-0074) or crashed; with new guides
the router routed every net again (280,000 markers a third of the way into
its first pass). The FF hold misses there start at ``pix_in_data`` and pass
only RVT buffers, so no flavour swap can mend them. The global-route hold
margin went from 5 to 15 ps instead.

Clean build (run 031)
---------------------

The partition row above is the partition of this build. The top was
built from it at 6e78eb0. Its stages::

    3_place    worst slack max -110.58   tns max -1120.59   (ideal clocks)
    4_cts      slack slow setup: worst -168.64 ps, total negative -2350.01 ps; 3687 hold buffers
    5_1_grt    slack slow setup: worst -169.00 ps   slack fast hold: worst -28.45 ps; 0 overflow
    6_final    slack slow setup: worst -206.22 ps   slack slow hold: worst -35.31 ps   slack fast hold: worst -11.25 ps
    5_2_route  [INFO DRT-0199]   Number of violations = 0.

``signoff run`` on the top gave SIGNOFF FAIL: 25 checks pass (bench 17 of
17, coverage 99.9% and 98.6%, mutants with the three survivors of
doc/verification.rst, gatesim, equiv, rtl, structure, crossings, LVS, DRC
on 222 windows, grid, IR, power 242 mW, routing and placement), ``levels``
fails on the partition's report, and four are open::

    setup/func/SS   -0.20622 ns, u_search1/pix_ready to u_dist.ready_seen[1]$_SDFF_PN0_/D; 127 of 8537 endpoints miss, by 3.631 ns in all
    hold/func/SS    -0.035315 ns, u_dist.status_frame[0]$_SDFF_PN0_/QN to u_regs.s_axi_rdata[4]$_SDFF_PN0_/D; 71 of 8535 endpoints miss
    hold/shift/SS   -0.24337 ns, g_search_reset[2].u_stage.reset_n$_DFF_P_/QN to u_dist.pix_valid[2]$_SDFF_PN0_/SI; 892 of 12186 endpoints miss
    port_skew/func/SS/core_clk 0.065234 ns (at most 0.04545), 13 of 2186 port registers over
    slew/func/TT    142.87 ps (at most 60), u_ctrl_rst_sync.first_n$_DFF_P_/CLK; 6 of 3602 pins over
    slew/func/SS    50 pins over; worst place5015/A 0.8157 ns, clone_2_u_core_clk_mux/B2 0.8145 ns (at most 0.32)
    ir              VDD 1.18 %, VSS 1.34 % (at most 1.7; estimates)

Against run 025, setup went from -260 to -206 ps with more endpoints
missing (127 against 80), port skew from 107 to 65 ps, and the worst slew
from 0.91 to 0.82 ns. Hold in func mode got worse at SS (-35 ps on the
crossing from the distributor's status to the register port, which the
global-route repair left at -12 ps).

The own scripts ran after sign-off: reset-sim, scan shift through all 16
chains, both floorplan checks, the SLVT check (partition 12.2%, top 9.2%,
no SLVT flop), the clock-gated share (94.15% and 93.78%) and the IR sum
(VDD 1.64%, VSS 1.86%) pass, each also failing on its bad input. Flat
timing fails::

    func  SS search_to_pred      setup   -20.5 ps  hold    98.1 ps  FAIL
    func  SS broadcast_to_search setup    16.8 ps  hold   159.3 ps  pass
    func  SS search_to_fmt       setup   121.0 ps  hold   109.7 ps  pass
    func  SS prediction_loop     at least 6 cycles from mv_valid to the first window read, limit 7  pass
    func  FF pred_to_search      setup   587.7 ps  hold    39.5 ps  pass
    shift SS search_to_pred      setup  9403.1 ps  hold  -275.4 ps  FAIL
    shift FF search_to_pred      setup  9662.7 ps  hold  -244.2 ps  FAIL

The partition's 25 ps of hold margin at its centre inputs took flat FF
hold there from -18.1 to +39.5 ps.

``make signoff`` then wrote the hand-off views of both levels and ended
with ``signoff steps failed: signoff-search signoff-top own-checks``.

Not done here: the partition's slew fix (a margin in its slew repair needs
another partition pass) and a ``signoff run --record`` of either level.
