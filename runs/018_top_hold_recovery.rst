Runs 065 to 070: the top's hold-fix cells
=========================================

Release 1.0's top signs off, but carries 5,818 hold-fix cells. This record
measures them by path class (run 065), tries the changes that the
specification's section Hold fixing now describes, one at a time, up to
global route (runs 066 to 069), and takes the chosen structure to sign-off
(run 070). The trials ran in their own build folders from release 1.0's
placed top and its partition, with four threads a stage and eight for
detailed routing.

Baseline, run 065
-----------------

``make hold-classes`` on the frozen top of run 057 (equal to run 041), on
sign-off's parasitics, at SS and FF, each in a session of its own. Its bad
cases (one hold-fix cell's output opened, and a limit of one cell) failed
as required::

    FAIL: no timing path through hold-fix cell hold9154
    hold-fix cells: 5818 in 3011 chains, 424.13 um2
    class          cells chains  area_um2 launch_ps capture_ps    ocv_ps
    scan_hop        3052   1915    222.49     121.5     123.2      12.2
    one_tap          160     85     11.66     120.0     137.8      12.9
    between_taps      44     37      3.21     351.2     359.9      35.6
    partition       1308    255     95.35     337.7     330.6      33.4
    port            1028    559     74.94       0.7     416.0      20.8
    row_buffer       226    160     16.48     336.4     360.7      34.9

That is FF. At SS the classes move by at most 66 cells, since the worst
path through a chain can change, and the latencies are 1.6 to 1.7 times
longer::

    class          cells chains  area_um2 launch_ps capture_ps    ocv_ps
    scan_hop        3119   1951    227.38     200.4     202.6      20.2
    one_tap          163     82     11.88     208.0     225.1      21.7
    between_taps      40     33      2.92     580.2     567.4      57.4
    partition       1308    255     95.35     540.1     539.7      54.0
    port            1028    559     74.94       1.1     641.1      32.1
    row_buffer       160    131     11.66     541.2     541.4      54.1

The common points are a buffer of the west tap 3's tree for the scan hops
(``clkbuf_0_core_clk_tap_west_3`` and the two levels below it take 1,520 of
the 1,915 chains), the root buffer ``core_clk_trunk_root`` for the
partition, row-buffer and most between-tap paths, and none for the ports
and the 16 paths between ``core_clk`` and ``ctrl_clk``.
Every cell is a BUFx2_ASAP7_75t_R. Of the scan hops, 2,552 cells lie in
``u_dist``, between skid-entry flops that sit behind different clock gates
of one tap. The partition class is almost all results into ``u_fmt``
(1,230 cells, about five a path), and the port class the pixel data into
the skid entries (830 cells).

The top's cell area is 3,081.4 um2 and its ``power_mw`` 242.09 mW. The
partitions' share is four times the partition's own signed-off
``power_mw`` (55.85 mW), which leaves 18.69 mW for the top. Of that, the
top's standard cells draw 6.52 mW (the sum of sign-off's instance power
table without the two row buffers), and its hold-fix cells 0.27 mW.

Correlation of the repair's estimates
-------------------------------------

Hold slack at FF of every register, row buffer and partition input of run
057 (12,313 endpoints, shift enable free), each in a session of its own:

- Global route's estimate (``5_1_grt.odb``) against sign-off: of the 1,886
  endpoints that the repair left between 15 and 20 ps, sign-off read the
  median 0.2 ps lower, 1% of them more than 5.7 ps lower and none more than
  8.5 ps lower.
- The flow's final extraction against sign-off's: equal at every endpoint.

Trials to global route, runs 066 to 069
---------------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - hold-fix cells after the tree
     - after global route
     - area (um2)
   * - 041
     - cfda62c
     - release 1.0
     - 3,284
     - 5,710
     -
   * - 066
     - 31c91b0
     - delay cells (HB4xp67) for hold repair
     - 1,843
     - 3,088
     - 311.8
   * - 067
     - c163aa0
     - 066 and the chains ordered along the tree
     - 792
     - 1,290
     -
   * - 068
     - 1ddf7c6
     - 067 with each chain's tail kept near its port
     - 787
     - 1,298
     - 128.5
   * - 069
     - 40da5f8
     - 068 with hold fixed once, at global route, to 6 ps, and the chains'
       ends on the port buffers
     - 0
     - 984
     - 96.7

The delay cells alone (run 066) cut the cells by 46% but left 1,962 on scan
hops. Ordering the chains along the tree (run 067) took the scan hops from
3,052 cells to 240 (run 068 at global route) and shortened the chains' wire
between flops from 20,146 to 14,866 um, but the first walk ended chain 0 across the die from its port, and
``scan_out[0]`` missed setup by 167 ps after the tree. Run 068 kept the
tail near the port at each level of the walk, yet the chain still ended on
the repeaters that placement had left beside the old tail (-67 ps). Run 069
joins both ends to the ports' own buffers, and the 92 repeaters that fed
only scan inputs go. Global route then read 1,781 endpoints short, and the
repair left 27 skid entries up to 17 ps short where setup could not take an
HB4xp67. Their second pass with BUFx2 closed them.

Run 069 at global route, by class (FF, estimated wires)::

    hold-fix cells: 984 in 761 chains, 96.69 um2
    scan_hop          53     51      5.41
    one_tap           40     40      4.08
    between_taps       2      2      0.20
    partition        455    250     44.95
    port             343    327     32.76
    row_buffer        91     91      9.29

The review of the change (design review H1 to H7) then moved the routed
repair's margin back to 10 ps and kept HB4xp67 to paths with 20 ps of
setup slack (commit 3426d1a). Run 070 is that flow.

Run 070: the chosen structure routed
------------------------------------

Run 070 takes the flow of commit 3426d1a from the tree to global route
(1,066 hold-fix cells, setup -80.8 ps at SS, as in release 1.0's global
route) and on to the final layout. The detailed route converged in five
passes and 1,932 s (6,253 to 0 violations), with no pin-access warning on
the 958 HB4xp67 cells.

The routed repair found 183 endpoints short at FF, the worst
``u_mfrow1.u_macro/addr_in[4]`` at -42.7 ps, and added 21 HB4xp67 and 27
BUFx2. Its slew repair then sped up one of the padded paths::

    hold7136/Y (HB4xp67_ASAP7_75t_R)     49.7  427.8
    wire8147/Y (BUFx4f_ASAP7_75t_L)      15.6  456.2
    u_mfrow1.u_macro/wd_in[15]                  477.5
    -9.4   slack (VIOLATED)

so the stage now repairs hold once more after the slew repair (commit
87a7128), which took one cell and left +10.0 ps at FF and +8.3 ps of setup
at SS. The reroute of the repaired nets converged in five passes and
2,115 s.

The touch-up's first pass brought setup from -0.5 to +4.6 ps with three
flavour swaps, and its second pass took it to +5.7 ps with two more, both
input buffers of the pixel bus moved to SLVT. The second cost 3.9 ps of
hold, and the fast corner alone read -0.2 ps on ``pix_in_data[175]`` into a
skid entry. The touch-up now undoes any swap that leaves a hold path under
3 ps through its cell while setup stays met (commit a4f044b). Both input
buffers went back, which left setup at +4.6 ps and hold at +4.7 ps with the
fast corner alone, on ``pix_in_data[87]`` into a skid entry's second beat.

Run 070 at sign-off
-------------------

``signoff run`` on run 070's top gave SIGNOFF FAIL with 26 checks passed.
Cell area was 2,772.6 um2 and ``power_mw`` 241.99. Setup was +3.9 ps at
SS, hold +4.7 ps at FF in functional mode and +1.7 ps in shift mode, on
``pix_in_data[87]`` into a skid entry, whose port budget in shift mode
counts from a reference register 21 ps later. Two checks failed::

    FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 2 pins over; worst wire5818/A 0.3563 ns (at most 0.32),
             u_pred.g_part[1].g_lower.u_history.entry[3][0]$_DFFE_PP_/SI 0.3215 ns
    FAIL  clocks       10 of 13 items passed
        fail port_skew/func/SS/core_clk: 0.13074 ns (at most 0.04545),
             u_pred.words_written[2]$_SDFFE_PN0P_/CLK at 0.4571, mean 0.5878

The reordered chains had new ends. ``u_pred.words_written[2]``, a gated
flop 131 ps before the mean, ended chain 1, and chain 2 began in the north
strip, 250 um from its port, behind a slow scan-in wire. The order also ran
after the port registers were balanced, so that step never saw them. A
wire repeater's input (``wire5818``) came out of the reroute over the slew
limit. ``make flat-timing-final`` failed at FF::

    func  FF search_to_fmt  setup 423.1 ps  hold  -5.3 ps  FAIL
    func  FF search_to_pred setup 360.5 ps  hold  -3.2 ps  FAIL

The path runs from ``u_search3/u_seq.res_data[12]`` into ``u_fmt``. Flat,
the partition's clock reaches that flop 183 ps after its pin and the output
leaves 231 ps after the pin. The view's arc for the same output is 249 ps,
so the views read +12.5 ps where flat timing reads -5.3 ps. Release 1.0
passed with +1.9 ps because its 15 ps margin at global route had padded
these paths. The other own checks passed on run 070: scan shift along the
tree stage's chains, floorplan and chains, SLVT 8.4%, gated share 93.78%.

The top ECO on run 070's top (run 071) was stopped after its repair, which
left setup at -2.0 ps at SS and hold at -13.6 ps at FF. Its setup repair
had sized up cells on paths that the hold repair had just padded. Its clock
changes were those of release 1.0's ECO (the leaf buffer of
``u_fmt.out_clk`` to SLVT and five ``res_out_data`` flops on a leaf of their
own), so the ECO configuration's ``except`` list still fits.

Fixes, runs 072 and 073
-----------------------

Commits 2223fb4 to 2fd21d3 made these changes:

- Each chain's first and last flop is the flop nearest its port among those
  clocked within 15 ps of the mean at SS. The order now runs before the port
  registers are balanced.
- The touch-up takes the driver of any net over the slew limit to SLVT.
- The routed repair gives the 717 registers that take a partition output
  20 ps more hold uncertainty while it repairs hold. The ECO's repair does
  the same, and repairs hold again if its setup repair takes hold below
  zero.

Run 072 took these from the tree stage (1,057 hold-fix cells at global
route). Its routed repair stopped at -21.8 ps of setup on ``pix_in_ready[0]``.
The path starts at the core synchronizer's second stage, which the tree
stage had clocked 40 ps ahead of the mean on placement estimates. On the
routed wires it was clocked 33 ps after the mean, behind a detoured reset
net. Run 073 repeats the routed repair on run 072's route (commit
2fd21d3). The repair now moves the synchronizer's clock pin to the tree
net within 60 um whose extracted arrival comes nearest to 40 ps ahead of
the mean::

    repair: synchronizer from 655.9 ps at SS to a net at 606.0 ps, target 583.0 ps
    repair: 717 registers take a partition output
    slack slow setup: worst 7.86 ps, total negative 0.00 ps
    slack fast hold: worst 10.00 ps, total negative 0.00 ps
    hold buffers: 1759

The reroute of run 073's 2,563 repaired nets did not converge. A
``DRT-1231`` on a skid entry's scan enable restarted it from its first
pass, and it then stopped at 814 violations for 60 passes (3,909 s), most
of them spacing on M1 and M2 around kept wires::

    [INFO DRT-0199]   Number of violations = 6651.
    [INFO DRT-0199]   Number of violations = 920.
    [ERROR DRT-1231] Pin u_dist.g_skid\[0\].u_skid.head_beat\[142\]$_DFF_P_/SE does not have access point
    [INFO DRT-0199]   Number of violations = 7478.
    [INFO DRT-0199]   Number of violations = 1738.
    [INFO DRT-0199]   Number of violations = 827.
    [INFO DRT-0199]   Number of violations = 814.
    Metal Spacing      402    286     28      0      0      0      1      0      1

The reroute stage does not stop on violations it leaves, so the flow went
on to a final layout, which is not clean and was not signed off. Its
touch-up took three slew drivers to SLVT and undid no swap for hold, and
the flow's timing read setup -6.5 ps at SS and hold +3.1 ps at FF. The
routed repair had grown from 48 cells in run 070 to some 700, nearly all
for the partitions' outputs, and the reroute with them. The same stall on
kept wires ended the third scan-balance attempt (record 017), which routed
every signal net again with the clock rule off the kept clock wires.

What follows from run 073, for the next runs:

- The partition outputs' extra hold uncertainty belongs at global route,
  where the cells are placed before detailed routing, and not only in the
  routed repair.
- The reroute needs the kept-wire treatment of branch ``scan-balance``, and
  it must fail when violations are left.
- The shift-mode hold of the pixel inputs (+1.7 ps in run 070, against
  release 1.0's +4.7 ps) needs the shift mode's reference register in the
  repair.

The own checks on run 073's final layout: scan shift along the tree
stage's chains passed (8 chains, 533 shift cycles), SLVT 8.1% of 16,599
cells, gated share 93.78%. ``make hold-classes`` counted 1,759 hold-fix
cells (170.34 um2)::

    scan_hop         671    663     68.48      18.6      19.6       1.9
    one_tap           45     44      4.59     125.0     143.8      13.4
    between_taps      10     10      1.02     329.9     349.1      34.0
    partition        462    249     45.64     334.2     331.9      33.3
    port             468    412     40.10       0.0     404.6      20.2
    row_buffer       103     98     10.51     334.6     371.3      35.3

The scan hops rose from 99 to 671, with 19 ps of latency below their common
point, because the partitions' loads are scan flops too, and the 20 ps of
extra hold uncertainty on their clock pins padded the hops into them. The
uncertainty belongs on the functional paths alone, with the shift enable
held at 0 for that pass. Flat timing read partial parasitics of the
unclean layout and failed (func FF hold -27.6 ps), which says nothing of
the fix.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (runs 057, 065)
     - run 070
     - run 073
   * - hold-fix cells
     - 5,818, 424.13 um2
     - 1,241, 117.59 um2
     - 1,759, 170.34 um2
   * - top cells
     - 20,673
     - 16,074
     - 16,599
   * - top ``cell_area_um2``, ``power_mw``
     - 3,081.4 um2, 242.09 mW
     - 2,772.6 um2, 241.99 mW
     - not signed off
   * - setup at SS, hold at FF (func, shift)
     - +3.3 ps, +7.0 and +4.7 ps
     - +3.9 ps, +4.7 and +1.7 ps
     - -6.5 ps, +3.1 ps (flow's timing)
   * - clock latency and skew (sign-off)
     - 640 ps, 201 ps
     - 631 ps, 179 ps
     - not signed off
   * - sign-off
     - SIGNOFF PASS
     - FAIL: clocks, electrical
     - not run: reroute at 814 violations
   * - top ECO change count
     - 138
     - run 071 stopped after its repair
     - not run

Not run: ``make signoff`` on main's flow, the top ECO to its end on a
release 1.1 top, ``signoff run --release``. The partition and its ECO were
taken from release 1.0's build and not rebuilt.
