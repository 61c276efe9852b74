Runs 045 to 050: one make signoff in a clean clone, and a second ECO round
==========================================================================

This record covers three pieces of work. The first is one ``make signoff``
in a clean clone, which rebuilds both frozen levels from the committed
files and signs them off. The second is the cause of the top ECO's
gate-level failure. The third is a second round of the ECO on both levels.
The frozen databases are runs 039 and 041 throughout, and thread counts
stayed pinned (four a stage, eight a detailed route, four a sign-off).
The commit messages call runs 046 to 050 E, D, G, H and I.

One make signoff in a clean clone
---------------------------------

``make signoff`` now runs its steps in branches, so that the top's flow
shares the machine with the partition's sign-off, and the sign-off of the
top, the top ECO and the own checks of both hierarchies run side by side.
Each branch logs its steps with time stamps in ``build/signoff_logs``. The
sequential chain had been about seven hours.

Run 045 is that target in a clean clone of commit 053c6c1, with an empty
build folder and an empty home, started at 01:11 and ending at
06:10 (4 h 59 min). Its branches, from their logs:

==================================  ==============  ==============================
Step                                Time (UTC)      Result
==================================  ==============  ==============================
partition to GDS, views and ECO     01:11 - 02:30
partition sign-off                  02:30 - 02:55   SIGNOFF PASS, 29 checks
partition ECO sign-off              02:55 - 03:22   SIGNOFF OPEN (slew), as run 042
top to GDS                          02:30 - 04:19
top ECO                             04:19 - 05:05
top sign-off                        05:05 - 06:07   SIGNOFF PASS, 30 checks
own checks, frozen hierarchy        05:05 - 05:26   all pass
own checks, ECO hierarchy           05:06 - 05:25   flat timing fails, as on run 044
top ECO sign-off                    05:05 - 06:08   SIGNOFF OPEN, as run 044
==================================  ==============  ==============================

Both frozen levels came out as runs 039 and 041 had. Each level's record
check compared its figures with the committed row and passed (partition
setup +10.4 ps and hold +2.0 ps, top setup +3.3 ps and hold +4.7 ps). Flat
timing read the same +10.8 ps at SS, +32.0 ps into the predictor and +1.9 ps
of hold at FF, and the IR sum 1.63% and 1.86% (estimate). The hand-off views
of all four levels were written. The target failed at the end on one step,
``flat-timing-eco``, the ECO hierarchy's flat timing. The ECO levels of
this commit are those of runs 042 and 044, with the bench before its
power-on change, and fail as they did. The second ECO round below came
after this commit.

The power-on reset and the gate-level simulation
------------------------------------------------

Run 044's gate-level simulation failed one handshake in every test, always
at core edge 2, and only from the random start state ``seed1``. The same
final netlist passed from ``seed2``, ``seed3`` and all ones. Running the
frozen top's final netlist (run 041) from sixteen start states showed the
same failure from state 9, so the ECO had not caused it.

A trace of state 9 showed ``res_out_valid`` high before the first clock
edge, from the random state of ``u_fmt.out_full`` and of the port's reset
stages, and low after it, while ``res_out_ready`` was low. The core reset
synchronizer's first stage had started low, so the port closed at the first
edge, one edge before the edge that the bench takes as the assertion edge.
The bench then saw a word withdrawn before it was taken. The design follows
the interface note here. What the outputs show before the power-on reset has
closed the port is the power-up state and not an offer.

The bench now holds no result word across the power-on reset
(``core_release_edge >= 0``). A reset in mid-traffic is judged as before.
The interface note says that the port can close one edge early at
power-on. With the change, both final netlists pass from states 1 to 16, and
the sign-off gate-level simulation of the top ECO passes (runs 049 and 050).

Partition ECO
-------------

Run 046 (commit ea392d7) is the partition ECO on run 039 with flavour swaps
only, as run 042, and one more step. The top's predictor takes
``mv_valid`` late in its cycle into its read index and into the enables of
its state gates. On the updated kit those paths missed by 24 ps at the
gates and by 16 ps at the read index (run 044). Inside the partition the
port's path leaves 300 ps against its own budget, so no repair had touched
it, and its four cells between the last registers and the pin were LVT and
RVT. They now go to SLVT, which keeps every wire::

    ports_open$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)        516.6
    place5301/Y (BUFx3_ASAP7_75t_SL)             60.0  576.6
    place5299/Y (BUFx2_ASAP7_75t_SL)            115.2  691.9
    _66066_/Y (NOR2x1_ASAP7_75t_SL)              30.8  722.7
    output5592/Y (BUFx2_ASAP7_75t_SL)            45.1  767.8
    mv_valid (out)                                     769.8   (831.6 before)

``mv_x`` and ``mv_y`` keep their cells, since the top's hold on them is the
tighter side. The run took 125 flavour swaps (0.30%), with setup +0.15 ps
and hold +0.38 ps, and its sign-off (``--record``) is SIGNOFF OPEN with 28
checks passing and the same one open: slew 0.328 ns on three pins behind
the scan flop ``u_aligner.window_source[21]``.

Run 047 (commit ad66764) was the third attempt at that slew: new cells
allowed, with the slew repair's margin at 0% instead of run 043's 5%. The
repair still buffered nine nets, since its placement estimate reads more
nets over the limit than the extracted wires do, and changed 15 cells and
31 nets. Its detailed route did not converge: 945 violations after the
first pass, 251 after the second and 1,201 after the third, where it was
stopped. With run 042 (flavour swaps) and run 043 (13 buffers, 277
violations after 64 passes), three attempts have missed this target. It
stays in ``signoff/pending``, with run 046's 0.328 ns.

Top ECO
-------

Runs 048 to 050 are the top ECO on run 041 with run 046's views. Each
repair changed these against run 044 (``eco/repair.tcl``):

- The top also loads TT, and a step judges clock slew there on the late
  slew of every register, clock gate and macro clock pin, as sign-off
  does. The driver of a leaf net over 57 ps goes to SLVT in place. An SDC
  clock-path limit did not reach ``report_check_types``, so a first start
  (run F in the commit messages) found nothing and was stopped.
- Every frozen cell keeps its place. A resized cell that no longer fits
  beside the frozen cells takes its start size back (two in run 048, one in
  run 050), and the setup repair keeps the frozen buffers
  (``-skip_buffer_removal``; the first start removed one).
- Hold is repaired to 10 ps at the top, as in its frozen flow, and setup to
  20 ps, for the 19 ps by which the changed nets' placement estimates read
  light in run 044.
- With the faster ``mv_valid`` the state gates' enables met (no clock-gate
  buffer was added), and the read-index path met in the repair.

Run 048 (05503f0) changed 80 cells and 149 nets, and its reroute
converged (2,146 violations after the first pass, 0 after the fourth).
Extracted, it read -1.7 ps at SS from ``u_pred.done_copy[0]`` into the row
buffer's address, behind an RVT gate whose net the estimate had passed.

A touch-up stage (``eco/touchup.tcl``) now follows the route, as in the
frozen top. It times the routed layout on its extracted wires and takes
flavour swaps where setup misses, so nothing is routed after it. Run 049
(5b59b90) is run 048 with the touch-up: four swaps, -1.7 to +0.2 ps. Its
sign-off showed what was left:

- setup, hold, slew and the gate-level simulation passed (the latter with
  the bench's power-on change);
- clock slew 60.2 ps at TT on four of the five far ``u_fmt`` registers,
  60 um south of their leaf: the SLVT leaf buffer took 1.1 ps off;
- 1,232 to 1,329 min-area and corner-spacing markers a layer on M3 and M4,
  and nine M2 shapes in the database that its GDS lacked. The touch-up had
  extracted in its own session and written its database after the
  extraction, which the final stage avoids for the router's patches.

Run 050 (bdd2eef) fixes both. The touch-up reads a SPEF extracted in a
session of its own (``3_extract``). Registers still over 57 ps at TT after
the driver swap get a leaf buffer of their own beside them, driven from the
same net as their old leaf, as in the frozen top's routed repair: the five
``u_fmt.res_out_data`` registers moved to ``eco_clock_far_1`` (10.5 ps of
slew after). The ``[frozen]`` table lists the swapped leaf, the new leaf
and the five registers under ``except``, with the reason. The repair added
45 hold buffers, changed 148 cells and 276 nets, and the route converged
(2,390, 550, 525, 22, 0 violations). The touch-up took four swaps,
-1.6 to +0.2 ps.

Figures
-------

Sign-off figures of the ECO levels, before (runs 042 and 044, record 013)
and after this round. Run 049 was signed off only to find what was left,
and its report is not kept.

========================  ==================  ==================
Figure                    runs 042 and 044    runs 046 and 050
========================  ==================  ==================
partition ECO cells       121 swaps (0.29%)   125 swaps (0.30%)
partition ECO slew SS     0.328 ns, 3 pins    0.328 ns, 3 pins
partition ECO verdict     OPEN (slew)         OPEN (slew)
top ECO setup SS          -16.1 ps            +0.24 ps
top ECO hold FF (func)    +5.3 ps             +8.9 ps
top ECO hold FF (shift)   +3.6 ps             +4.4 ps
top ECO clock slew TT     61.3 ps             56.0 ps
top ECO gate-level sim.   fails from seed1    passes
top ECO frozen items      2 fail              pass (7 excepted)
top ECO cells changed     362 (1.75%)         217 (1.05%)
sign-off change count     308                 138
nets rerouted             480                 586
top ECO verdict           FAIL                OPEN (levels)
flat setup SS             +0.6 ps             +0.2 ps
flat hold FF              -16.5 ps            +0.3 ps
IR sum VDD / VSS          1.66% / 1.88%       1.66% / 1.88%
========================  ==================  ==================

The change count is the project's own (``make eco-count``: added,
removed, resized, flavour-swapped, moved and rewired cells). The sign-off
command counts added, removed, resized and moved cells, with flavour swaps
among the resized. The IR figures rest on the typical-only SRAM views and
are estimates.

What failed or was left alone
-----------------------------

- The partition ECO's slew stays open after three attempts, and the top
  ECO's levels check with it. Release 1.0 is not signed off, and
  ``signoff run --release`` was not run.
- Flat timing on the ECO hierarchy passes by 0.2 ps of setup at SS and
  0.3 ps of hold at FF.
- Runs 046 to 050 were built stage by stage from snapshots of their
  commits, each in a build folder of its own that links the frozen
  databases of runs 039 and 041, and make was told to hold those
  (``make -o``). No ``make signoff`` in a clean clone has run on the ECO
  scripts of this round. Run 045 ran on commit 053c6c1, before it.
- The hand-off views of runs 046 and 050 were not packaged with ``make
  handoff``. Run 045 packaged those of its own four levels.
- The ECO's detailed route still works through the whole top, 35 to 40
  minutes for 149 to 276 changed nets.
- The partition's reroute with new cells did not converge in two tries, and
  why its clock nets end against the supply rails there was not found.
