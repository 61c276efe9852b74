Integration notes
=================

Olathe-TCM is one hardened block per encode pipe. The chip places eight of
them. Each one connects to the fetch DMA on its west edge, and to the rate
controller and the control bus on its east edge. The chip sees only
``tcm_top``. The four ``tcm_search`` partitions inside it are placed and
connected by the top, and their views are handed off so that the top can be
timed and checked on its own.

Clocks
------

- ``core_clk`` at 1.1 GHz and ``ctrl_clk`` at 550 MHz must come from one
  clock generator, ``ctrl_clk`` divided by 2 with its rising edges aligned to
  rising edges of ``core_clk``. The block times the two as synchronous
  clocks, so a phase offset between them at the block's pins eats directly
  into the core to register paths.
- ``scan_clk`` (100 MHz) is used only with ``scan_mode`` at 1. It is muxed in
  at both clock roots inside the block.

The three clock pins and both resets are on M5 at the middle of the south
edge, between x = 200.2 um and 201.4 um. The partition takes its clock on its
own ``core_clk`` pin (M5, south edge), fed from the top's root.

Insertion delay
~~~~~~~~~~~~~~~

The insertion delays below run from the clock pin to the clock pins of the
registers, clock gates left out. They were measured on the routed databases
of run 039 (partition, scripts of ef79ee4) and run 041 (top, scripts of
d384ce3, built on run 039's views) by ``make handoff``, with the routed SPEF,
5% OCV and one corner loaded per session. Early and late are the arrivals with the early and
late derate. The mean is taken midway between the two, which is the
reference of the port budgets.

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - corner
     - registers
     - early (ps)
     - late (ps)
     - mean (ps)
   * - ``tcm_top``
     - ``core_clk``
     - SS
     - 3,503
     - 421.2 to 611.0
     - 480.1 to 692.6
     - 596.7
   * - ``tcm_top``
     - ``core_clk``
     - FF
     - 3,503
     - 262.9 to 387.3
     - 297.8 to 439.8
     - 384.3
   * - ``tcm_top``
     - ``ctrl_clk``
     - SS
     - 99
     - 526.0 to 575.2
     - 598.1 to 647.4
     - 566.9
   * - ``tcm_top``
     - ``ctrl_clk``
     - FF
     - 99
     - 325.2 to 332.0
     - 368.4 to 374.0
     - 349.4
   * - ``tcm_search``
     - ``core_clk``
     - SS
     - 5,679
     - 315.8 to 384.9
     - 359.1 to 439.8
     - 375.7
   * - ``tcm_search``
     - ``core_clk``
     - FF
     - 5,679
     - 183.0 to 234.7
     - 206.9 to 265.4
     - 228.2

The top's figures count only the top's own registers. Its partitions' pins
are clocked 197 to 244 ps after ``core_clk`` at SS (early to late) and 116
to 149 ps at FF, so with the partition's own mean added their registers are
clocked at about 588 to 603 ps at SS and 352 to 368 ps at FF. In shift mode
sign-off gives a mean ``scan_clk`` arrival of 640 ps at SS and 406 ps at FF
at the top (run 041), and the partition's own mean in the partition, where
``scan_clk`` enters on ``core_clk``.

The SRAM clock pins are clocked ahead of their registers on purpose. The
figures are estimates, because the SRAMs have a typical view only.

.. list-table::
   :header-rows: 1

   * - level
     - pins
     - SS early to late (ps)
     - FF early to late (ps)
   * - ``tcm_top``
     - ``u_mfrow0.u_macro/clk``, ``u_mfrow1.u_macro/clk``
     - 460.9 to 636.6
     - 301.4 to 408.1
   * - ``tcm_search``
     - ``u_bank0`` to ``u_bank3``, ``u_cur`` (``u_macro/clk``)
     - 272.7 to 334.2
     - 172.5 to 208.0

``make handoff`` measures the same figures on every level, ECO levels
included, and writes them beside the views (``<cell>.clocks.txt``).

Resets
------

- ``core_rst_n`` and ``ctrl_rst_n`` may be asserted and released at any time.
  Each is synchronized inside the block on both edges, so the chip's reset
  controller needs no synchronizer of its own for them.
- Hold each reset low for at least its minimum length, with its clock
  running. A reset applied with its clock stopped is not seen until the clock
  starts.
- After a core reset the DMA may go on sending. The block discards beats until
  a common frame start, the later of the frame after the first frame start
  that the block sees and the newest first frame start of partition 0 and of
  the partitions below the next frame's height. Every frame before the
  common one is lost, power-up included. When the partitions' streams are
  within one frame of each other, the lost frames are the ones partly sent
  and the first one whose start the block sees. The DMA can send a short
  frame first to keep this cost small.
- Keep ``FRAME_SIZE`` and ``CTRL.ENABLE`` at the values of the frames that
  the DMA sends across a core reset. With ``ENABLE`` at 1, the block waits
  for a start-of-frame beat of each partition below that height before it
  picks the common frame.
- Results start again with the first frame captured after the reset, whose
  number ``STATUS.FRAME`` gives while ``FRAME_COUNT`` reads 1.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - ports open again
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - at most 6 ``core_clk`` edges after the first edge that sees it high
   * - ``ctrl_rst_n``
     - 4 ``ctrl_clk`` cycles
     - at most 4 ``ctrl_clk`` edges after the first edge that sees it high

The rules behind these lengths are in the interface note, section "Clocks
and resets".

Pixel input
-----------

- The DMA must send each partition's beats in the order of the interface note,
  with edge replication done by the DMA. It may interleave partitions freely
  and should serve a partition whose ready is high while another is full.
- The frame number on ``pix_in_frame`` must step by one from frame to frame,
  modulo 16. The interface note, section "Pixel input", gives how far one
  partition's stream may run ahead of or behind the others.

Results and registers
---------------------

- The rate controller separates block rows by counting each partition's
  result words. Words of different partitions may arrive in any order.
- ``CTRL`` and ``FRAME_SIZE`` take effect at the next frame captured by the
  core. Software that changes the frame size should write both fields before
  the DMA sends the first beat of the new frame.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers
(see above), not from the clock pin. An input budget is the latest arrival of
the data at the pin after that clock edge, and an output budget is the time
that the chip is left after the pin for its wire and capture register. The
minimum delay is 0 on every port, so the chip must hold an input until the
clock edge at the registers and must not capture an output before it. The
block was timed with a BUFx4_ASAP7_75t_R driving each input and a 10 fF load
on every pin.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - input and output budget (ps)
   * - ``pix_in_*``
     - func
     - ``core_clk``
     - 450
   * - ``res_out_*``
     - func
     - ``core_clk``
     - 400
   * - ``s_axi_*``
     - func
     - ``ctrl_clk``
     - 700
   * - ``scan_in``, ``scan_out``
     - func
     - ``core_clk``
     - 273
   * - every port
     - shift
     - ``scan_clk``
     - 3,000

Both resets are asynchronous. Inside the block each reaches its synchronizer
within one period of its clock (909 ps and 1,818 ps), and hold is not
checked on them. The partitions' own budgets lie inside the block and are
derived in the specification, section "Budgets".

Physical
--------

- The block uses M1 to M7 for signals and M8 and M9 for power. Supply
  connections are made on M9 from the chip's bump grid.
- The outline is 401.76 x 267.84 um. The views listed below are produced by
  the Makefile, and the figures behind them are in the README and in runs/.

Power
~~~~~

``VDD`` and ``VSS`` are the only supplies. The top's abstract shows them as
vertical M9 straps, 2 um wide and 6 um apart, over the full height: ``VSS``
from x = 1 um and ``VDD`` from x = 4 um (67 and 66 straps). The abstract
also lists the grid's M1, M2, M6 and M8 shapes as pin shapes, but the chip
connects on M9 only. The partition's supplies are 43 horizontal M6 straps
each (0.288 um wide), which the top's grid reaches.

The static IR-drop limit of 2.5% per rail is shared between the levels,
because a partition's drop adds to the top's. Sign-off placed the supply at
M9 under a 50 um bump array, VDD and VSS alternating, so the chip's own drop
up to M9 comes on top of these figures. They are estimates, because the SRAM
power comes from typical views (5 mW per 256x128, 4 mW per 64x256 and 3 mW
per 256x64).

.. list-table::
   :header-rows: 1

   * - level
     - share of the limit
     - VDD drop
     - VSS drop
     - worst point
     - run
   * - ``tcm_search``
     - 0.8%
     - 0.45% (3.18 mV)
     - 0.52% (3.63 mV)
     - a clock buffer in the middle of the partition
     - 039
   * - ``tcm_top``
     - 1.7%
     - 1.18% (8.27 mV)
     - 1.34% (9.38 mV)
     - the row buffers at the east edge
     - 041
   * - both levels
     - 2.5%
     - 1.63%
     - 1.86%
     -
     - ``make ir-sum``

Hand-off views
--------------

``make handoff`` writes the views of every level into a folder of its own,
``build/handoff/<level>``, for the levels ``tcm_search``, ``tcm_top``,
``tcm_search_eco`` and ``tcm_top_eco``. Files are named by the cell
(``tcm_search`` or ``tcm_top``), so an ECO folder holds the same names as the
frozen one. The target fails if any level cannot be built. Each folder also
holds a ``SHA256SUMS`` of its files.

.. list-table::
   :header-rows: 1

   * - level
     - view
     - file
     - corner or mode
     - how it is made
   * - ``tcm_search``, ``tcm_top``
     - layout
     - ``<cell>.gds``
     -
     - KLayout stream-out of the final DEF with the kit's cell GDS (the top's
       contains the partition's)
   * - ``tcm_search``
     - abstract
     - ``tcm_search.lef``
     -
     - ``write_abstract_lef`` on the routed database (``flow/search/final.tcl``)
   * - ``tcm_top``
     - abstract
     - ``tcm_top.lef``
     -
     - ``write_abstract_lef`` on the final database (``make handoff``)
   * - ``tcm_search``, ``tcm_top``
     - netlist
     - ``<cell>.v``
     -
     - ``write_verilog`` of the final database, without taps and fillers
   * - ``tcm_search``, ``tcm_top``
     - timing
     - ``<cell>_slow.lib``, ``<cell>_typical.lib``, ``<cell>_fast.lib``
     - SS, TT, FF
     - ``write_timing_model`` on the final database and its SPEF, one
       corner per session (``flow/search/views.tcl``, ``flow/top/views.tcl``).
       The top's view of each corner is written on the partition's view of
       the same corner.
   * - ``tcm_search_eco``, ``tcm_top_eco``
     - layout, abstract, netlist, timing
     - as above
     - SS, TT, FF
     - the ECO's make file (``make search-eco``, ``make top-eco``), the
       timing views from the updated kit's Liberty
   * - every level
     - parasitics
     - ``<cell>_slow.spef``, ``<cell>_typical.spef``, ``<cell>_fast.spef``
     - SS, TT, FF
     - one extraction of the final database (``flow/handoff/spef.tcl``) with
       the kit's rules, the updated kit's for the ECO levels
   * - every level
     - constraints
     - ``<cell>.func.sdc``, ``<cell>.shift.sdc``
     - func, shift
     - the project's constraints, as signed off
   * - ``tcm_top``, ``tcm_top_eco``
     - scan chains
     - ``scan_chains.txt``
     - shift
     - the top's eight chains in shift order with each flop's place and each
       chain's polarity, as the tree stage ordered them
       (``flow/top/scan_order.tcl``)
   * - every level
     - clock latency
     - ``<cell>.clocks.txt``
     - SS, FF, func
     - ``flow/handoff/clocks.tcl``, one corner per session

Note the following when using the views:

- ASAP7 has one set of extraction rules, so the three SPEF files of a level
  are one extraction under three names. For the frozen levels the files are
  identical, apart from the date line, to the flow's ``6_final.spef`` and to
  sign-off's own extraction.
- The Liberty views hold the functional mode only. They were written from
  the functional SDC without ``set_driving_cell``, so the chip's real driver
  is not counted twice. Shift mode is timed on the netlist and SPEF with the
  shift SDC.
- The SRAMs have a typical view only, which is used at every corner with a
  10% derate. Arcs of the Liberty views that pass through an SRAM are
  estimates. The kit's SRAMs have no layout, so their cells are empty in the
  GDS.
- The SDC files source ``/opt/signoff/sdc.tcl`` from the sign-off
  installation, whose ``at_mean_arrival`` sets the budgets against the mean
  clock arrival. Read them after the netlist and the SPEF, with
  ``::clock_tree_built`` set to 1 so that the clocks are propagated.

Kit update and ECO
------------------

A late update of the kit only removes or tightens. It bans every SLVT
sequential cell (flops, scan flops, latches and clock gates), the full adder
FAx1 in every flavour, and XOR2xp5 and XNOR2xp5 in every flavour. It also
raises the wire capacitance per unit length by 12% on M2, M3, M4 and M5, in
the layer RC of the flow and in the extraction rules. The installed kit
stays as it is, and the updated one is written to ``build/kit/asap7``.

The frozen design is kept as it was signed off, so make still rebuilds it.
The ECO works on its routed databases and writes levels of its own
(``tcm_search_eco`` and ``tcm_top_eco``), with the same outline, pins and
macro positions. Both sets of views are handed off. The chip must use the
ECO views, since only they are timed and extracted on the updated kit. The
frozen views are kept for comparison and match the installed kit only. The
ECO's method is described in ``runs/012_kit_update_eco.rst``, and its
figures on the signed-off frozen levels (runs 039 and 041) and their
sign-off in ``runs/013_routed_repair_and_eco.rst`` and
``runs/014_clean_signoff_and_eco_round.rst``, and the runs that sign off
both ECO levels in ``runs/015_eco_reroute_and_pass.rst``. Release 1.0
(commit cfda62c) rebuilt and signed off all four levels, and built all four
sets of views, in one ``make signoff`` from a clean clone (run 057,
``runs/016_scan_lockup_and_release.rst``).

Three changes of the ECO rounds matter to integration:

- The partition ECO drives ``mv_valid`` about 62 ps earlier at SS than the
  frozen partition (four cells of its output path went to SLVT), so its
  view is not the frozen one at that pin.
- In the top ECO, five ``u_fmt.res_out_data`` registers hang on a leaf
  buffer of their own (``eco_clock_far_1``), at the same depth of the tree
  as before.
- The partition ECO adds 28 cells (slew, hold and setup buffers) and
  routes their nets again, so its layout, abstract and SPEF differ from the
  frozen partition's inside the outline. Pins, outline and macros are
  unchanged.
