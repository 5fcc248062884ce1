Splitter interface
==================

This page gives everything that can be seen at the splitter's ports: the
pins, the memory layouts that the splitter reads and writes over AXI, the
settings ring and its registers, and the outcome wherever two requests can
meet on one address or resource. The algorithms that turn input frames into
subframes are in the specification (sections Matcher, Vote, Lanes and Split
filter), and the reference model computes them exactly.

Ports
-----

All ports are synchronous to the clock in the table. Resets are active low
and asynchronous at the pin. Each is held low for at least three cycles of
its own domain's clock. A bus is little-endian (bit 0 is the least
significant).

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 1.475 GHz (677.9 ps)
   * - ``clk_fabric``
     - in
     - 1
     -
     - Fabric clock, 737.5 MHz, rising edges aligned with every second core edge
   * - ``clk_panel``
     - in
     - 1
     -
     - Panel pixel clock, 148.5 MHz, asynchronous
   * - ``clk_ring``
     - in
     - 1
     -
     - Settings ring clock, 100 MHz, asynchronous
   * - ``rst_core_n``, ``rst_fabric_n``, ``rst_panel_n``, ``rst_ring_n``
     - in
     - 1 each
     - async
     - Reset of each clock domain
   * - ``test_mode``
     - in
     - 1
     - static
     - High in scan test. Forces clock gates open and hands each reset to its pin
   * - ``scan_en``
     - in
     - 1
     - ``clk_test``
     - Shift enable of every scan chain
   * - ``scan_in``
     - in
     - 16
     - ``clk_test``
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk_test``
     - Scan chain outputs (low in functional mode until the chains are stitched)
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1
     - fabric
     - Read address handshake
   * - ``axi_arid``
     - out
     - 2
     - fabric
     - Read stream: 0 panel refill, 1 luma, 2 color, 3 vectors
   * - ``axi_araddr``
     - out
     - 32
     - fabric
     - Byte address, always 32-byte aligned
   * - ``axi_arlen``
     - out
     - 8
     - fabric
     - Beats minus one, at most 15
   * - ``axi_arqos``
     - out
     - 4
     - fabric
     - 15 for panel refills, 0 for every other read
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1
     - fabric
     - Read data handshake
   * - ``axi_rid``
     - in
     - 2
     - fabric
     - Stream of the beat
   * - ``axi_rdata``
     - in
     - 256
     - fabric
     - Read data, byte 0 in bits 7:0
   * - ``axi_rresp``
     - in
     - 2
     - fabric
     - A value other than OKAY sets the sticky error bit in STATUS. The beat
       is used as it came
   * - ``axi_rlast``
     - in
     - 1
     - fabric
     - Last beat of a burst
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1
     - fabric
     - Write address handshake
   * - ``axi_awaddr``
     - out
     - 32
     - fabric
     - Byte address, always 32-byte aligned
   * - ``axi_awlen``
     - out
     - 8
     - fabric
     - Beats minus one; always 0, since every write is one beat
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1
     - fabric
     - Write data handshake
   * - ``axi_wdata``
     - out
     - 256
     - fabric
     - Write data
   * - ``axi_wstrb``
     - out
     - 32
     - fabric
     - Byte strobes, always all ones
   * - ``axi_wlast``
     - out
     - 1
     - fabric
     - Last beat of a burst
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1
     - fabric
     - Write response handshake
   * - ``axi_bresp``
     - in
     - 2
     - fabric
     - A value other than OKAY sets the sticky error bit in STATUS. The pass
       goes on
   * - ``panel_data``
     - out
     - 120
     - panel
     - Four 30-bit pixels, leftmost pixel in bits 29:0
   * - ``panel_valid``
     - out
     - 1
     - panel
     - Pixels on ``panel_data`` are shown
   * - ``panel_hsync``
     - out
     - 1
     - panel
     - High in the first clock of every line
   * - ``panel_vsync``
     - out
     - 1
     - panel
     - High in the first clock of every panel frame
   * - ``panel_phase``
     - out
     - 1
     - panel
     - Lattice phase of the subframe being shown (0 or 1), held for the frame
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ring
     - Ring flits from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ring
     - Ring flits to the next node

The AXI manager omits the signals that never change. Integration ties
ARSIZE and AWSIZE to 5 (32 bytes), ARBURST and AWBURST to INCR, AWID to 0,
and the cache, protection and lock fields to their defaults. No burst
crosses a 4 KB boundary.

A pixel holds 10-bit red in bits 29:20, green in 19:10 and blue in 9:0.

Memory layouts
--------------

Every address below is a byte address. Every base address must be
32-byte aligned. The frame width ``W`` is a multiple of 128 pixels from 128
to 3840, and the height ``H`` a multiple of 16 lines from 32 to 2160. A
block is 16 x 16 frame pixels (8 x 8 half-resolution samples), so there are
``BW = W/16`` blocks across and ``BH = H/16`` down.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Array
     - Element at
     - Format
   * - Frame A, frame B
     - ``base + (y*W + x)*4``
     - 32-bit pixel, bits 31:30 ignored
   * - Luma A, luma B
     - ``base + y*(W/2) + x``
     - 8-bit half-resolution sample, ``y < H/2``, ``x < W/2``
   * - Vector field
     - ``base + (by*BW + bx)*4``
     - Bits 5:0 forward vx, 10:6 forward vy, 21:16 backward vx, 26:22
       backward vy (two's complement, half-resolution samples), other bits 0
   * - Subframe
     - ``set_base + phase*(W/2)*(H/2)*4 + (i*(W/2) + j)*4``
     - 32-bit pixel, bits 31:30 written 0

The luma planes are written by the SoC; the splitter only reads them. A pass
reads the previous pair's vector field at VEC_IN and writes its own at
VEC_OUT. It writes both subframes of the pair into one of two buffer sets
(OUT_SET0, OUT_SET1), while the panel reader shows the other set.

Settings ring
-------------

The ring carries 16-bit flits, one per ``clk_ring`` cycle while
``ring_in_valid`` is high. A message is two flits, a header and then a data
flit. The valid may drop between them.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Header bits
     - Meaning
   * - 15:14
     - Operation: 1 write, 2 read, 3 response; 0 is reserved and forwarded
   * - 13:8
     - Node number; the splitter answers to 5
   * - 7:0
     - Register address

The node registers every flit and passes it on one cycle later. A write or
read addressed to node 5 is taken off the ring and a response takes its
place, in the same two slots, with the same node number and address. The
response's data flit holds the register's value for a read, and for a write
1 when the write was taken and 0 when it was refused. Messages to other nodes
and every response pass through unchanged. While the ring domain is in reset
``ring_out_valid`` is low and incoming flits are dropped.

Registers
---------

Registers are 16 bits wide. Bits not named read as 0 and ignore writes. A
write to ID, and a read or write to an address not listed, is answered with
data 0 (refused).

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x5346
     - Block identity
   * - 0x01
     - COMMIT
     - RW
     - 0
     - Write 1 in bit 0 to hand the settings to the core and start a pass.
       A write with bit 0 clear is taken and changes nothing. Reads bit 0 as
       the commit pending flag
   * - 0x02
     - STATUS
     - RO; bits 3 to 5 W1C from release 1.3
     - 0
     - 0 commit pending, 1 core ready (out of reset, and the AXI port
       neither in fabric reset nor draining after a core reset), 2 pass
       busy, 3 AXI error (sticky), 4 panel underrun (sticky), 5 pass
       abandoned (sticky), 15:8 passes completed since the ring's last reset
       ended (it wraps, and other resets leave it). From release 1.3 a
       write clears each of bits 3 to 5 that it holds at 1 and is always
       accepted; in release 1.2 a write is refused (see Status flags below)
   * - 0x10, 0x11
     - FRAME_A
     - RW
     - 0
     - Base of frame A, bits 15:0 and 31:16
   * - 0x12, 0x13
     - FRAME_B
     - RW
     - 0
     - Base of frame B
   * - 0x14, 0x15
     - LUMA_A
     - RW
     - 0
     - Base of luma A
   * - 0x16, 0x17
     - LUMA_B
     - RW
     - 0
     - Base of luma B
   * - 0x18, 0x19
     - VEC_IN
     - RW
     - 0
     - Base of the previous pair's vector field
   * - 0x1A, 0x1B
     - VEC_OUT
     - RW
     - 0
     - Base of this pair's vector field
   * - 0x1C, 0x1D
     - OUT_SET0
     - RW
     - 0
     - Base of subframe buffer set 0
   * - 0x1E, 0x1F
     - OUT_SET1
     - RW
     - 0
     - Base of subframe buffer set 1
   * - 0x20
     - WIDTH
     - RW
     - 240
     - ``BW``, blocks across (8 to 240, a multiple of 8)
   * - 0x21
     - HEIGHT
     - RW
     - 135
     - ``BH``, blocks down (2 to 135)
   * - 0x22
     - T0
     - RW
     - 64
     - Instant of subframe 0, bits 7:0, as a fraction of 256 from A to B
   * - 0x23
     - T1
     - RW
     - 192
     - Instant of subframe 1, bits 7:0. The fetch budget is derived for
       ``|T1 - T0|`` up to 174 (specification, Fetch budget), and a larger
       difference is accepted. Fields of large vectors fall back on many
       blocks at any instants, and on more as ``|T1 - T0|`` grows
   * - 0x24
     - VOTE
     - RW
     - 0x1401
     - Bits 3:0 similarity threshold ``TSIM``, bits 13:8 weight offset ``TLOW``
   * - 0x25
     - FLAGS
     - RW
     - 0
     - Bit 0: the vector field at VEC_IN is valid (temporal candidates on).
       With it clear, VEC_IN is not read
   * - 0x30
     - H_ACTIVE
     - RW
     - 480
     - Active panel clocks a line (``W/8``)
   * - 0x31
     - H_TOTAL
     - RW
     - 550
     - Panel clocks a line
   * - 0x32
     - V_ACTIVE
     - RW
     - 1080
     - Active lines (``H/2``)
   * - 0x33
     - V_TOTAL
     - RW
     - 1125
     - Lines a panel frame

Registers 0x10 to 0x25 are the pass settings. They are shadow registers: a
write changes only the ring's copy. A write of 1 to COMMIT hands the whole
set to the core at once and sets the pending flag. While the flag is set
every write to 0x01 and 0x10 to 0x25 is refused, so a pass can never see a
setting that is half written. The core takes the set when it is idle and may
start (see Pass start below), and acknowledges. The flag then clears and the
pass runs with exactly the committed values.

Registers 0x30 to 0x33 set the panel timing. The panel domain copies them
in every cycle of its own reset and runs on that copy, so a write or a ring
reset while the panel runs changes nothing on the panel until its next
reset. They must be written only while ``rst_panel_n`` is asserted, and hold
their values until three panel cycles after it rises, when the reset's
synchronizer lets the domain go. Their values must satisfy ``H_ACTIVE < H_TOTAL``, ``V_ACTIVE <
V_TOTAL``, ``H_ACTIVE*4 = W/2`` and ``V_ACTIVE = H/2`` of every pair shown.

Status flags
------------

A sticky flag of STATUS is set by its event: an AXI response other than
OKAY (bit 3), a pass abandoned by a fabric reset (bit 5) or a panel
underrun (bit 4). In release 1.2 a flag stays set until the resets of every
domain that holds it (fabric or panel, core, then ring), and a write to
STATUS is refused.

From release 1.3 a write to STATUS clears each of bits 3 to 5 that the
written data holds at 1, and is accepted (response data 1), also while a
commit is pending. An event wins over a clear of its flag in the same ring
cycle and for the two or three ring cycles in which it is still on its way
through the ring's synchronizer (up to about 60 ns after the event), so a
driver should read STATUS again after a clear. A second event after a clear
sets the flag again. A ring reset clears the flags, but one whose event came
within 32 core cycles before the fall of ``rst_ring_n`` or while it is low
is set again within four ring cycles of the reset's end. For an underrun
the event is the panel clock at which the FIFO is found empty, three panel
clocks before ``panel_valid`` drops, and the flag is also kept by a ring
reset whose ``rst_ring_n`` falls up to 20 core cycles after
``panel_valid`` drops. Core, fabric and panel resets leave the flags as
they are. The specification's section "STATUS flags cleared by a
write" gives the cycle-level behaviour.

Panel output
------------

The panel domain counts ``h`` from 0 to H_TOTAL-1 and ``v`` from 0 to
V_TOTAL-1. ``panel_hsync`` is high when ``h = 0`` and ``panel_vsync`` when
``h = 0`` and ``v = 0``. A clock with ``h < H_ACTIVE`` and ``v < V_ACTIVE``
is active. In a frame that shows a subframe, every active clock has
``panel_valid`` high and carries pixels ``4h`` to ``4h+3`` of subframe line
``v``. In a blank frame ``panel_valid`` stays low and the syncs keep running.
``panel_data`` is 0 whenever ``panel_valid`` is low.

A frame shows a subframe only when, at its first clock, the panel FIFO holds
the first pixels of a subframe. A frame after a blank one, which starts a
stream, also waits for the FIFO to hold at least 124 of its 128 entries at
the end of the line before. Otherwise it is blank and the next frame tries
again, so a stream starts only with the FIFO that the refill budget assumes
(specification, Budgets). The subframes follow each other in display
order: phase 0 and then phase 1 of the newest completed buffer set. When no
newer set has completed by the end of phase 1, the same set is shown again.
After reset, and until the first pass completes, every frame is blank.

Pass start
----------

A pass runs on one pair. Passes alternate between buffer sets: the first pass
after a core reset writes set 0, the next set 1, and so on. A pass that was
abandoned does not count. The core holds a committed start while

* a pass is running, or
* the AXI port is not ready (draining after a core reset, or in fabric reset), or
* the panel reader is reading the buffer set that the pass would write (it
  reads none while the panel domain is in reset).

The last rule keeps a pass from overwriting the subframes that the panel is
still showing. The panel reader moves to a newer set only at a phase-0
boundary, so a held start is released at the latest two subframe periods
after the previous pass completed.

Resets
------

Each domain can be reset alone. No port accepts a transfer while the logic
behind it is in reset: every valid and every ready that the splitter drives
is low while its own domain is in reset. The AXI port belongs to the fabric
domain, so it keeps running through a core reset, as below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Outcome
   * - Core
     - The pass in progress is lost and the core returns to idle. The AXI
       port logic keeps running in the fabric domain: it accepts and drops
       the read data of every read issued before the reset, and completes
       every write whose address it has sent (writes are single beats, so no
       burst is ever cut). Only then does it report ready. The ring refuses
       a write of 1 to COMMIT for at least 128 core cycles after the reset
       ends, so that the ring always sees even a short core reset. A commit
       taken after that waits until STATUS shows the core ready (Pass
       start). The panel FIFO is flushed (both pointers return to 0) and the
       panel shows blank frames until the first pass after the reset has
       completed and its phase 0 begins at a frame start. A commit that was
       pending in the ring is cancelled and the ring accepts setting writes
       again. The next pass writes buffer set 0.
   * - Fabric
     - The AXI link is reset: ``axi_arvalid``, ``axi_awvalid``,
       ``axi_wvalid``, ``axi_rready`` and ``axi_bready`` are low. The core
       abandons its pass, sets the abandoned bit in STATUS, and waits for the
       next commit. A pass whose last write response was taken before
       ``rst_fabric_n`` falls is complete. One whose last response comes in
       the three fabric cycles after may complete or be abandoned. The panel
       reader drops its refills in flight, the panel FIFO is flushed, and
       the panel resumes at phase 0 of the newest completed set. The AXI
       target must be reset with the fabric domain, since transactions open
       at the reset are lost.
   * - Panel
     - The panel outputs are low from the first panel clock after the
       reset takes effect (the reset is synchronized over three flops), and
       every output comes straight from a register. The panel copies the panel
       timing registers throughout the reset. The panel FIFO is flushed and
       the panel reader restarts at phase 0 of the newest completed set. The
       first frame after the reset is blank, and the stream starts once the
       FIFO holds 124 entries (Panel output).
   * - Ring
     - ``ring_out_valid`` is low and flits are dropped, up to and including
       the third ring cycle after ``rst_ring_n`` rises, because the reset
       is synchronized over three flops. The node keeps no message framing
       across a ring reset, so the ring must carry no flit while
       ``rst_ring_n`` is low and up to and including the third ring cycle
       after it rises. The shadow settings and panel timing registers return
       to their reset values, while a running panel keeps the timing that it
       copied in its own reset. A pass in progress completes with the settings it took.
       A commit that the core has not yet taken is dropped, and none is
       repeated, because the core reloads its toggle receiver while the ring
       is in reset.

A toggle receiver never takes a reset as an event. While either its own
domain or the sending domain is in reset, and for the synchronizer's depth
after, the receiver copies the synchronized toggle into its stored value.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Color-window bank: fetch write and lane read in one cycle
     - The write wins at its bank. The lanes stall for that cycle. A two-beat
       buffer per frame holds incoming beats, so ``axi_rready`` never waits
       for a bank
   * - Luma-window bank: fetch write and matcher read
     - The write wins and the matcher stalls for that cycle
   * - Line buffer: read and write of one word
     - The read of a word happens before its write in the same column pair;
       the filter never reads and writes one macro in one cycle
   * - Vector rows: matcher write and vote read of one slot
     - The vote reads a block row only after the matcher has finished the
       row below it. The matcher writes row ``m+2`` only after the vote has
       finished row ``m``. When both read one macro in one cycle the vote
       waits
   * - AXI read IDs
     - Beats of one ID return in request order. Beats of different IDs may
       interleave in any order
   * - AXI read QoS
     - Panel refills carry QoS 15 and are issued ahead of every waiting
       non-panel request. Non-panel reads hold at most 240 beats outstanding
   * - Panel FIFO full
     - The panel reader issues a refill (two beats, four entries, or one
       beat where two would cross a 4 KB boundary or pass the end of a
       subframe) only when four entries are free, counting those reserved
       for refills in flight, so the FIFO never overflows
   * - Panel FIFO empty during an active clock
     - An underrun: the clock shows ``panel_valid`` low, the sticky underrun
       bit is set, the FIFO is flushed, and the panel resumes at phase 0 of
       the newest completed set
   * - Ring write while a commit is pending
     - Refused (response data 0), and the register keeps its value. From
       release 1.3 a write to STATUS is the exception: it is accepted
   * - STATUS flag: event and clear in one ring cycle (release 1.3)
     - The event wins and the flag stays set
   * - Settings against a pass start
     - The core copies all settings in one cycle when it takes the commit.
       Ring writes before the commit are in the set; writes after it are
       refused until the acknowledge
   * - Two commits
     - The second is refused while the first is pending. A commit taken
       while a pass runs starts the next pass when that one completes

Implementation names
--------------------

The floorplan, the constraints and the sign-off configuration find objects by
these names. The top module is ``splitter`` with parameter ``LANES`` (2 as
built, and 4 is also supported). Clock names in both SDC files:
``clk_core`` (677.9 ps), ``clk_fabric`` (1355.8 ps, generated from the same
PLL, rising edges on every second core edge, timed with ``clk_core`` both
ways), ``clk_panel`` (6734.0 ps) and ``clk_ring`` (10000 ps) in mode ``func``; one clock
``clk_test`` (10000 ps) on all four clock ports in mode ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Instances
     - Macro
     - Use
   * - ``u_color_a.u_bank_0`` to ``u_bank_7``, each ``.u_macro``
     - ``fakeram_256x128``
     - Color window of frame A
   * - ``u_color_b.u_bank_0`` to ``u_bank_7``, each ``.u_macro``
     - ``fakeram_256x128``
     - Color window of frame B
   * - ``u_luma.u_bank_0`` to ``u_bank_15``, each ``.u_macro``
     - ``fakeram_256x64``
     - Luma windows of both frames
   * - ``u_vectors.u_row_0`` to ``u_row_7``, each ``.u_macro``
     - ``fakeram7_256x34``
     - Vector rows (0 to 5 matcher, 6 and 7 vote)
   * - ``u_split_filter.u_line_0`` to ``u_line_3``, each ``.u_macro``
     - ``fakeram_256x128``
     - Line buffer
   * - ``u_panel_fifo.u_half_0``, ``u_half_1``, each ``.u_macro``
     - ``fakeregfile_128x64``
     - Panel FIFO (write on ``clk_core``, read on ``clk_panel``)

Unit instances at the top: ``u_fetch``, ``u_matcher``, ``u_vote``,
``gen_lane[k].u_lane``, ``u_split_filter``, ``u_frame_writer``,
``u_panel_reader``, ``u_panel_out``, ``u_ring_node``, ``u_axi_read``,
``u_axi_write``.
