Run 041: the top repaired on its routed wires, and the ECO on runs 039 and 041
==============================================================================

Run 040 left the top 56.9 ps short of setup at SS, 13.3 ps short of hold at
FF and 98.7 ps of clock slew on two registers, all read on its extracted
wires. Its global route had read -27 ps after repair, so most of the setup
miss came from the routed wires. Run 041 keeps run 040's placement, tree and
routing, and adds a repair on the routed design's own parasitics, a second
detailed route of the nets that it changed, and a flavour touch-up on the
rerouted wires. The partition is run 039 throughout.

Thread counts stayed pinned: four for each stage, eight for each detailed
route.

What run 040 showed
-------------------

- The worst setup paths begin at a partition output with 700 to 780 ps of
  clock-to-output (``u_search3/res_valid`` drives 26 fF of top wire, and its
  view gives 2.5 ps/fF), cross six to eight top gates and end at the
  predictor's registers or at the predictor's state gates. A gate's enable
  is checked at the gate's clock pin, 190 ps before its registers' clock::

      u_search3/mv_valid (tcm_search)            774.1  1011.5
      _18538_/Y (OR3x1_ASAP7_75t_SL)             76.1  1314.8
      u_pred.g_part[3].u_state_gate/CLK                1341.5
      slack (VIOLATED)                                  -15.0

  (after the first flavour swaps; -56.9 ps before).
- ``u_pred.write_last`` and ``u_pred.write_buffer`` sit 111 to 118 um west of
  the leaf buffer of the row write gate, whose other leaves all lie to the
  east, so the tree stage's far-sink step found no nearer leaf. The leaf net
  ran the whole way, with 98.7 ps of slew at TT.
- The FF hold misses were the predictor's write enable into ``u_mfrow1``
  (review finding C1) and scan inputs in the predictor's history.

The routed repair
-----------------

``flow/top/repair.tcl`` reads the trimmed database and the extracted SPEF,
and keeps the resizer on placement estimates for the nets that it changes:

- Far clock sinks: a register more than 80 um from its leaf buffer gets a
  leaf of its own beside it, driven from the old leaf's input net, so its
  depth in the tree stays the same (``clkbuf_far_1`` for the two write
  registers).
- Flavour swaps with a 10 ps margin: 41 cells, -56.9 to -21.3 ps.
- Clock-gate enables: a gate whose enable still misses gets a BUFx4 in front
  of its clock pin while its registers' launched paths keep 40 ps. Two on
  ``u_pred.g_part[2].u_state_gate`` (enable +25.2 ps after, launch +108.7 ps)
  and one on ``g_part[3]`` (+21.3 and +184.6 ps). The resizer's
  ``insert_buffer`` refuses a clock gate's clock pin (RSZ-3017), so the
  buffers are put in by odb.
- Hold with the shift enable free, margin 10 ps: 108 buffers
  (-19.8 ps at the start, on a scan input of the predictor).
- One slew buffer. Setup was met after the gate buffers, so nothing was
  resized.

The repair changed 228 cells (113 new, the rest moved by the legaliser or
rewired) and 363 nets. ``flow/top/reroute.tcl`` routes again: the detailed
router worked through the whole top, not only those nets (2,565 s at eight
threads, 1,578 violations in the first pass, 0 after the fourth).

Once rerouted and extracted again, one port path read -5.2 ps at SS: a hold
buffer that the repair put on ``pix_in_dest[1]`` costs 44 ps there.
``flow/top/touchup.tcl`` swaps flavours on the rerouted wires and writes
the database without routing (one swap, +5.6 ps). Its first version read the
SDC before the SPEF and so chose the port budgets' reference register on
unloaded clocks: it read +7.0 ps where sign-off reads -5.2 ps. It now reads
the SDC after the wires. The repair stage still reads the SDC first, which
run 041 used; that order moves only the ports' reference during the repair,
and the touch-up and sign-off judge the ports on the wires.

Figures
-------

Run 041 is run 040 up to the trim, then repair, reroute, touch-up, fill
and final, on run 039's views. Sign-off ran in full with ``--record``.

======================  ===================  ===================
Figure (sign-off)       run 040              run 041
======================  ===================  ===================
setup SS                -56.9 ps, 65 ends    +3.3 ps
setup TNS               -1.15 ns             0
hold FF (func)          -13.3 ps             +7.0 ps
hold FF (shift)         -13.3 ps             +4.7 ps
hold SS (func, shift)   -10.3 ps             +13.8 ps
clock slew TT           98.7 ps (limit 60)   56.4 ps
hold buffers            5,710                5,818
flat setup SS           -32.3 ps             +10.8 ps
flat search_to_pred     -32.3 ps             +32.0 ps
flat hold FF            -25.4 ps (a port)    +1.9 ps
======================  ===================  ===================

The flow's own final report read +5.6 ps of setup and +7.1 ps of hold at FF
for run 041.

Flat timing (``make flat-timing``) now leaves out paths that begin or end
at a port, because linked flat the port budgets' reference moves onto a
partition register. Run 040's -25.4 ps was such a path
(``pix_in_data[162]`` against a reference inside ``u_search0``); sign-off at
the top judges those ports and passes them.

What was left alone
-------------------

- The top still carries 5,818 hold buffers, against the issue's aim of well
  under half of run 035's 5,218. The upper groups' own registers stay early
  (review finding C2), and review finding C1 is repaired by buffers, not by
  its target.
- The repair reroutes the whole top, 43 minutes, because the detailed router
  works through every routed net again.
- The top's scan chains still balance within each clock root only.

The kit-update ECO on runs 039 and 041
--------------------------------------

The ECO stages of ``eco/`` (described in the kit-update ECO's own record) ran
again on the signed-off frozen levels: partition run 039 and top run 041.
Neither frozen netlist holds a banned instance, since both flows bar the
``*xp*`` cells and SLVT flops and use no adder map, so the ECO is a timing
repair on the updated kit's wires.

Damage at the start, from the ECO's repair log (frozen layout extracted with
the updated rules, updated Liberty):

====================  ====================  ====================
Figure                partition (run 039)   top (run 041)
====================  ====================  ====================
setup SS              -26.5 ps, 131 ends    -47.8 ps
setup TNS             -0.36 ns              -1.73 ns
hold FF               +0.4 ps               +2.8 ps
worst slew SS         0.353 ns              0.401 ns
====================  ====================  ====================

The partition's misses are the writer's write data into the north banks, as
on run 032. The top's are the predictor's paths from the partitions, with
the partition ECO's views.

Partition ECO
~~~~~~~~~~~~~

- Run 042, flavour swaps only (``ECO_SEARCH_NEW_CELLS=0``): ten passes,
  121 swaps, setup -26.5 to +0.15 ps. Its first start stopped in the slew
  pass with ``invalid command name "NULL"``: the pass looked a driver up by
  the timer's name, which has no escapes. It now takes the odb instance.
- The slew pass took two drivers to SLVT. The third net is driven by the scan
  flop ``u_aligner.window_source[21]`` (SDFHx1, LVT), which may not go to
  SLVT, so three of its loads stay at 0.328 ns against 0.32 ns.
- Run 043 allowed new cells for that net (29b6e1b with
  ``ECO_SEARCH_NEW_CELLS=1``): 38 new or moved cells and 66 nets to route.
  The detailed router again worked through the whole partition and ended
  after 64 iterations and 55 minutes with 277 violations, 251 of them metal
  spacing on M1 and M2 spread over the partition. It was not signed off, and
  the partition stays on flavour swaps.

Sign-off of run 042 (``signoff run signoff/tcm_search_eco.toml --record``):
SIGNOFF OPEN, 28 checks passing, among them slack, frozen, equiv, gatesim,
drc, lvs and goals, and one open on the pending list::

    electrical  slew/func/SS: 3 pins over; worst _45424_/A1 0.3279 ns (at most 0.32)

``make scan-eco`` shifted the partition ECO's eight chains through its final
netlist (709 to 710 flops each).

Top ECO
~~~~~~~

Run 044 is the top ECO on run 041 with the partition ECO's views, with new
cells allowed (``ECO_TOP_NEW_CELLS=1``):

- Ten flavour passes: 240 swaps, -47.8 to -25.9 ps. The slew pass took 13
  drivers to SLVT, and ``repair_design`` buffered 20 nets (18 buffers).
- Its first run ended the setup repair at -13.9 ps on
  ``u_pred.g_part[3].u_state_gate/ENA``, the gate-enable class that the
  frozen top's repair had met. The ECO now has the same step: two BUFx4 in
  front of each of the predictor's two state gates (enable +25.3 and
  +22.0 ps after, launch +45.0 and +116.8 ps).
- Setup repair with sizing and buffers, hold with a 5 ps margin: +2.9 ps
  at SS and +5.6 ps hold at FF on the repair's estimates.
- 122 cells and 190 nets changed; the router worked through the whole top
  again and converged (0 violations after the fourth pass).

Extracted after the second route, setup read -16.1 ps at SS on one
endpoint::

    u_search0/mv_valid (tcm_search)            829.1  1078.9   21.8 fF
    place3752/Y (BUFx2_ASAP7_75t_SL)            47.8  1231.5
    u_pred.read_index[3]$_SDFFE_PP0P_/D                1326.5
    clock network delay (propagated)            432.8
    slack (VIOLATED)                                    -16.1

Every cell on the path is SLVT already, so flavour swaps cannot close it.
The capture register drives the row buffers' read address and is clocked
about 150 ps before the mean of the top's registers, with the row buffers
(review finding C1), and the
partition's ``mv_valid`` sees 21.8 fF of routed wire where the repair's
placement estimate was lighter. The next step is a second ECO round on the
rerouted wires: a buffer at ``u_search0/mv_valid`` or a later clock for the
read-index registers.

Change count (``make eco-count``, from the frozen DEF):

==========  ===============  =====  =======  =======  =======  =====  ========  ======
Level       Standard cells   Added  Removed  Resized  Flavour  Moved  Rewired   Share
==========  ===============  =====  =======  =======  =======  =====  ========  ======
partition   42,321           0      0        0        121      0      0         0.29%
top         20,673           61     0        5        240      0      56        1.75%
==========  ===============  =====  =======  =======  =======  =====  ========  ======

No banned instance is left at either level.

Sign-off of run 044 (``signoff run signoff/tcm_top_eco.toml``): SIGNOFF
FAIL, 24 checks passing, among them equiv, lvs, drc, routing, ir, power,
goals (the frozen figures give 308 changed cells) and crossings::

    gatesim   final/test=workload,seed=1: BENCH FAIL cycle 2 (1363): res_out_valid fell before 43446b520547f974 was taken
    frozen    placement: 2 changes: _16812_ (was 141.804 249.75 MX, is 141.696 249.75 MX), place3693 (...)
              clock_tree: 6 changes: eco_clock_delay_1 (added), ... u_pred.g_part[2].u_state_gate (...)
    slack     setup/func/SS: -0.016056 ns, u_search0/mv_valid to u_pred.read_index[3]$_SDFFE_PP0P_/D
    clocks    slew/func/TT: 61.294 ps (at most 60), u_fmt.res_out_data[3]$_DFF_P_/CLK; 5 of 3602 pins over
    levels    tcm_search: build/signoff/tcm_search_eco/report.json says OPEN

- Gate-level simulation gives one error in each of the twelve runs: at
  cycle 1363 ``res_out_valid`` falls once before its word is taken, and the
  other 191 words of the workload run check. Equiv and lvs pass, and the
  frozen top of run 041 passes the same runs. The cause was not found in
  this run; the ECO's four buffers in front of the predictor's state gates
  and its changes near the result formatter are the first suspects.
- The ``[frozen]`` table keeps placement and the clock tree. Two resized
  cells moved, and the gate buffers joined the tree; neither is listed
  under ``except``.
- The clock slew follows the kit: the five far ``u_fmt.res_out_data``
  registers read 56.4 ps on the frozen top and 61.3 ps with the wire
  capacitance raised.

Own checks on the ECO hierarchy (runs 042 and 044): scan shift through all
40 chains of the final netlists, SLVT share 12.4% and 7.6%, gated share
94.15% and 93.78%, IR drop of both levels 1.66% (VDD) and 1.88% (VSS). All
pass. Flat timing fails: setup +0.6 ps at SS, but hold -14.3 ps at SS and
-16.5 ps at FF from ``u_search2``'s ``mv_y`` into
``u_pred.g_part[2].left_saved``, whose gate the ECO delayed by two more
buffers. The top ECO's hold repair, with a 5 ps margin against the partition
ECO's views, did not see it.

What is left for the ECO
------------------------

- A second ECO round on the rerouted top: a buffer at ``u_search0/mv_valid``
  or a later clock for the read-index registers, hold repaired against flat
  timing rather than the views, and the gate-level failure traced first.
- The partition's three slew pins need a buffer, and a reroute that
  converges: routing only the changed nets with the others held, or
  destroying every wire and keeping the guides, as other ECOs on this kit
  have done.
- ``signoff run --release`` was not run: no ECO level passes.
