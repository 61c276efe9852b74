Runs 010 to 012: partition clock tree, routing and first sign-off
==================================================================

``make search-final`` from the placed database of run 003, with the scripts of
commit 3ef99fe, four threads in every OpenROAD session. The sign-off figures
come from ``signoff run signoff/tcm_search.toml`` on the resulting database and
GDS.

Clock tree (run 010)
--------------------

The tree is built on BUFx12 with the SRAM clock pins taken off it first, then
each SRAM is hung on the tap whose arrival puts it about 40 ps ahead of its
own registers at FF::

    cts: u_bank0.u_macro clocked 36.5 ps ahead of its 324 registers at FF and 86.2 ps at SS
    cts: u_bank2.u_macro clocked 35.5 ps ahead of its 324 registers at FF and 77.7 ps at SS
    cts: u_cur.u_macro clocked 43.4 ps ahead of its 266 registers at FF and 107.2 ps at SS
    latency slow: 5679 registers, 371.0 to 439.6 ps, mean 406.6 ps, skew 68.6 ps
    slack slow setup: worst 1.96 ps, total negative 0.00 ps
    slack fast hold: worst -5.64 ps, total negative -5.64 ps

Before repair the tree left 2,261 hold endpoints (worst -43 ps at FF), mostly
scan paths between neighbouring flops. Utilization rose from 56% at the
floorplan to 73% of the free area, since the SRAMs take 7,174 um2 and hold and
scan-enable buffering were added.

Routing (run 011)
-----------------

Global routing at an adjustment of 0.25 on M2 to M6 ended without overflow.
The column between the two bank columns, where the read ports and the aligner
meet (design review finding R11), is the crowded part::

    M3 band usage 85.4%, 0 gcells over capacity
    M5 band usage 83.6%, 0 gcells over capacity
    Total (all layers) usage 32.81%, overflow 0

Repair on global-route parasitics brought setup at SS to +0.71 ps and hold at
FF to +5.74 ps (148 hold buffers). Detailed routing went from 12,151
violations after the first pass to 0 in the eighth, in 69 minutes of the
stage's 4,117 s.

The extracted parasitics were then 80 ps worse than the global-route estimate
on the window writer's paths to the north banks::

    slack slow setup: worst -81.23 ps, total negative -1592.86 ps
    slack fast hold: worst 0.17 ps, total negative 0.00 ps

Repair on the routed database (run 012)
---------------------------------------

The misses were mended by flavour swaps alone (``eco.tcl`` lists them from
the extracted timing, ``swap.tcl`` applies them). A swap changes only the
implant layers, so every wire stays where it is and no net is rerouted::

    eco: 125 cells swapped, 0 signal nets without wires
    slack slow setup: worst 10.10 ps, total negative 0.00 ps

Sign-off
--------

Every layout, timing and deck check passes on this database. The figures
touching the SRAMs rest on their typical-only views and are estimates.

============================ ============================= ==========
Figure                       Run 012 (sign-off)            Limit
============================ ============================= ==========
Setup slack, func, SS        +10.1 ps                      0
Hold slack, func, FF         +0.17 ps                      0
Hold slack, func, SS         +11.4 ps                      0
Port register skew at SS     33.7 ps                       45.5 ps
Clock skew at SS             71.9 ps
Clock slew at TT             50.2 ps                       60 ps
Router violations, DRC       0, 0                          0
IR drop VDD / VSS            0.47% / 0.54%                 0.8%
Power at TT (workload)       55.8 mW, of it SRAMs 40.2 mW  estimate
Cells placed, cell area      40,513, 5,977 um2
Utilization                  72.8% of the free area
============================ ============================= ==========

The hold margin at FF is thin. The closing notes of the sign-off tool saw hold
inside a block 4 to 6 ps worse in flat timing of a hierarchy than alone, so
this is checked again in flat timing of the whole design.

Hold at FF on the SRAM inputs (design review finding R10), from a session
with the fast corner alone on the final database and SPEF::

    u_bank0.u_macro/addr_in[0]  required 266.50  arrival 326.50  slack 60.00
    u_bank1.u_macro/wd_in[127]  required 246.42  arrival 319.87  slack 73.45
    u_bank2.u_macro/addr_in[0]  required 253.45  arrival 269.78  slack 16.33
    u_bank3.u_macro/ce_in       required 249.26  arrival 263.55  slack 14.29
    u_cur.u_macro/addr_in[4]    required 247.93  arrival 290.72  slack 42.79

Gate-level simulation (run 013)
-------------------------------

The first whole run failed ``gatesim`` on all 24 runs (12 on the synthesized
netlist, 12 on the final one), each from the random start states::

    fail synth/test=workload,seed=1: fails from seed1, seed3, ones:
      %Error: tcm_predictor.sv:268: Assertion failed in tcm_tb.dut.u_pred.g_part[1]

The assertion fired at 1 ns, in the first cycle. The partition's netlist
starts from a random state, and so does the top's reset synchronizer, whose
output was high before the bench's reset had passed through it. The
assertions in the predictor and the history queue were disabled only while
that output was low. They now start once it has been low for four cycles (the
shortest reset allowed), through a counter that exists in simulation only. A
first version that started them at the first low cycle still failed from
seed 1, since the random state can show one false low cycle. With the second
version all 24 runs and the bench pass, and synthesis is unchanged
(``SYNTHESIS`` removes the counter).

Open after this run:

- ``record`` needs a whole run with ``--record``.
- The 4,117 s routing stage is the longest step of ``make signoff``.
