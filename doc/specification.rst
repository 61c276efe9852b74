Olathe-TCM specification
========================

Olathe-TCM scores the temporal consistency of each 16x16 block of an encoded
frame. For every block it finds the integer motion vector of the current
source frame against the previous source frame by full search around a
predicted centre, and then measures the energy of the compensated difference
(rec - MC(prev rec)) - (src - MC(prev src)) at that vector. The rate
controller of the encode pipe reads the vector, the SAD and the metric, and
uses them to smooth its quantizer. The transcoder carries eight of these
blocks, one per encode pipe.

The block runs at 1.1 GHz (``core_clk``, 909 ps) at SS, 0.63 V, 100 C on
ASAP7. It is built as four copies of one hardened search partition,
``tcm_search`` (instances ``u_search0`` to ``u_search3``), under the top
level ``tcm_top``. The ports, registers and transfer rules are in the
interface note, which this document does not repeat.

Function
--------

We use these frames, all W*16 pixels wide and H*16 pixels tall, with pixels
of 8 bits: the current source S and reconstruction R, and the previous
source PS and reconstruction PR. Pixels outside the frame take the value of
the nearest pixel inside it, separately in x and in y. Block (x, y) has its
top-left pixel at (X, Y) = (16x, 16y).

Prediction
~~~~~~~~~~

Every block has a final vector (mv_x, mv_y). The search centre of block
(x, y) is predicted from the final vectors of three neighbours of the same
frame: left A = (x-1, y), top B = (x, y-1) and top-right C = (x+1, y-1). A
neighbour outside the frame is unavailable. C is also unavailable in the
last block column.

- If B and C are both unavailable (the first block row), the prediction is
  A, or (0, 0) when A is unavailable too.
- Otherwise each unavailable neighbour counts as (0, 0), and the prediction
  is the component-wise median of A, B and C.
- The centre is the prediction clamped to -16..+15 in x and -16..+16 in y.

The x range stops at +15 so that the final vector fits the 6-bit field of the
result word (-32..+31). The window holds columns up to X+47, so the whole
search of -16..+16 around the centre always stays inside it.

Search
~~~~~~

The candidates are the 561 offsets (dx, dy) with dx in -16..+16 and dy in
-8..+8. A candidate's vector is (cx+dx, cy+dy) for centre (cx, cy), and its
SAD is the sum over i, j in 0..15 of
|S(X+j, Y+i) - PS(X+j+vx, Y+i+vy)|. The candidate with the smallest SAD
wins. Of equal SADs, the one with the smallest dy wins, and then the one with
the smallest dx (raster order), whatever order the hardware runs them in.
The winner's vector is the block's final vector, and its SAD is the result's
``sad``.

Metric
~~~~~~

At the final vector (vx, vy) the metric is the sum over i, j in 0..15 of
d*d, with d = (R(X+j, Y+i) - PR(X+j+vx, Y+i+vy)) - (S(X+j, Y+i) -
PS(X+j+vx, Y+i+vy)). Each d lies in -510..+510, so the sum needs 26 bits.

Results leave in the order given in the interface note, one word per block.

Search schedule
---------------

The SAD array has P lanes (parameter ``CANDIDATES``, 8). Each lane adds 16
absolute differences per cycle, one block row of one candidate, so a
candidate takes 16 cycles. P is 8, 9 or 10: four bank words hold a segment
of P + 15 pixels from any byte offset only up to P = 10, and P = 6 or 7
takes over 1,300 cycles a block.

- Row passes. The P lanes take P consecutive dx at one dy. They share one
  window row segment of P + 15 pixels and one current row per cycle. For
  P = 8, four passes cover dx -16..+15 at each dy: 68 passes of 16 cycles
  (1,088 cycles).
- Column passes. The 33 mod P leftover columns (dx = +16 for P = 8) run with
  the lanes at consecutive dy and one dx. Lane k starts k cycles late, so
  every lane reads the same window row in a cycle, and lane k uses current
  row t - k from a delay line of P - 1 rows. For P = 8 that is three passes
  of 23 cycles (69 cycles).
- Argmin. Each lane's SAD is held in a result register when its candidate
  completes, and the argmin scans the lanes one per cycle, lowest lane first,
  comparing (SAD, dy, dx). The raster index decides ties, so the order of the
  passes does not change the winner. A scan of P lanes ends before the next
  pass completes.
- The last column pass runs only its active lanes, so at P = 8 the column
  passes take 23 + 23 + 16 = 62 cycles.
- Compensated pass. At the final vector, 16 cycles read 16 previous-source
  and 16 previous-reconstruction pixels from the window and one current row
  of source and reconstruction, and accumulate the squares.
- Prediction loop. From a partition's final argmin (``mv_valid``) to the
  first window read of its next block takes at most 7 cycles when the
  wavefront allows the next block at once. The compensated pass of block x
  is therefore run inside the search of block x+1, right after the first
  pass, while the window still holds block x's region.
- Row ends. The last block of a row runs its compensated pass straight after
  its argmin, because the next block's window holds other rows.

Block time at P = 8: 1,088 + 69 (passes) + 32 (write slots for 64 strip
beats, two per slot) + up to 16 (current-row slots) + 16 (compensated pass)
+ about 15 (SAD drain, argmin and the prediction loop), about 1,220 to 1,236
cycles. The limit is 1,300 cycles per block per partition in steady state.
Four partitions at 1,236 cycles give 3.56 M blocks/s, against 1.94 M blocks/s
for 2160p60 (240 x 135 blocks at 60 frames/s).

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - wrapper
     - count
     - word
   * - search window banks
     - ``fakeram_256x128``
     - ``sram_256x128``
     - 4 per partition
     - 8 previous-source and 8 previous-reconstruction pixels of one row
   * - current rows
     - ``fakeram7_64x256``
     - ``sram_64x256``
     - 1 per partition
     - 16 source and 16 reconstruction pixels of one block row
   * - motion-field rows
     - ``fakeram_256x64``
     - ``sram_256x64``
     - 2 at the top
     - one block's vector, SAD and metric

Every macro has a single port with one access per cycle, and a clock to
output time of 218 ps in its typical-only view. Read data is used only in
the cycle after the read, because the kit's model drives X on the outputs
when the macro is not enabled. The 64x256 ships no simulation model, so the
project supplies one beside its wrapper.

Window map
~~~~~~~~~~

The window store is 64 rows by 128 columns: eight strip slots of 16 columns,
used as a circle. Window row r holds pixel row Y - 24 + r of the current
block row. The partition counts strips continuously over its rows, and strip
n goes to slot n mod 8. Word column c (0 to 15) holds pixels 8(c mod 2) to
8(c mod 2)+7 of slot c/2. Word (r, c) is in bank (c + 2r) mod 4 at address
4r + c/4. Four consecutive word columns of one row are in four banks, and
two rows of one strip fill all four banks, so one write slot stores two
beats.

Block x of a row reads strips x to x+4 of that row (columns X-32 to X+47).
The block whose compensated pass is still pending reads strips x-1 to x+3,
so at most six slots are in use. The writer's slot-free flags are registered,
which keeps it one strip behind the two that the slot count would allow. This
costs nothing in steady state. At the first block of a row the partition
waits for about 200 beats of its first window, which at one beat in three
cycles takes about 630 cycles. Counted over whole rows a block then takes
about 1,227 + 742/W cycles, so frames narrower than 11 blocks run over the
1,300-cycle limit (review finding S9).

Window read path
~~~~~~~~~~~~~~~~

A row segment of P + 15 pixels starting at window column s lies in word
columns s/8 to s/8 + 3, one word in each bank. The SRAM read, a 4:1 bank
rotate (by the bank of the first word) and an 8:1 byte shift (by s mod 8)
land in the SAD input register in one cycle. The rotate and shift selects
are registered with the addresses, one cycle ahead of the data.

Current rows
~~~~~~~~~~~~

Current group n of the partition (counted continuously) goes to rows
16(n mod 4) to 16(n mod 4)+15 of the 64x256. Block x uses its own group, and
the pending compensated pass the one before it, so the writer runs up to two
groups ahead.

Writes
~~~~~~

The search reads all four banks and the current-row store in almost every
cycle. The writer stages up to four beats, and the sequencer pauses the
search for one cycle whenever a write slot is due: two strip beats, or one
current-row beat, or both. The writer never writes a strip slot or a current
group that the current block or the pending compensated pass still needs.

Motion-field rows
~~~~~~~~~~~~~~~~~

Partition 3 writes the final vectors of block row 4s+3 of a frame into
buffer s mod 2, at the block column. Partition 0 reads block row 4s-1 from
buffer (s-1) mod 2 while it works row 4s. Each side follows its own
partition's stripe number s within the frame. A fixed-priority arbiter
serves the single port: partition 0's reads first, then partition 3's write,
which waits in a register. Partition 0's top and top-right vectors are read
into registers ahead of need, so no wait falls inside the prediction loop.

Partitions 1 to 3 take their top and top-right vectors from a five-entry
history of the final vectors of the partition above, kept as a queue. The
lower partition removes the head when it finishes a block. When it starts
block x, the head is the top vector of block x and the next entry its
top-right.

Wavefront
~~~~~~~~~

- Dependency. A partition may start block x of row y (y > 0) only when the
  row above has finished block x+1, or block x in the last column.
- Run-ahead. Partitions 0, 1 and 2 may start a block only while the history
  queue of the partition below holds fewer than four entries, where the
  partition below has a row beneath the block's row. The count runs on
  across stripe and frame ends, so the queue never loses an entry that is
  still needed. Partition 3 and partition 0 of the next stripe have no such
  rule, because the row buffer holds a whole row.
- Frame hold. A start-of-frame beat waits in its skid buffer as the
  interface note gives (section "Pixel input", paragraph "Frame start and
  configuration"), so the copy of an enabled frame is never replaced while
  a partition needs it. No partition therefore starts a frame more than one
  after the oldest enabled frame that a partition with a row in it has not
  finished. Dropped frames do not count, so across dropped frames a
  partition may run further ahead of another, within the frame-number
  limits of the interface note.

Units
-----

Partition ``tcm_search`` (planned at about 24,000 cells at P = 8; synthesis gives
37,464 and the routed partition of run 032 holds 42,353 placed instances, taps,
buffers and clock cells included):

- ``tcm_window_writer``: takes pixel beats, stages up to four, and writes
  strips and current groups into free slots.
- ``tcm_bank_aligner``: bank rotate and byte shift into the SAD input
  register.
- ``tcm_sad_array``: P lanes of 16 absolute differences and an adder tree,
  three pipeline stages after the input register, each lane behind its own
  clock gate.
- ``tcm_argmin``: running minimum with the raster tie-break.
- ``tcm_comp_unit``: the compensated-difference accumulator.
- ``tcm_search_seq``: passes, addresses, write slots, the prediction
  hand-shake and the results.
- SRAM wrappers ``sram_256x128`` and ``sram_64x256``, and ``clock_gate``.

Top ``tcm_top`` (planned at about 14,000 cells; synthesis gives 11,725 and the
routed top of run 035 holds 20,056 placed instances, most of the increase
being hold and clock buffers):

- ``tcm_pixel_dist``: per-partition skid buffers, frame capture and
  resynchronization, broadcast to the four partitions on registered readies.
- ``tcm_predictor``: median vector predictor and wavefront scheduler, with
  one median and clamp path per partition, the histories and the row-buffer
  arbiter.
- ``tcm_result_fmt``: a result register per partition beside its pins, and a
  round-robin formatter over those registers.
- ``tcm_axi_regs``: AXI4-Lite register port on ``ctrl_clk``.
- ``sram_256x64`` (two), ``clock_mux``, ``reset_sync``, ``reset_stage``,
  ``clock_gate``.

Clocks and resets
-----------------

``core_clk`` drives everything but the register port, which runs on
``ctrl_clk``. ``ctrl_clk`` enters as a port, divided by 2 from ``core_clk``
in the chip's clock generator with rising edges aligned, and the two are
timed as synchronous clocks. The ``ctrl_clk`` tree is balanced to the
``core_clk`` tree at the registers where the two domains meet. A value that
crosses from ``ctrl_clk`` to ``core_clk`` comes from a register and is timed
over one ``core_clk`` period. A value that crosses the other way is held in
a ``core_clk`` register for at least two ``core_clk`` cycles, so the next
``ctrl_clk`` edge takes it.

``scan_clk`` is selected by ``scan_mode`` at each clock root through the
``clock_mux`` wrapper. Each partition receives its clock on its
``core_clk`` port from the top's root.

The partition's tree is built from BUFx12 cells, with the wire estimated
on M5. Its SRAM clock pins are taken off the tree before it is built,
because the tree builder would put them on a tree of their own and clock
them far ahead of their registers. Each SRAM is then hung on the tap of the
finished tree that clocks it about 40 ps ahead of its own registers at FF,
through one BUFx12 beside the tap and one beside its pin. The early clock
gives the SRAM inputs hold margin (the macros need 50 ps) and the read path
more time. In the signed-off partition the registers' clock arrives at
374 ps at SS and 227 ps at FF on average, with 72 ps of skew at SS.

The top's registers lie in a ring of strips round the partitions, and over a
partition the top has only M7, where no buffer can stand. Its ``core_clk``
tree therefore has a trunk of its own:

- A BUFx24 beside the root mux drives two chains of BUFx24 repeaters, one
  every 100 um, west and east along the south strip and up the west and
  east strips. Each repeater's input also feeds a BUFx12 tap.
- The north strip is reached through the three channels between the
  partitions. In each channel one wire runs from a BUFx24 in the south
  strip to a tap in the north strip.
- Every register and clock gate is hung on its nearest tap, and the tree
  builder only builds the trees below the taps and the gates. A sink that
  the tree builder leaves more than 60 um from its leaf buffer moves to the
  nearest leaf buffer below the same gate or tap.
- The registers are grouped by the clock gate that they sit behind, or for
  ungated registers by the buffer below their tap. The target is the
  latest group's mean arrival at SS, or the partitions' pins plus their
  insertion delay where that is later, and each group gets BUFx4 cells in
  front of its own gate or buffer until it meets the target.
- Clock wires are estimated on M5 up to global routing, and the router keeps
  clock nets on M4 to M7.
- After detailed routing the tree is trimmed on extracted wires. The BUFx4
  cells of each group's chain are swapped from LVT to RVT to come later or
  to SLVT to come earlier, until
  the sum of the group's misses at SS and FF against the mean of the
  clock's registers stops falling. A swap keeps the footprint, so no wire
  changes.
- The routed repair then works on the extracted wires. A register on a
  port's path that comes more than 38 ps after the registers' mean at SS
  moves up to the net that drives its leaf buffer, and one more than 38 ps
  before it down to the nearest leaf buffer below its net. The reset
  synchronizer's second stage moves to the tree net within 60 um that comes
  earliest at SS while it stays within 40 ps of the mean at SS and 36 ps of
  the early mean at FF: near the root the tree's delay is nearly all cells,
  so those nets come later against the mean at SS than at FF. A clock gate
  whose registers read over 80 ps of slew at SS is upsized, and a clock net
  whose buffer sink reads over 300 ps gets a repeater halfway.

Each partition's pin is fed from the root along the south strip, through a
BUFx16f every 100 um and a BUFx12 below the pin, with delay in front of the
feed until the pin is clocked the partition's own insertion delay (397 ps
at SS) ahead of the top's registers. Registers on both sides of the
boundary are then clocked together. The row buffers are clocked about 40 ps
ahead of their registers at FF. The ``ctrl_clk`` tree has a trunk
of its own from its root mux along the south strip and up the east strip,
and is delayed behind the mux until the registers on the crossing paths are
clocked together at SS.

Clock budget
~~~~~~~~~~~~

The table gives the latencies of the routed top of run 035, extracted, from
the ``core_clk`` pin. SRAM figures rest on the typical-only views and are
estimates.

.. list-table::
   :header-rows: 1

   * - point
     - SS late (ps)
     - FF early (ps)
   * - root buffer output, common to every path
     - 94
     - 41
   * - partition pin, after the feed
     - 234 to 253
     - 119 to 130
   * - partition insertion delay (its views)
     - 397
     - 247
   * - partition registers
     - 631 to 650
     - 366 to 377
   * - top registers
     - 563 to 689, mean 620
     - 309 to 369, mean 349

Every path class meets at the root buffer and nowhere later: the
partitions' feeds, the taps and the risers all leave from its net. With 5%
OCV, a path pays about 5% of the latency below the common point on each
side, so a boundary path or a path between two taps loses about
0.05 x (526 + 546) = 54 ps of setup at SS, and needs about
0.05 x (308 + 330) + 8 = 40 ps of hold delay at FF before its own cell delays
count. Paths inside one tap's groups share the tap and the delay in front
of it. In run 035 the routed top held 5,218 hold buffers: 2,757 between the
top's own registers, 1,272 from the partitions into top registers, 733 from
the ports and the rest into logic.

Each reset passes a two-stage synchronizer (``reset_sync``) that takes both
edges to its clock, so no reset reaches logic or a port asynchronously. The
core reset is then pipelined, one stage at the top and one in each
partition. The top's stage is a ``reset_stage`` register copied once for
each partition, the distributor, the predictor and the formatter, so that
every reset net stays inside its unit. These copies take the synchronizer's
output and agree from the first clock edge on. Every functional flop has a
synchronous reset or none, because the kit's scan flops have no reset pin.

The ready and valid outputs of each port are ANDed with the synchronizer's
second stage and with copies of the later stages. Each port side (the pixel
port in the west, the result and register ports in the east) has its own
copy of the top's stage and its own copy of the partition's stage, which
feed nothing but that port's gate, so the gate can sit beside the pins. The
port-side copy of the partition's stage agrees with the partitions' own
stages from the second clock edge on, so a port opens only after the last
stage releases. The synchronizer's first stage feeds nothing but the
second.

A clock gate in front of registers that have a reset includes its domain's
reset in its enable, so gated register groups are cleared too. The skid
buffers' two entries and the broadcast register hold data only, and their
gates leave the reset out. Their enables read only registers, never an
input port. The behaviour of each reset alone is in
the interface note.

Test
----

Full scan with the kit's SDFH flops, swapped in and stitched by the
project's own database scripts: eight chains in each partition and eight at
the top, balanced within 10%, each inside one clock root, and none ending on
a synchronizer's first stage. Reset synchronizer flops stay off the chains.
Clock gates are ``ICGx*`` cells behind the ``clock_gate`` wrapper, with the
test enable driven by ``scan_en``. Every register group with a load enable
is gated, and at least 80% of the flops sit behind a gate.

At the top the ``ctrl_clk`` root holds only 97 flops, so it gets one chain of
its own and the other seven chains share the 3,471 flops of the core root
within one flop of each other. Balance within 10% is met inside each root
only. Chains through SDFH flops invert at every stage, and the stitching
report (``scan_chains.txt``) gives each chain's order and polarity.

Floorplan
---------

The top uses M1 to M7 for signals and M8 and M9 for power. A partition uses
M1 to M6, with its supply pins on M6. Over a partition the top has only M7,
which is vertical, so horizontal top-level wires stay outside the
partitions.

Partition
~~~~~~~~~

The outline follows from the starting utilization of 56%, taken as
standard-cell area (scan flops in) over the core area left beside the macros
and their halos. The trial netlist has 5,578 um2 of cells, and the five
macros with their 2.16 um halos take 8,159 um2 of a core 223.56 um tall, so
the width is (5,578 / 0.56 + 8,159) / 223.56 plus the core margins, which is
82.08 um. The die is 82.08 x 224.64 um. This outline was fixed at RTL freeze,
and the floorplan script takes it as a fixed value, so that a new synthesis
cannot move it. The script prints the width that the netlist in hand would
need at 56% beside it.

- The 64x256 sits at the south-west corner, with the writer beside it near
  the pixel pins on the south edge.
- Above it the four window banks stand in two columns against the west and
  east edges. The west column is mirrored so that every bank's pin edge faces
  the central column of 43.5 um, and the banks are turned so that the four
  read ports meet near the column's middle, where the aligner, the SAD input
  register and the compensated unit are placed.
- The SAD lanes fill the rest of the central column. The argmin, the
  sequencer and the output registers sit at the north end, next to the
  ``mv_*``, ``pmv_*``, ``res_*`` and ``cfg_*`` pins.
- ``core_clk``, ``core_rst_n``, ``pix_ready`` and ``scan_en`` enter on the
  south edge, near the SRAM clock pins. Scan inputs are on the south edge and
  scan outputs on the north edge.
- Power: M1 and M2 rails, M5 and M6 straps every 5.4 um, straps over every
  SRAM. The M6 straps are the partition's supply pins.

Top
~~~

The four partitions stand in one row, west to east, 4.32 um apart. The die is
401.76 x 267.84 um (1.5:1), fixed at RTL freeze like the partition's. The
floorplan script stops if the partitions and strips no longer fit it.

.. list-table::
   :header-rows: 1

   * - strip
     - width (um)
     - contents
   * - west
     - 21.60
     - pixel pins, the distributor's skid buffers and broadcast register
   * - south
     - 16.74
     - the broadcast bus to the four partitions' south pins
   * - north
     - 25.38
     - vectors and results between the partitions and the east strip, and the
       predictor and formatter registers that the placer pulls next to the
       partitions' north pins
   * - east
     - 38.88
     - the AXI4-Lite port, the two 256x64 buffers and the result and
       register pins

The plan put the predictor and the formatter in the east strip. The placer
moves them into the north strip, next to the partitions' ``mv_*`` and
``pmv_*`` pins, which shortens the 7-cycle prediction loop. We keep that
placement and do not fence them.

Power at the top is an M8 and M9 mesh with M7 joining it to the partitions'
M6 pins. The IR-drop limit of 2.5% per rail is shared as 0.8% inside the
partition and 1.7% from the bumps to the partition pins. Power sources are
the chip's bumps, taken as a 50 um grid per rail until the package's bump
map is given.

Budgets
-------

Timing is checked at SS with 5% OCV on every cell and net, 10% on the SRAM
macros (typical-only view), and uncertainties of 27 ps for setup and 8 ps for
hold. Every port has a BUFx4_ASAP7_75t_R driver and a 10 fF load.

Top ports count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay (ps)
   * - ``pix_in_*``
     - ``core_clk``
     - 450
   * - ``res_out_*``
     - ``core_clk``
     - 400
   * - ``s_axi_*``
     - ``ctrl_clk``
     - 700
   * - other ports (scan in func mode)
     - ``core_clk``
     - 273 (30%)
   * - every port in shift mode
     - ``scan_clk``
     - 3,000 (30%)

Partition budgets are derived from the top's floorplan. A DFFHQNx1 clock to
output at SS is about 65 ps, and buffered wire costs about 1 ps per um, so a
top register driving a partition pin across a strip (up to 200 um) arrives
at about 275 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - delay (ps)
     - reason
   * - ``pix_valid``, ``pix_kind``, ``pix_data``
     - in
     - 300
     - broadcast register across the south strip
   * - ``pix_ready``
     - out
     - 400
     - up to 330 um into the distributor's ready register
   * - ``pmv_*``
     - in
     - 200
     - predictor register in the north strip
   * - ``pmv_ready``, ``mv_*``
     - out
     - 150
     - straight into a predictor register
   * - ``res_ready``, ``cfg_width``
     - in
     - 300
     - formatter's slice register beside the pins, or captured configuration up to 150 um
   * - ``res_valid``, ``res_data``
     - out
     - 250
     - into the formatter's slice register beside the pins
   * - ``core_rst_n``
     - in
     - 250
     - each partition's own copy of the top's reset stage
   * - ``scan_*``
     - in, out
     - 450
     - the top port's 273 ps and up to 150 um

The prediction loop, the pixel broadcast and the result path cross the
partition boundary and are checked by flat timing of the whole hierarchy.
SLVT cells are at most 25% of all cells. Flops and clock buffers are LVT.
The margin for 12% more wire capacitance on M2 to M5 is kept from the first
routed run.

Kit update
----------

The design is closed on the installed ASAP7 kit. The later kit update bans a
few cells and raises wire capacitance, and ``make kit`` applies it with
``eco/kit_update.py``, which writes the updated kit to ``build/kit/asap7``.
The installed kit is left as it is, so the frozen design can still be
rebuilt. Files that the update does not change are links to the installed
kit.

The update removes these cells from every Liberty file, in every corner:

- every sequential cell of the SLVT flavour (the 33 flops, scan flops,
  latches and clock gates of the SEQ library, and the three multi-bit flops
  of each SLVT DFFHQN library)
- the full adder ``FAx1`` in every flavour
- ``XOR2xp5`` and ``XNOR2xp5`` in every flavour

Wire capacitance per unit length rises by 12% on M2 to M5. In the layer RC
that the flow reads, this covers the four layers and the generic signal and
clock wire values. In the extraction rules it covers the coupling and fringe
columns of every table whose measured wire is on M2 to M5. Resistance,
spacing and the other layers are unchanged.

.. list-table::
   :header-rows: 1

   * - wire
     - installed (fF/um)
     - updated (fF/um)
   * - M2
     - 0.1845
     - 0.2067
   * - M3
     - 0.1540
     - 0.1724
   * - M4
     - 0.1894
     - 0.2122
   * - M5
     - 0.1716
     - 0.1922
   * - signal (generic)
     - 0.1733
     - 0.1941
   * - clock (generic)
     - 0.1445
     - 0.1619

Extracting the routed partition of run 032 with both rule files, nets
routed on M2 to M5 alone gain exactly 12% of their capacitance, and no net
resistance changes. ``make kit-check`` lists the changes and must fail on
the installed kit itself and on three spoilt kits built by
``tests/cases/kit_update_bad.sh``.
