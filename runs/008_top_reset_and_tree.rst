Runs 021 to 024: reset stage copies, skid gate enables and the top's tree
========================================================================

Run 020 missed setup by 503 ps at SS. Its worst paths started at the top's
single reset stage, which fed about 1,500 loads across the die, and at the
pixel ports, and they ended at the skid buffers' clock-gate enables (review
finding S10). A second group, from ``u_dist.ready_seen`` to the broadcast
register (-259 ps, 257 endpoints), came from the clock tree: the tree
builder treats every clock gate as a macro and balanced the gates' trees
against the ungated registers with delay buffers from its own estimate,
which left one root mux copy 240 ps behind the other and the ungated
registers up to 300 ps after the gated ones::

    run 020, routed, SS   u_dist.ready_seen[1] CLK at 930 ps, u_dist.pix_data[24] CLK at 622 ps
                          u_core_clk_mux/Y 364 ps, clone_1_u_core_clk_mux/Y 230 ps (after 10 delaybuf)

All runs here ran OpenROAD with four threads and detailed routing with
eight, on the partition of run 012.

RTL
---

- Each unit, each partition and each port side has its own copy of the
  core reset stage (``reset_stage``, kept apart in synthesis by a ``keep``
  on its register). The port-side copies feed only their port's gate.
- The skid entries and the broadcast register hold data only, so their
  gates leave the reset out, and the entries' enables read only the count
  and the pop. The second entry loads whenever its count is 1.
- The configuration passes one ``core_clk`` register in the distributor,
  with the live flag computed ahead of it.

Bench 17 of 17 and coverage pass at every step, reset-sim passes, and a
four-state comparison with the RTL of run 020 gave equal port traces.

Placement
---------

With the reset stage free, the placer left the synchronizer far from the
west pins (run 021, -240 ps). It is now fixed in the south strip halfway
between the port edges, and the gates found between it and
``pix_in_ready`` or ``res_out_valid`` are fixed beside those pins for
global placement. The gate then read the distributor's reset copy at the
end of its fan-out tree (-200 ps), which the port-side copies removed::

    run 021  worst slack max -253.47   (synchronizer to pix_in_ready, gates left free)
    run 022  worst slack max   -4.38   tns max -8.56
    run 023  worst slack max  -90.58   tns max -385.56
    run 024  worst slack max -107.25   tns max -539.97  (synchronizer to pix_in_ready, ideal clocks)

Clock tree
----------

The tree is now built with ``-delay_buffer_derate 0``. Registers are then
grouped by the last cell their clock passes (a clock gate, or for ungated
registers the tree buffer next to a root mux), and each group gets BUFx4
cells in front of that cell until its mean arrival at SS is within half a
step of the latest group's::

    run 022  cts: core_clk group means 786.1 to 811.1 ps at SS
             latency core_clk late: 3486 registers, 779.9 to 878.4 ps, skew 98.6 ps (run 020: 643.7 to 743.2, 99.5 before routing, 202 at global route)

The partitions' pins must be clocked 399 ps (their insertion delay) ahead of
the top's registers at SS. Three things moved them:

- After the tree, repair buffered the long feeds from the mux to the
  partitions' pins and moved their clocks by up to 200 ps (run 021). The
  feeds now carry a repeater every 60 um and are ``dont_touch``.
- Taking the earliest copy of the mux (run 023, first tree) put the feeds'
  taps in the north strip. Legalization left 230 um of each feed
  unrepeated over the channels, and the pins came 232 ps ahead instead of
  386. The partitions' pins are on their south edges, so each now takes
  the nearest mux copy in the south strip and keeps to its trunk.
- The synchronizer's second stage sat at the end of a long branch, 247 ps
  after the reference register (run 021 at global route, -620 ps on
  ``pix_in_ready``). It is now hung on the tree net within 60 um whose
  arrival comes nearest to 40 ps ahead of the registers' mean.

::

    run 023  cts: u_search0 pin clocked 373.8 ps ahead of its 483 registers at SS and 211.8 ps at FF
             cts: u_search3 pin clocked 364.6 ps ahead of its 522 registers at SS and 201.8 ps at FF
             cts: 7170 hold buffers
             slack slow setup: worst -190.53 ps, total negative -2662.79 ps   (after repair)

The row buffers' far-tap fallback is gone, and both row buffers are
clocked 33 to 45 ps ahead of their registers at FF, against 456 ps for
``u_mfrow1`` in run 020.

Run 024 (RTL of cfa79ea) took the configuration's live flag ahead of its
register and let the second skid entry load on its count alone, which took
the tree's worst setup to -84.6 ps and the hold buffers to 4,169. The
placer had put the root mux in the north strip, though, and at global
route the partitions' feeds crossed the channels (-381 ps before repair),
so the run was stopped there. Run 025 fixes the mux in the south strip
beside the core_clk port (bef81c2)::

    run 025  cts: u_search0 pin clocked 366.5 ps ahead of its 483 registers at SS and 190.4 ps at FF, from core_root
             cts: u_search3 pin clocked 360.9 ps ahead of its 522 registers at SS and 187.4 ps at FF, from core_root
             cts: 4115 hold buffers
             slack slow setup: worst -156.72 ps, total negative -1977.49 ps
             global route: slack slow setup: worst -200.92 ps, total negative -2199.27 ps; 0 overflow

Runs 021, 022 and 024 were stopped once their tree or global route had
shown the fault. Run 023 (RTL of df1f6e6, tree of e80035d) was stopped in
detailed routing when run 024's tree came out better.

Sign-off of run 025
-------------------

``signoff run`` with every check on run 025's GDS and database (19,369
cells, 7.3% SLVT, no SLVT flop). Bench 17 of 17, coverage 99.9% of lines and
98.6% of branches, mutants 29 of 30 and 18 of 20 control with the three
survivors of doc/verification.rst. ``gatesim``, ``equiv``, ``rtl``,
``structure``, ``crossings``, ``lvs``, ``grid``, ``ir``, ``power``,
``routing``, ``placement``, ``macros`` and the constraint checks pass::

    setup/func/SS -0.26046 ns, u_search1/pix_ready to u_dist.ready_seen[1]$_SDFF_PN0_/D; 80 of 8537 endpoints miss, by 2.87 ns in all
                  pix_in_dest[*] to u_dist.g_skid[*].u_skid.count[*]  -0.160 ns (the count registers clocked 180 ps before the mean)
    output_setup/func/SS -0.03664 ns, u_pred...entry[1][2]$_DFFE_PP_/QN to scan_out[1]
    hold/func/FF -0.005453 ns, pix_in_data[33] to u_dist.g_skid[3].u_skid.second_beat[33]$_DFF_P_/D; 11 of 8535 endpoints miss
    hold/shift/SS -0.23053 ns, u_search3/mv_x[5] to u_pred.g_part[3].left_saved[5]$_SDFF_PP1_/D; 883 of 12186 endpoints miss
    port_skew/func/SS/core_clk 0.10728 ns (at most 0.04545), 16 of 2186 port registers over
    clock slew 111.35 ps at TT (at most 60), u_regs.write_address_full$_SDFF_PN0_/CLK; 13 of 3602 pins over
    slew/func/SS 60 pins over; worst u_dist.pix_valid[1]$_SDFF_PN0_/SE 0.9074 ns (at most 0.32)
    ir/VDD 1.18 %, ir/VSS 1.34 % (at most 1.7; the SRAMs' power is from typical views, so estimates)

``levels`` failed in that run: the partition's report (run 012) predated
the top RTL that the partition's bench reads. ``signoff run`` on the
partition's run-012 database with the head's RTL gave SIGNOFF PASS again
(28 checks, setup +10.1 ps, hold +0.17 ps), and ``--only levels`` on the top
then passed. ``make ir-sum`` on the two reports: VDD 1.65%, VSS 1.87%
(limit 2.5%, estimates).

In shift mode the partitions' scan clock comes through ``u_core_clk_mux``
at 246 ps, and the predictor's registers take theirs through
``clone_2_u_core_clk_mux`` at 623 ps, so partition outputs into the
predictor and the formatter miss hold by up to 231 ps. The scan balance at
the tree equalizes each copy's scan lag by placement estimates; routed, the
copies differ by far more, and the flow repairs hold in func mode only.

Flat timing of run 025
----------------------

``make flat-timing FLAT_STAGE=final`` with the partition of run 012::

    func  SS search_to_pred      setup    -4.7 ps  hold    76.2 ps
    func  SS broadcast_to_search setup    53.0 ps  hold   137.9 ps
    func  SS search_to_fmt       setup    88.6 ps  hold    83.2 ps
    func  SS prediction_loop     at least 6 cycles from mv_valid to the first window read, limit 7  pass
    func  FF pred_to_search      setup   648.1 ps  hold   -18.1 ps
    shift SS search_to_fmt       setup  9492.6 ps  hold  -268.9 ps

=============================== ============ ============ ============
Figure                          run 020      run 023      run 025
=============================== ============ ============ ============
Setup at placement, SS          -52.80       -90.58       -98.84
Setup after the tree, SS        -442.47      -190.53      -156.72
Setup after global route, SS    -431.17      -174.29      -200.92
TNS after global route, SS (ns) -109.09      -3.19        -2.20
Setup routed, sign-off SS       -502.86                   -260.46
Endpoints missing setup, SS     794                       80
Hold routed, sign-off FF        -38.08                    -5.45
Hold routed, shift              -212.3 (FF)               -230.5 (SS)
Hold buffers at the tree        3,363        7,170        4,115
Port skew, SS (ps)              121.8                     107.3
Placed cells                    18,253                    19,369
=============================== ============ ============ ============

What is left
------------

- The distributor's registers that sample the pixel ports and the
  partitions' ``pix_ready`` sit at the early end of their tree groups
  (up to 180 ps before the mean). A tap of their own, as the synchronizer
  has, is the next fix.
- Hold in shift mode: the scan inputs of the mux copies need balancing on
  routed timing, or the shift mode needs its own hold repair.
- The scan_en net to the ``pix_valid`` registers under the partitions has
  no repeater (0.91 ns slew), and 16 port registers lie outside the 45 ps
  port skew.
- The partition's flow bars SLVT plain flops but not SLVT scan flops, and
  its run 012 database has two (``make vt-check-final``).
- ``make signoff`` was not run to its end on a clean checkout. A clean run
  started at 97c165a was stopped in the partition's detailed routing, which
  takes 69 minutes and its second pass 81 more at four threads, and the
  runs above needed the machine.
