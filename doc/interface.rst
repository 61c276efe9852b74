Olathe-TCM interface
====================

Olathe-TCM takes pixel beats from the fetch DMA, finds one integer motion
vector for every 16x16 block of the current frame and returns one 64-bit
result word per block to the rate controller. Software sets the frame size
and the enable over an AXI4-Lite port. This note gives what is seen at the
ports of ``tcm_top`` and at the ports of the partition ``tcm_search``, with
the rules that a testbench needs. The arithmetic of the search is in the
specification (section "Search").

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``core_clk``
     - in
     - 1.1 GHz (909 ps). Every port but ``s_axi_*`` is sampled on its rising edge.
   * - ``ctrl_clk``
     - in
     - ``core_clk`` divided by 2, rising edges aligned with a rising edge of ``core_clk``. Clocks ``s_axi_*``.
   * - ``scan_clk``
     - in
     - 100 MHz, used only while ``scan_mode`` is 1.
   * - ``core_rst_n``
     - in
     - Core reset, active low. May change at any time.
   * - ``ctrl_rst_n``
     - in
     - Register port reset, active low. May change at any time.

Each reset is synchronized to its own clock, both edges, by a two-stage
synchronizer. The core reset is then pipelined through one more stage at the
top and one in each partition. A reset takes effect at the first rising edge
of its clock that the synchronizer's first stage sees it low (the assertion
edge). The port gating is taken from the synchronizer's second stage, never
from its first, whose output may be metastable. So from the second edge after
the assertion edge every ready and valid output of that domain is low, and it
stays low until every stage of that domain's reset pipeline has released. No
port of a domain can take a transfer while any logic of that domain is in
reset. At power-on the first stage can start low, and then the ports close one
edge earlier than this. Whatever the outputs show before the power-on reset
has closed them is not an offer.

A transfer into the block (a pixel beat, an AXI address or write data)
whose handshake completes at the assertion edge or at the edge after it is
taken, and its data is then lost with the rest of the domain's state, which
cannot be told apart from a refused transfer. A result word or an AXI
response that transfers at one of those edges is delivered. After a core
reset every partition discards pixel beats until a common frame start (see
"Pixel input"), and after a register port reset the registers return to
their reset values.

.. list-table:: Minimum reset length
   :header-rows: 1

   * - reset
     - minimum low time
     - ports closed from
     - ports open again
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - the second edge after the assertion edge
     - at most 6 ``core_clk`` edges after the first edge that sees ``core_rst_n`` high
   * - ``ctrl_rst_n``
     - 4 ``ctrl_clk`` cycles
     - the second ``ctrl_clk`` edge after the assertion edge
     - at most 4 ``ctrl_clk`` edges after the first edge that sees ``ctrl_rst_n`` high

A transfer can complete at the edge at which the ports open again.

A core reset alone clears every partition, the distributor, the predictor and
scheduler, the formatter and the status counters. The configuration
registers keep their values, and the register port keeps working. Reads of
the status counters return 0 while the core is in reset.

A register port reset alone returns ``CTRL`` and ``FRAME_SIZE`` to their
reset values and drops any access in progress without a response. Frames
already captured by the core finish with the configuration captured for
them. The next frame is then captured with ``ENABLE`` at 0 unless software
sets it again.

Both resets together do both of the above.

Pixel input
-----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``pix_in_valid``
     - in
     - 1
     - A beat is offered.
   * - ``pix_in_dest``
     - in
     - 2
     - Partition that the beat is for.
   * - ``pix_in_kind``
     - in
     - 1
     - 0: search-window strip row. 1: current block row.
   * - ``pix_in_sof``
     - in
     - 1
     - First beat of a frame for this partition.
   * - ``pix_in_frame``
     - in
     - 4
     - Frame number modulo 16. Read only with ``pix_in_sof`` at 1.
   * - ``pix_in_data``
     - in
     - 256
     - 32 pixels of 8 bits, layout below.
   * - ``pix_in_ready``
     - out
     - 4
     - One per partition. Bit d high means a beat for partition d is taken.

A beat transfers at a rising edge of ``core_clk`` where ``pix_in_valid`` is 1
and ``pix_in_ready[pix_in_dest]`` is 1. Each ``pix_in_ready`` bit is a
register output and never depends on ``pix_in_valid``, ``pix_in_dest`` or
the data. The DMA may change the destination and the data of an offered
beat before it transfers, so it can serve another partition while one is
full.

Beat layout. Pixel j (0 to 15, left to right) of the first plane is in bits
``8j+7:8j`` and pixel j of the second plane in bits ``128+8j+7:128+8j``.

.. list-table::
   :header-rows: 1

   * - kind
     - bits 127:0
     - bits 255:128
   * - 0 (window strip row)
     - previous source frame
     - previous reconstructed frame
   * - 1 (current block row)
     - current source frame
     - current reconstructed frame

Block rows and partitions. A frame has W block columns and H block rows
(``FRAME_SIZE``). Block row y (pixel rows 16y to 16y+15) belongs to
partition y mod 4. A partition works its rows in increasing order, and then
continues with its rows of the next frame. A partition with no row in a frame
(H less than 4) receives no beat of that frame.

Beats of one block row. For block row y at pixel row Y = 16y, strip j
(0 to W+3) covers pixel columns 16(j-2) to 16(j-2)+15 and pixel rows Y-24 to
Y+39, one beat per row, top row first (64 beats). Current group x (0 to
W-1) covers pixel columns 16x to 16x+15 and pixel rows Y to Y+15, top row
first (16 beats). The DMA sends them to the row's partition in this order::

    strip 0, strip 1, strip 2, strip 3, strip 4, current 0,
    strip 5, current 1, strip 6, current 2, ... , strip W+3, current W-1

Coordinates outside the frame take the value of the nearest pixel inside the
frame (edge replication, separately in x and y).

The first beat of a partition's first row of a frame has ``pix_in_sof`` at 1
and the frame number in ``pix_in_frame``. No other beat has ``pix_in_sof``
at 1. Beats for different partitions may be interleaved in any way.

Frame start and configuration. The distributor keeps one skid buffer per
partition and forwards a partition's beats in order. Frames are captured in
order of their numbers. When a partition's start-of-frame beat carries the
number one after the last captured frame, the core captures ``CTRL.ENABLE``
and ``FRAME_SIZE`` for that frame. There are two captured copies, selected
by the frame number's lowest bit, and each partition uses the copy of its
own current frame from its start-of-frame beat on. A frame captured with
``ENABLE`` at 1 and a nonzero width and height is enabled; any other
captured frame is dropped. A start-of-frame beat waits in its skid buffer
while its frame is more than one after the last captured one. A beat that
would capture a frame also waits while the copy that it would replace holds
an enabled frame that some partition with a row in it has not finished: the
partition has not reached that frame's start-of-frame beat, or has reached
it and has not yet given the final vector of its last block in the frame.
The copy of an enabled frame is therefore never replaced while a partition
needs it. The copy of a dropped frame holds no beat back. A write to
``CTRL`` or ``FRAME_SIZE`` applies from the next captured frame. Frame
numbers are compared modulo 16, so a partition's next frame start may be at
most 15 frames after the last captured one. A partition can meet a frame
older than the last captured one only after a core reset, until it starts a
frame, and after a dropped frame that it had not reached was replaced. Its
frame numbers are then compared within 8 frames, so its stream may run at
most 8 frames ahead of the last captured frame and at most 7 behind it.

Each partition accepts and discards the beats of a dropped frame, from its
start-of-frame beat up to its next one, and returns no result for it. The
DMA may send a dropped frame at any size. A start-of-frame beat of a frame
older than the last captured one and held in neither copy is discarded with
the beats that follow it, so a partition that reaches a dropped frame after
its copy was replaced discards that frame.

Resynchronization after a core reset. After a core reset every partition
accepts and discards beats up to its first start-of-frame beat, which then
waits in its skid buffer. The frame number of the first of these beats to
reach the head of a skid buffer is noted. Partition 0 has a row in every
frame, and when ``CTRL.ENABLE`` is 1 and ``FRAME_SIZE`` is nonzero, every
partition below its height has a row in the next frame too. Once each of
these partitions holds a start-of-frame beat, the common frame is the later
of the frame after the noted one and the newest frame held by these
partitions. Every partition discards everything before the common frame
and starts there, or at its first later frame in which it has a row. After
a core reset the DMA may go on with the frame that it was sending to each
partition, or leave it and go on at a later frame start. For each partition
it then sends whole frames in order, and ``FRAME_SIZE`` and ``CTRL.ENABLE``
describe the frames that it sends until the common frame is captured.

Results
-------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``res_out_valid``
     - out
     - 1
     - A result word is offered. Register output.
   * - ``res_out_ready``
     - in
     - 1
     - The rate controller takes it.
   * - ``res_out_data``
     - out
     - 64
     - Result word, held stable while ``res_out_valid`` is 1 and not taken.

.. list-table:: Result word
   :header-rows: 1

   * - bits
     - field
     - description
   * - 63:58
     - ``mv_x``
     - Horizontal vector, two's complement, -32 to +31 pixels. Positive points right.
   * - 57:52
     - ``mv_y``
     - Vertical vector, two's complement, -24 to +24 pixels. Positive points down.
   * - 51:36
     - ``sad``
     - Sum of absolute differences at the vector, 0 to 65,280.
   * - 35:10
     - ``metric``
     - Compensated-difference energy, 0 to 66,585,600.
   * - 9:2
     - ``column``
     - Block column x.
   * - 1:0
     - ``partition``
     - Partition that searched the block (block row mod 4).

A word transfers at a rising edge of ``core_clk`` where ``res_out_valid``
and ``res_out_ready`` are both 1. Once offered, a word stays on the port
unchanged until it transfers. The words of one partition leave in the order
of its blocks (raster order over its rows, frames in order). The order
between partitions is free: the formatter serves partitions with a waiting
word round-robin. The rate controller tells rows apart by counting each
partition's words. A stalled ``res_out_ready`` stalls the partitions once
their result registers are full, and then the pixel input.

Register port
-------------

AXI4-Lite slave, 32-bit data, 12-bit byte address, on ``ctrl_clk``:
``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``,
``s_axi_wstrb[3:0]``, ``s_axi_bvalid``, ``s_axi_bready``,
``s_axi_bresp[1:0]``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_araddr[11:0]``, ``s_axi_rvalid``, ``s_axi_rready``,
``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``. There is no protection input.
Address bits 1:0 are ignored.

The port serves one access at a time. The address and data channels of a
write may arrive in either order or together. When a read and a write are
both waiting at one ``ctrl_clk`` edge, the write is served first, so a read
of the same address returns the new value. A write waits from the cycle in
which its address or its data is first offered, and a read is answered only
while no write waits. Every ready output comes from a register and is high
while the port is open and its channel holds no access, so an access is
taken at the first edge at which it is offered.

.. list-table:: Registers
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x54434D01
     - Block identifier.
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000000
     - Bit 0 ``ENABLE``. Other bits read 0.
   * - 0x008
     - ``FRAME_SIZE``
     - RW
     - 0x008700F0
     - Bits 7:0 ``WIDTH`` in blocks (reset 240), bits 23:16 ``HEIGHT`` in block rows (reset 135). Other bits read 0.
   * - 0x00C
     - ``STATUS``
     - RO
     - 0x00000000
     - Bit 0 ``BUSY``: 1 while some partition is between the start-of-frame beat of an enabled frame and the final vector of its last block in that frame. The frame's last result words can still wait at the result port after it falls. Bits 7:4 ``FRAME``: number of the last captured frame.
   * - 0x010
     - ``RESULT_COUNT``
     - RO
     - 0x00000000
     - Result words sent since the core reset, modulo 2^32.
   * - 0x014
     - ``FRAME_COUNT``
     - RO
     - 0x00000000
     - Frames captured since the core reset, dropped frames included, modulo 2^32.

Writes honour ``s_axi_wstrb`` byte by byte. A write to a read-only register
is ignored and answered OKAY. An access to any other offset is answered
SLVERR (``2'b10``), and a read there returns 0. ``STATUS``,
``RESULT_COUNT`` and ``FRAME_COUNT`` belong to the core and are cleared by
the core reset. A read of one of them returns the core's value at a
``core_clk`` edge between the read's address handshake and its response.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``scan_mode``
     - in
     - 1
     - 1 selects ``scan_clk`` at every clock root. 0 in functional mode.
   * - ``scan_en``
     - in
     - 1
     - Shift enable of every scan flop, and test enable of every clock gate.
   * - ``scan_in``
     - in
     - 40
     - Chains 0 to 7 at the top, chains 8d+8 to 8d+15 in partition d.
   * - ``scan_out``
     - out
     - 40
     - Chain outputs, in the same order.

Chains are stitched after placement. The RTL has the ports, with
``scan_out`` driven low. In shift mode each chain carries the inverted value
of its input after an even or odd number of stages, as the stitching report
gives, because the kit's scan flop has only an inverting output.

Partition ports
---------------

The partition ``tcm_search`` is instantiated four times (``u_search0`` to
``u_search3``). Its ports are internal to the block but are fixed here
because the partition is hardened on its own.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``core_clk``
     - in
     - 1
     - Clock from the top's root (``scan_clk`` in shift mode).
   * - ``core_rst_n``
     - in
     - 1
     - Top's pipelined core reset, synchronous, active low.
   * - ``pix_valid``
     - in
     - 1
     - The beat on ``pix_kind`` and ``pix_data`` is for this partition.
   * - ``pix_kind``
     - in
     - 1
     - As ``pix_in_kind``, from the top's broadcast register.
   * - ``pix_data``
     - in
     - 256
     - As ``pix_in_data``, from the top's broadcast register, shared by the four partitions.
   * - ``pix_ready``
     - out
     - 1
     - Register output. When high, a beat offered in this cycle is taken at the next edge. Falls only at an edge at which a beat transfers, or while the partition is in reset.
   * - ``pmv_valid``
     - in
     - 1
     - Search centre for the partition's next block is offered. A centre transfers at an edge where ``pmv_valid`` and ``pmv_ready`` are both high. ``pmv_valid`` can rise before ``pmv_ready`` and then stays high until the transfer.
   * - ``pmv_x``, ``pmv_y``
     - in
     - 6 each
     - Search centre, two's complement, x in -16 to +15, y in -16 to +16.
   * - ``pmv_ready``
     - out
     - 1
     - The partition waits for the centre of its next block.
   * - ``mv_valid``
     - out
     - 1
     - One-cycle pulse: the final vector of a block is known.
   * - ``mv_x``, ``mv_y``
     - out
     - 6 each
     - Final vector, valid with ``mv_valid``.
   * - ``res_valid``
     - out
     - 1
     - A result is offered.
   * - ``res_ready``
     - in
     - 1
     - The formatter takes it at the next edge. A register output, except that partition 3's is also low while the row buffer has a word to write.
   * - ``res_data``
     - out
     - 62
     - Result word bits 63:2 (vector, SAD, metric, column).
   * - ``cfg_width``
     - in
     - 8
     - W of the partition's current frame. Changes only at the edge at which the top offers the partition's start-of-frame beat (``pix_valid`` rises with it).
   * - ``scan_en``
     - in
     - 1
     - As at the top.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - The partition's eight chains.

The distributor drives one broadcast register (``pix_kind``, ``pix_data``)
for all four partitions and raises the ``pix_valid`` of exactly one of them.
A beat transfers at an edge where that partition's ``pix_valid`` and
``pix_ready`` are both high. The distributor registers each ``pix_ready`` and
loads a beat for a partition only when that partition was ready in the last
cycle and was offered nothing in the last two cycles. Since ``pix_ready`` falls
only when a beat transfers, every offer transfers in the cycle it is made, and
a partition gets at most one beat every three cycles. ``pix_valid`` is a
register output and never depends on ``pix_ready``.

The formatter takes each partition's result into a register of its own
beside the partition's pins and drives ``res_ready`` from that register's
empty flag, so neither handshake loops through the top in one cycle.

The top answers ``pmv_ready`` with ``pmv_valid`` no later than 3 cycles
after the ``mv_valid`` of the partition's previous block, when the wavefront
allows the next block at once, and the partition issues the block's first
window read no later than 4 cycles after the centre transfers. Together this
is the 7-cycle prediction loop.

The partition takes every forwarded beat in order and writes it into the
window banks or the current-row store. It never needs to see a frame
boundary, because the top forwards only whole rows. It asks for a centre
(``pmv_ready``) before each block, and searches the block once the centre,
the block's five strips and its current group are in. ``mv_valid`` marks the
end of the block's search. The result follows after the compensated pass.
