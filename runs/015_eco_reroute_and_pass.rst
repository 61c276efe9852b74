Runs 051 to 054: the ECO's reroute, and sign-off of both ECO levels
====================================================================

The partition ECO had been open on one slew item after three attempts
(record 014): three pins at 0.328 ns against 0.32 ns at SS, on the net of
the scan flop ``u_aligner.window_source[21]``, which may not go to SLVT.
A buffer fixes it, but each run that added cells ended in a detailed route
of the whole partition that did not converge. This record covers the cause
of that, the fix, the ECO levels that followed, and a second ``make signoff``
in a clean clone. The frozen databases
are runs 039 and 041 throughout, and thread counts stayed pinned (four a
stage, eight a detailed route, four a sign-off). The commit messages call
runs 052 to 054 J, K and L.

The router and the kept clock wires
-----------------------------------

In runs 043 and 047 the router's first pass reported 945 violations over
the whole partition for 31 changed nets, and 158 of run 043's last 277
were clock nets against the supply rails on M1 and M2. The router reads
every net that keeps its wires as routed and leaves it alone in its first
three passes. So the markers had to be on wires that the ECO had not
touched.

A probe read run 046's routed partition, destroyed the wires of one net
(``_03463_``, the slew net) and ran the router:

===================================  ===========  ===========
Router input                         first pass   second pass
===================================  ===========  ===========
as routed                            254          243
clock rules off the kept nets        11           0
===================================  ===========  ===========

All 254 markers of the first case were spacing on M1 and M2 between a
clock net and VDD or VSS, on the 105 nets that carry the tree's
non-default rule (``CTS_NDR_*``, double spacing)::

    violation type: Metal Spacing
        srcs: net:clknet_0_u_aligner.source_clk net:VDD
        bbox = (33.7180, 80.6940) - (33.7550, 80.7210) on Layer M2

The frozen route left these wires where they leave a clock pin beside the
rail, and the layout's own rules pass them (sign-off DRC of run 039 is
clean). Read back from the database, the router checks them against the
rule's double spacing, cannot leave the markers, and from its fourth pass
rips up and routes again whatever lies near them, which in the dense
partition never settled.

``eco/route.tcl`` now takes the rule off every net that keeps its wires
while the router runs and puts it back afterwards. Nets that the ECO
routes again keep their rule. With that, the partition ECO adds cells by
default (``ECO_SEARCH_NEW_CELLS = 1``), with the slew repair at a 0%
margin.

Partition ECO
-------------

Run 052 (J) repaired as run 047 had: 126 flavour swaps, nine buffers on
the nets over the slew limit and eight hold buffers at a 5 ps margin, 65
nets to route. The route converged (743, 9, 3, 0 violations, 10 min).
Sign-off passed slew (worst 0.319 ns), DRC, LVS and the frozen items, and
failed on hold at FF by 0.06 ps on one scan path::

    u_seq.bank_addr[1]$_DFF_P_/QN to u_comp.squared[225]$_DFF_P_/SI
    hold/func/FF  -6.2e-05 ns, 1 of 12215 endpoints

The path's cells and wires were the frozen ones, at +0.38 ps in run 046.
The capturing register's clock came 0.4 ps later (259.9 to 260.3 ps), from
coupling of the new routes on its leaf, which the repair's estimate cannot
see. The repair had left every hold path at +5.9 ps or more.

Run 053 (K) repairs hold to 10 ps at the partition, as at the top. The
repair added two hold buffers (the path above has ``hold9914``), 103 nets
were routed again (938, 40, 6, 1, 1, 0 violations, 12 min), and the
touch-up took two flavour swaps on setup. Its sign-off with ``--record``
is **SIGNOFF PASS, 29 checks**::

    slack setup/func/SS   0.000286 ns, u_writer.write_entry[0]$_DFF_P_/QN to u_bank3.u_macro/wd_in[61]
    slack hold/func/FF    0.00968 ns
    electrical slew/func/SS  0 pins over; worst u_sad.u_delay_gate/ENA 0.3189 ns (at most 0.32)
    SIGNOFF PASS tcm_search_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Top ECO
-------

Run 054 (L) is the top ECO of run 050's scripts, with the router change,
on run 053's views. Its repair matches run 050's: 65 flavour swaps, 18
slew buffers, 45 hold buffers, the far ``u_fmt`` registers on
``eco_clock_far_1``, 276 nets to route. The route took 16 min instead of
39 (1,892, 110, 69, 6, 0 violations, against 2,390, 550, 525, 22, 0).
After four touch-up swaps the flow read setup +0.45 ps at SS and hold
+7.0 ps at FF. Its sign-off, with run 053's report beside it for the
levels check, is **SIGNOFF PASS, 30 checks**, record written::

    slack setup/func/SS   0.000453 ns, u_pred.done_copy[0]$_SDFFE_PN0P_/QN to u_mfrow0.u_macro/addr_in[7]
    slack hold/func/FF    0.006973 ns
    slack hold/shift/FF   0.005102 ns, pix_in_data[133] to u_dist.g_skid[2].u_skid.second_beat[133]$_DFF_P_/D
    clocks slew/func/TT   55.041 ps (at most 60), 0 of 3602 pins over
    levels tcm_search build/signoff/tcm_search_eco/report.json says PASS
    SIGNOFF PASS tcm_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The ``[frozen]`` table's seven excepted names all match a change, and
placement, pins, ports, outline and clock tree show no other change.

Figures
-------

========================  ==================  ==================
Figure                    runs 046 and 050    runs 053 and 054
========================  ==================  ==================
partition ECO slew SS     0.328 ns, 3 pins    0.319 ns, none over
partition ECO setup SS    +0.15 ps            +0.29 ps
partition ECO hold FF     +0.38 ps            +9.68 ps
partition ECO cells       125 (0.30%)         181 (0.43%)
partition ECO verdict     OPEN (slew)         PASS, 29 checks
partition reroute         none                103 nets, 12 min
top ECO setup SS          +0.24 ps            +0.45 ps
top ECO hold FF (shift)   +4.4 ps             +5.1 ps
top ECO clock slew TT     56.0 ps             55.0 ps
top ECO cells changed     217 (1.05%)         217 (1.05%)
top reroute               39 min              16 min
top ECO verdict           OPEN (levels)       PASS, 30 checks
flat setup SS             +0.2 ps             +0.5 ps
flat hold FF              +0.3 ps             +7.0 ps
========================  ==================  ==================

The partition's 181 changed cells are 28 added, 128 flavour swaps and 25
rewired (``make eco-count``; the sign-off command counts 156). The top's
are 67 added, 1 resized, 70 flavour swaps and 79 rewired. Neither level
has a banned instance, and outlines, pins and macros are unchanged.

The own checks on the ECO hierarchy of runs 053 and 054 all pass: flat
timing in both modes at SS and FF (func SS +0.5 ps, into the predictor
+53.6 ps, FF hold +7.0 ps, loop 6 cycles), scan shift through all 40
chains, SLVT share, gated share (94.15% and 93.78%), the change count
with its bad case failing, and the IR sum (VDD 0.48% + 1.18% = 1.66%,
VSS 0.54% + 1.34% = 1.88%, estimates on the typical-only SRAM views). The
hand-off views of both ECO levels were built from these runs
(``make handoff-search-eco handoff-top-eco``).

A second make signoff in a clean clone
--------------------------------------

Run 051 is ``make signoff`` in a clean clone of 0ef5e65 with an empty
build folder and home, from 06:36 to 10:51 (4 h 15 min), started before
the router change:

==================================  ==============  ==============================
Step                                Time (UTC)      Result
==================================  ==============  ==============================
partition to GDS, views and ECO     06:36 - 07:35
partition sign-off                  07:35 - 07:55   SIGNOFF PASS, 29 checks
partition ECO sign-off              07:55 - 08:13   SIGNOFF OPEN (slew), as run 046
top to GDS                          07:35 - 09:01
top ECO                             09:01 - 09:42
top sign-off                        09:42 - 10:48   SIGNOFF PASS, 30 checks
own checks, frozen hierarchy        09:42 - 10:02   all pass
own checks, ECO hierarchy           09:42 - 10:01   pass (flat, scan, SLVT, gated)
top ECO sign-off                    09:42 - 09:53   killed (out of memory)
==================================  ==============  ==============================

Both frozen levels repeated runs 039 and 041 with their record checks
passing (partition setup +10.4 ps and hold +2.0 ps, top setup +3.3 ps and
hold +4.7 ps), and flat timing read +10.8 ps at SS, +32.0 ps into the
predictor and +1.9 ps of hold at FF. The IR sum was 1.63% and 1.86%
(estimate). The ECO levels repeated runs 046 and 050.

The top ECO's sign-off was killed by the kernel's out-of-memory handler
at 09:53 (a python3 process at 10.6 GB), while runs 053 and 054 and their
own checks shared the machine with the four branches. ``ir-sum-eco`` then
failed on the missing report. These ECO levels are the ones that runs 046
and 050 had already judged, so nothing was lost that the record needs, but
the clean run of the next commit should have the machine to itself.

What failed or was left alone
-----------------------------

- Runs 052 to 054 were built stage by stage from snapshots, with the
  frozen databases of runs 039 and 041: run 052 from 0ef5e65 with the
  router change and new cells (its hold margin was still 5 ps), runs 053
  and 054 from the ECO scripts of 854805c. No clean ``make signoff`` has
  run on these scripts.
- Run 051's top ECO sign-off was killed, as above.
- The probe that found the cause is not part of the flow. It was a short
  OpenROAD session on run 046's database.
