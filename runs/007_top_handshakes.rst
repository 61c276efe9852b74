Runs 019 and 020: the top after the handshake change
=====================================================

Run 018 missed setup by 777 ps at SS, on the distributor's grant from the
partitions' ``pix_ready`` and on the formatter's grant from their
``res_valid`` (review findings S7 and S8). Commit 1cd6871 took both
handshakes off the partitions' pins: the distributor grants on registered
readies and the formatter takes each result into a register beside the
partition. The same commit closes the ports from the reset synchronizer's
second stage (S6). Commit b474cce fixed the top grid, whose VSS rail beside
each partition had no via.

Run 019 is the RTL of 1cd6871 with the scripts as they were fixed along the
way (placement of ab059dd, clock tree and global route of e9e413f). Run 020
is the RTL and scripts of eaa10cf from synthesis on. Both ran OpenROAD with
four threads and detailed routing with eight.

Placement
---------

The first placements of the new netlist read -448 ps and then -377 ps. The
placement script splits ``core_open`` into a west and an east branch, and it
chose the side of each load from the load's position, which before global
placement is the origin for every cell, so every load went west and
``res_out_valid`` crossed the die twice. The side is now taken from the unit
of the first register, or the first port, that the load reaches, after the
synthesis buffers on the net are taken out (eaa10cf)::

    run 019  place: core_open west branch with 4 loads, east with 8      worst slack max -109.23
    run 020  place: core_open west branch with 6 loads, east with 1      worst slack max  -52.80

Clock trees
-----------

Three clock-tree attempts on run 019's placement stopped in hold repair
(RSZ-0060, 3,900 buffers). The partitions' taps had moved to leaf nets near
their pins, which the tap estimate misjudged by 330 ps, so ``u_search0`` was
clocked 68 ps instead of 399 ps ahead of its registers. A partition now takes
a tap on a root mux or its delay chain only. The delay chain's length is now
chosen for the smallest sum of the SS and FF misses, since its buffers gain
1.9 times their FF delay at SS and the partition's tree 1.57 times::

    cts: 4 buffers after each of 1 core_clk root muxes, registers 411.8 ps after the partitions' pins at SS and 213.9 ps at FF
    cts: u_search0 pin clocked 380.6 ps ahead of its 483 registers at SS and 188.5 ps at FF, from core_root
    cts: 3621 hold buffers

The partitions' registers are therefore clocked up to 50 ps after the top's
at FF, and every path into a partition needs hold delay. Run 020's row
buffer ``u_mfrow1`` took a tap 456 ps ahead of its registers, because a row
buffer with no near tap within 20 ps now looks at every tap. That fallback
is wrong and is the next fix.

Run 019 after the tree read -587 ps at SS on a new path: the grant read the
``pix_valid`` registers back, and those now start under the partitions, so
the read-back crossed the south strip into the skid buffers' gate enables.
Commit e9e413f counts each partition's offer wait in the distributor
instead, which run 020 has::

    run 019  slack slow setup: worst -587.33 ps   (pix_valid[2] to a skid gate enable)
    run 020  slack slow setup: worst -442.47 ps   (pix_in_valid port to a skid gate enable)

Routing and the hold stage
--------------------------

Run 019 routed with 0 violations. A stage that buffered the remaining hold
misses on the routed database at FF alone (75 buffers) stopped the detailed
router twice: 3,079 nets had pins outside their guides and the connectivity
check broke on ``pix_in_data[176]``. The stage was taken out of the flow
(be50101), so the hold misses after routing stay open.

Sign-off of run 019
-------------------

``signoff run`` with placement, macros, grid, routing, antenna, power, ir,
corners, parasitics, slack, clocks, electrical, sdc, constrained and
exceptions. The logic checks were left out because run 019's netlist is
from an RTL that is no longer the head::

    ir/VDD   1.18 % (at most 1.7), 8.26 mV at u_mfrow1.u_macro
    ir/VSS   1.3367 % (at most 1.7), 9.36 mV at u_mfrow0.u_macro
    setup/func/SS -0.76559 ns, u_dist.pix_valid[2]$_SDFF_PN0_/QN to clone_1_u_dist.g_skid[0].u_skid.u_second_gate/ENA; 760 of 8477 endpoints miss
    output_setup/func/SS -0.31295 ns, core_reset_n$_DFF_P_/QN to pix_in_ready[3]
    hold/func/FF -0.031982 ns, scan_in[30] to u_search2/scan_in[6]; 34 of 8475 endpoints miss
    hold/shift/SS -0.28129 ns, scan_en to u_dist.pix_valid[1]$_SDFF_PN0_/SE
    clock slew 294.12 ps (at most 60), u_dist.pix_valid[2]$_SDFF_PN0_/CLK; 17 of 3572 pins over
    slew/func/SS 99 pins over, worst 0.94 ns (at most 0.32)

The grid fix brought the top's static IR under its 1.7% share on both
rails (the SRAMs' power is from typical views, so these are estimates).
Grid, power, routing, placement, macros, corners, parasitics, sdc,
constrained and exceptions pass.

Sign-off of run 020
-------------------

Every check, ``drc`` in a run of its own, with bench,
coverage and mutants run on the same RTL in runs of their own (bench 17 of
17, lines 99.9%, branches 98.6%, mutants 29 of 30 and 18 of 20 control).
``gatesim``, ``equiv``, ``rtl``, ``structure``, ``crossings``, ``lvs``, ``ir``,
``power``, ``grid``, ``routing``, ``placement``, ``macros`` and the constraint
checks pass. ``drc`` ran the deck on 222 of the die's 1,107 windows in 41
minutes and found no marker outside the 16 rules that stock blocks break
too. The crossing check passes now that the ports close from the
synchronizer's second stage (S6)::

    setup/func/SS -0.50286 ns, core_reset_n$_DFF_P_/QN to clone_1_u_dist.g_skid[1].u_skid.u_second_gate/ENA; 794 of 8485 endpoints miss
    setup/func/FF -0.21714 ns, pix_in_valid to clone_1_u_dist.g_skid[1].u_skid.u_second_gate/ENA
    output_setup/func/SS -0.17391 ns, core_reset_n$_DFF_P_/QN to pix_in_ready[3]
    hold/func/SS -0.061856 ns, scan_in[4] to u_dist.g_skid[1].u_skid.head_beat[5]$_DFF_P_/SI; 248 endpoints
    hold/shift/FF -0.2123 ns, u_search0/res_data[21] to u_fmt.g_slice[0].data[21]$_DFF_P_/D; 847 endpoints
    port_skew/func/SS/core_clk 0.12181 ns (at most 0.04545)
    clock slew 94.29 ps (at most 60) on 15 pins
    slew/func/SS 46 pins over, worst 0.85 ns (at most 0.32)

Flat timing of run 019
----------------------

``make flat-timing FLAT_STAGE=final`` on run 019's final top with the
partition of run 012 (run 020 was not yet final)::

    func  SS search_to_pred      setup  -123.4 ps  hold    34.9 ps
    func  SS broadcast_to_search setup    88.4 ps  hold   177.1 ps
    func  SS search_to_fmt       setup   109.9 ps  hold    38.0 ps
    func  SS prediction_loop     at least 6 cycles from mv_valid to the first window read, limit 7  pass
    func  FF pred_to_search      setup   613.8 ps  hold   -51.5 ps

The broadcast and the result path now meet setup across the hierarchy.

=============================== ============ ============ ============
Figure                          run 018      run 019      run 020
=============================== ============ ============ ============
Setup at placement, SS          -21.29 (014) -109.23      -52.80
Setup after the tree, SS        -613.98      -587.33      -442.47
Setup after global route, SS                 -681.94      -431.17
Setup routed, sign-off SS       -776.84      -765.59      -502.86
Hold routed, sign-off FF        -13.15       -31.98       -38.08
IR VDD / VSS (%)                5.45 / 70.1  1.18 / 1.34  1.18 / 1.34
Power at TT (mW, estimate)      240.5 (016)  240.9        240.8
Placed cells                    17,493       18,882       18,253
Router violations               0            0            0
=============================== ============ ============ ============

What is left
------------

- The skid buffers' clock gates take their enable from the pixel ports and
  from the reset stage. The ports have a 450 ps input budget, while the
  gates are clocked about 150 ps ahead of their registers and need 113 ps of
  setup at SS. Run 020's worst paths end there.
- The four ``pix_valid`` registers, placed under the partitions, hang from a
  long clock wire (clock slew 294 ps in run 019), and row buffer
  ``u_mfrow1`` was clocked 456 ps ahead of its registers in run 020.
- The reset stage at the middle of the south strip reaches the
  ``pix_in_ready`` pins 313 ps late.
- The row buffer taps, the FF mismatch of the delay chain, hold after
  routing and the slew of nets that cross a channel.
