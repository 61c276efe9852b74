Runs 014 to 018: first passes of the top to GDS
===============================================

The top was taken through placement, clock trees, routing and GDS for the
first time, with the partition's final abstract and its three timing views
(run 012). Runs 014 to 016 use the RTL that the project has again after commit
87fc8c0, run 017 the distributor change of commit 2eb2a01, which was taken
back. OpenROAD ran with four
threads, detailed routing with eight. The sign-off figures come from
``signoff run signoff/tcm_top.toml`` on the routed database of run 016, with
every check but ``drc``, ``bench``, ``coverage`` and ``mutants``.

Placement with the partition's views (run 014)
----------------------------------------------

The partitions' ``core_clk`` pins get a clock latency of minus their
insertion delay (398.6 ps at SS, read from the view's clock-tree arcs), and
the core reset stage with its gate is fixed in the south strip halfway
between the ``pix_in_ready`` and ``res_out_valid`` pins for global placement.
Long nets get a repeater at least every 80 um::

    place: partitions' insertion delay 398.6 ps
    worst slack max -21.29
    worst slack min 40.70
    tns max -153.00

Run 009 had -375.79 ps on the reset stage's path to ``pix_in_ready``, which
is now met.

Clock trees (run 015)
---------------------

The partitions' pins and the row buffers' pins are taken off the tree and
hung on each copy of the root mux, and a chain of buffers after every copy
delays the top's registers until they are clocked as late as the
partitions' registers::

    cts: 8 buffers after each of 3 core_clk root muxes, registers 406.4 ps after the partitions' pins at SS
    cts: 16 buffers after each of 2 ctrl_clk root muxes, crossing registers -10.8 ps apart at SS
    slack slow setup: worst -613.98 ps, total negative -208013.53 ps
    slack fast hold: worst 1.45 ps, total negative 0.00 ps

The worst paths end at the enables of the distributor's clock gates::

    u_search3/core_clk                     394.3
    u_search3/pix_ready (tcm_search)      1139.9
    wire5534/Y (BUFx16f)        258.4     1495.1
    u_dist.u_broadcast_gate/ENA           1980.7   required 1390.9   slack -589.8

The broadcast gate's enable depended on the partitions' ``pix_ready``
through the grant, so the ready from partition 3 had to cross about 300 um
of the south strip and the grant logic before the gate's clock, which comes
about 260 ps ahead of its 262 registers. The clock trees also came out
unbalanced: the gated branches were about 170 ps earlier than the free ones,
and the clock skew at SS was 374 ps.

Routing and GDS (run 016)
-------------------------

Global routing ended without overflow (M2 18.5%, M3 13.1% used), and
detailed routing with 0 violations in 1,594 s. The GDS was streamed with the
partition's GDS merged.

=================================== ===========================================
Sign-off item                       Run 016
=================================== ===========================================
Setup, func, SS / TT / FF           -805 / -477 / -294 ps (854 of 7,953 endpoints at SS)
Hold, func, SS / FF                 -2.8 / -7.0 ps
Hold, shift, SS / FF                -167 / -140 ps (skid buffer data from the pixel ports)
Clock skew at SS                    374 ps
Clock slew at TT                    78.5 ps on 2 pins (limit 60)
Slew, func, SS                      47 pins over, worst 0.84 ns (limit 0.32)
Routing, DRC                        0 router violations, DRC not run
Placed cells, utilization           17,577, 72.8%
=================================== ===========================================

The gate-level, equivalence, RTL, structure, crossing, power and IR checks
could not run, because the final netlist has a buffer and a net that are
both named ``core_open_east2``, which Yosys refuses. Three nets added in
placement (``partition_reset3``, ``core_open_east2``, ``core_open_west1``)
were left unrouted or partly routed and their buffers without supply
connections. The placement script now names buffers and nets apart.

Logic checks on a renamed copy
------------------------------

To see what the name clash hid, the three buffers whose names equal a net's
(``partition_reset3``, ``core_open_east2``, ``core_open_west1``) were renamed
in a copy of the run 016 database outside the flow, and the logic and power
checks were run on that copy:

- ``gatesim`` (24 runs on the synthesized and the final netlist), ``equiv``
  and ``rtl`` pass.
- ``structure`` lists two constant outputs (bit 0 of each AXI response) and
  22 unread inputs (address bits 1:0, write data and strobes of bytes 1 and
  3). Both are true of the register map and now stand under ``[[allow]]``
  with their reasons; ``structure`` then passes.
- ``crossings`` found 1,019 paths from ``core_clk`` to ``ctrl_clk``, the
  status reads. The two clocks are divided from one source with aligned
  edges, so the configuration now gives them as related clocks. What is
  left is a true fault: the first stage of the core reset synchronizer feeds
  the port gating and the distributor's gate enables, because the interface
  note closes the ports on the edge after the assertion edge. A metastable
  first stage would reach that logic. Closing the ports one edge later, from
  the second stage, changes the interface note, the bench and the RTL, and
  is left for the next RTL change.
- ``power`` gives 240.5 mW at TT on the workload, 235.4 mW of it in the
  partitions and row buffers (estimates on their views). ``ir`` could not
  count the three buffers, whose supply pins were on no net.

Placement after the distributor change (run 017)
------------------------------------------------

Commit 2eb2a01 opened the distributor's gates on registered state and let
the grant select the load inside the gated clock. The placement of that
netlist::

    worst slack max -177.34
    tns max -290508.16

The gate enables left the worst paths, which then ended at the 262
broadcast data registers: the ready of partition 3 crosses the south strip
in one repeater stage of 271 ps, then the grant logic, then a buffer tree to
the 262 load selects. The change also put a load multiplexer on each of the
2,358 skid and broadcast bits, on that path, and synthesis mapped most of
them to SLVT::

    synthesis: 15,609 cells (11,262 before), SLVT 6,031 (38.6%)
    build/tcm_top/3_place.def: 16464 cells, LVT 4503, RVT 6648, SLVT 5313 (32.3%)
    FAIL SLVT share 32.3% is over 25.0%

The change was taken back (commit 87fc8c0), so the top is again at the RTL
of runs 014 to 016. Its clock tree stage had been ended at 41 minutes, at
-592 ps with 1,424 hold buffers, before routing.

Third pass with the committed scripts (run 018)
-----------------------------------------------

``make top-final`` with the scripts of commit ec2b768 on the same netlist.
The clock tree stage took 867 s (2,206 hold buffers), global routing 1,081 s
with no overflow and 1,188 more hold buffers, detailed routing 1,527 s on
eight threads with 0 violations. Extracted, and then
``signoff run --only timing`` and ``--only layout``::

    setup/func/SS  -0.77684 ns, u_search3/pix_ready to u_dist.u_broadcast_gate/ENA; 698 of 7953 endpoints miss
    hold/func/FF   -0.013153 ns, pix_in_data[11] to u_dist.g_skid[2].u_skid.second_beat[11]
    hold/shift/SS  -0.31639 ns, u_mfrow0.u_macro/rd_out[3] to u_pred.slot[0][15]
    ir drop/VDD    5.454 % (at most 1.7), 38.2 mV at u_search1
    ir drop/VSS    70.065 % (at most 1.7), 490 mV at wire6173 (144.99, 15.12)

Grid, power, parasitics, placement, macros and routing pass, so the netlist
names and the supply pins of the buffers added in placement are right now.
The VSS drop comes from the power grid: the M5 straps under the partitions
stop at y = 14.60 um, so the VSS rail at y = 15.12 um of the row under each
partition has no vias. One more row out of the partition halo, or a smaller
macro-grid halo in y, is the fix. The shift-mode hold misses come from
``repair_design`` rebuffering the ``scan_clk`` net after the mux copies were
balanced. The 52 slew misses lie on nets that cross the row of partitions
through a channel at x = 193 to 205 um, where no row is left for a repeater.

What this leaves
----------------

- The top's clock structure needs the delay ahead of the clock gates, so
  that gated and free branches leave the root muxes together, and the
  partitions' branch taken off before it.
- The broadcast of one register to four partitions across 330 um does not
  fit one cycle with a ready that comes back the same way. A copy of the
  broadcast register per partition pair, placed in the south strip, or a
  ready that runs one cycle ahead are the two candidates. This is the
  RTL change that the freeze waits for.
- Long nets need repeaters along the strips (47 slew misses at SS).
- Shift-mode hold from the pixel ports into the skid buffers needs repair
  with the shift constraints loaded.
