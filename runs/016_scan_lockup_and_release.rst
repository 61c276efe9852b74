Runs 055 to 057: the top's scan balance, second attempt, and the release run
==========================================================================

Run 057 is ``make signoff`` in a clean clone of cfda62c, with an empty
build folder and an empty home, followed by ``signoff run --release`` at
each level. Runs 055 and 056 are a second attempt at the top's scan-chain
balance (review finding F6), built from snapshots on the frozen top's
power-grid database (run 041's inputs, unchanged since) while run 057 ran.
Their scripts are on the branch ``trial/scan-lockup`` (e586714) and not on
main. Thread counts stayed pinned: four a stage, eight a detailed route,
four a sign-off.

Top scan balance: runs 055 and 056
----------------------------------

The top's ``ctrl_clk`` root holds 97 flops and its core root 3,501, so
chains that each stay inside one root are 97 and 500 to 501 long, and the
eight chains do not agree within 10% (pending row ``scan-balance-top``).
In shift mode ``scan_clk`` drives both roots, so the ctrl flops can end a
core chain behind a lockup latch: a DLLx1, open while its clock is low, on
the clock of the last core flop. The first attempt (record 011) was
written that way and lost 220 ps at placement on the reset paths; its code
was not kept.

The trial's stitch (``flow/top/scan.tcl`` on the branch) cuts the core
root's flops into eight arcs of 449 or 450, one of them 97 shorter, and
ends that arc with the ctrl flops behind ``scan_lockup_0``. The chain
report names each chain's roots and its latch, the floorplan check holds
the eight chains to 10% and each crossing to its latch, and a new bad
chain report (a crossing without a latch, a chain twice as long) fails it
with both messages. The sign-off configurations allow the latch by name
(``[[allow]] what = "latch"``).

=====================================  ===========  ===========  ===========
Stage (worst setup / hold at SS)       frozen (041  run 055      run 056
                                       inputs)
=====================================  ===========  ===========  ===========
placement, setup                       -3.59 ps     -32.00 ps    -27.46 ps
tree, after repair                     -3.54 /      -42.2 ps /   -7.82 /
                                       +10.79 ps    (stopped)    +6.36 ps
global route, after repair             -71.24 /     (stopped)    -120.20 /
                                       +19.81 ps                 +22.00 ps
routed repair, after                   +9.02 /      --           +10.11 /
                                       +11.40 ps                 +14.07 ps
hold buffers (tree, route, repair)     3,284,       2,688, --,   2,826,
                                       5,710,       --           5,401,
                                       5,818                     5,534
nets routed again after the repair     363          --           704
reroute                                1,872, 708,  --           three starts,
                                       699, 7, 0                 stopped at
                                                                 2,190
=====================================  ===========  ===========  ===========

Run 055 placed the latch where the placer chose, beside the last core
flop's clock gate at (265, 245) um, 260 um (Manhattan) from the first
ctrl flop at the east strip. Two things followed:

- The tree stage stopped with ``STA-2204`` in its latency report. The far
  sink step (sinks more than 60 um from their leaf move to a nearer leaf)
  had moved the input of a leaf buffer, ``clkbuf_leaf_18`` of
  ``u_dist.g_skid[1].u_skid.head_clk``, onto that buffer's own output net,
  and its nine registers lost their clock. The step now leaves the tree's
  buffers alone. On the frozen top it moves two flops and one clock gate
  and no buffer, so its result there does not change.
- After the tree the timer read the latch's hop in functional mode: the
  latch opens on ``core_clk``'s falling edge and the ctrl flop's scan input
  captures on the next ``ctrl_clk`` edge, half a core period later. With
  the long wire that path was -13.6 ps at SS, and the repair had made the
  latch a DLLx3 in SLVT. ``scan_en`` holds the scan inputs off in that
  mode, but the path is timed, so the stitch must keep it short.

Run 056 ends the core part of the crossing chain on the core flop nearest
the ctrl flops (``u_fmt.u_result_count.high_count[6]``, 1 um from
``u_regs.frame_height[3]``), so the last core flop, the latch and the
first ctrl flop lie together; the placer put the latch at (382, 99) um, and
it stayed a DLLx1 in LVT. The top scripts now keep latches out of RVT and
SLVT as they do flops. The chains hold 449 to 450 flops, the floorplan
check passes, and the scan shift simulation passes through all eight
chains and the latch on the placed netlist (its bad netlist fails as
required).

Timing through the routed repair matched the frozen top: +10.11 ps setup
and +14.07 ps hold against +9.02 ps and +11.40 ps. The placement's worst
paths are the same classes as the frozen top's (the reset qualifier of
``pix_in_ready`` and ``res_out_valid``, and ``scan_out`` in functional
mode from a chain that ends 250 um from its port), which the later repairs
close.

The repair changed 704 nets against the frozen top's 363, and the route of
those nets did not converge::

    [ERROR DRT-1231] Pin u_pred.pmv_x\[2\]$_DFF_P_/SE does not have access point
    reroute: wires of net1119 destroyed for u_pred.pmv_x\[2\]$_DFF_P_/SE
    [ERROR DRT-1231] Pin u_fmt.res_out_data\[54\]$_DFF_P_/SI does not have access point
    reroute: wires of _00848_ destroyed for u_fmt.res_out_data\[54\]$_DFF_P_/SI
    [INFO DRT-0199]   Number of violations = 4048.
    [INFO DRT-0199]   Number of violations = 2176.
    [INFO DRT-0199]   Number of violations = 2190.

Each start routed the whole top again, and the third was stopped after
its third pass at 2,190 violations, 1 h 45 min into the stage. The route
wrote no violation report before it stopped, so the markers' classes were
not read. The partition ECO's route showed the same pattern of routing
everything again when the tree's clock rule on kept wires gave markers
that it could not clear (record 015); whether the top's reroute meets the
same cause was not tested. The frozen top's reroute converges on its 363
nets, so this does not touch the signed-off design.

The second attempt therefore stays unfinished: the balance, the shift
simulation and timing through the routed repair are shown, the route is
not. ``scan-balance-top`` stays in ``signoff/pending`` with two attempts.
Next: run the top's reroute with the clock rule taken off kept nets, as
the ECO's route does, and let the DRT-1231 recovery work on the blocking
neighbour rather than the pin's own net.

Run 057: make signoff in a clean clone, and the release
-------------------------------------------------------

``make signoff`` ran in a fresh clone of cfda62c with an empty build
folder and an empty home, from 11:21. The partition branch and the top
branch ran beside runs 055 and 056 and, later, beside the release runs
below; no step of ``make signoff`` failed or was killed.

===================  ========  =====================================  ==========
Step                 ended     result                                 checks
===================  ========  =====================================  ==========
tcm_search           13:15     SIGNOFF PASS, setup +10.4 ps, hold     29
                               +2.0 ps
tcm_search_eco       13:41     SIGNOFF PASS, setup +0.29 ps, hold     30
                               +9.7 ps, 156 cells by its count
tcm_top              16:19     SIGNOFF PASS, setup +3.3 ps, hold      30
                               +4.7 ps
tcm_top_eco          16:21     SIGNOFF PASS, setup +0.45 ps, hold     31
                               +5.1 ps, 138 cells by its count
own checks, frozen   15:36     all pass (flat timing SS +10.8 ps,     --
                               FF hold +1.9 ps, loop 6 cycles)
own checks, ECO      15:35     all pass (flat timing SS +0.5 ps,      --
                               FF hold +7.0 ps, loop 6 cycles)
IR sum               16:22     VDD 1.63%, VSS 1.86%; ECO 1.66% and    --
                               1.88% (estimates)
change count         16:22     partition 181 (0.43%), top 217         --
                               (1.05%); no banned instance
hand-off views       16:23     all four levels                        --
===================  ========  =====================================  ==========

``make signoff`` ended at 16:23, 5 h 2 min after it started.

Each level's figures equal those of its stage-by-stage run (039, 041, 053
and 054), and each record check compared the committed figures.

``signoff run --release`` then judged each level in the same clone, with
a folder of its own (``--out build/signoff_release/NAME``):

==============  ==================================  =====================
Level           ``signoff run --release``           checks
==============  ==================================  =====================
tcm_search      SIGNOFF PASS, record compared       29
tcm_search_eco  SIGNOFF PASS, record compared       30
tcm_top         SIGNOFF PASS, record compared       30
tcm_top_eco     SIGNOFF PASS, record compared       31
==============  ==================================  =====================

The command's last lines::

    SIGNOFF PASS tcm_search: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tcm_search_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tcm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tcm_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The release bars fail on any open item; the one pending row,
``scan-balance-top``, is the project's own target and not a check of the
command. Release 1.0 is cfda62c, tagged ``release-1.0``.

The first two release runs of the top levels, started while the four
sign-off branches of ``make signoff`` ran, were killed by the
out-of-memory handler at 15:22 and 15:28. Both had been given the highest
out-of-memory score, so the handler took them and left ``make signoff``
alone. They were started again when the branches' memory allowed.
