Unit interfaces
===============

The units talk over a few plain interfaces, all in the core domain unless
noted. Every unit takes ``clk`` (its domain's clock), ``rst_n`` (the
domain's synchronized reset, active low, synchronous) and ``test_mode``
(for its clock gates). A stream is a valid/ready pair: a transfer happens
in a cycle with both high, and the sender holds its payload until then.

Pass control
------------

``pass_control`` takes committed settings from the ring and starts passes.
It drives every engine unit with:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Signal
     - Width
     - Meaning
   * - ``pass_start``
     - 1
     - One-cycle pulse; the settings below are valid from this cycle to the
       end of the pass
   * - ``pass_abort``
     - 1
     - One-cycle pulse; every engine unit returns to idle in the next cycle
       and drops its state (a fabric reset abandons the pass)
   * - ``frame_a_base``, ``frame_b_base``, ``luma_a_base``,
       ``luma_b_base``, ``vec_in_base``
     - 32 each
     - Base addresses
   * - ``width_blocks``, ``height_blocks``
     - 8 each
     - ``BW`` and ``BH``
   * - ``t0``, ``t1``
     - 8 each
     - Instants
   * - ``tsim``, ``tlow``
     - 4, 6
     - Vote thresholds
   * - ``temporal_on``
     - 1
     - FLAGS bit 0

The engine answers with ``matcher_done`` (from ``matcher``, a level from the
cycle after its last vector word is taken by the frame writer until the next
``pass_start``) and ``lanes_done`` (from ``lane_control``, likewise after
its last subframe pixel is taken). The frame writer reports ``writes_done``
once every write of the pass has its response. The pass is complete when all
three are high.

Read clients
------------

``axi_read`` serves four clients, each on its own AXI ID: 0 panel reader,
1 luma fetch, 2 color fetch, 3 vector fetch. For client ``k``:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Signal
     - Width
     - Meaning
   * - ``rd_req_valid[k]``, ``rd_req_ready[k]``
     - 1
     - Request stream
   * - ``rd_req_addr[k]``
     - 32
     - Byte address, 32-byte aligned
   * - ``rd_req_len[k]``
     - 4
     - Beats minus one; a burst never crosses 4 KB
   * - ``rd_beat_valid[k]``
     - 1
     - One-cycle pulse for each beat of client ``k``, in request order
   * - ``rd_beat_data``
     - 256
     - Beat data, shared by all clients, valid with the pulse

A client must take every beat in the cycle of its pulse. Beats come at most
every second core cycle. ``axi_read`` holds non-panel reads to at most 240
beats outstanding and issues a waiting panel request ahead of the others.
``rd_port_ready`` is high when the fabric side is out of reset and has no
read outstanding from before a core reset. Requests are taken only while
``pass_start`` has not been followed by ``pass_abort``; after an abort the
beats of earlier requests are dropped without pulses.

Engine streams
--------------

Vote results go from ``vote`` to ``lane_control`` in raster order:
``vote_valid``, ``vote_ready``, ``vote_bx`` (8), ``vote_by`` (8),
``vote_vx`` (6, signed), ``vote_vy`` (5, signed) and ``vote_weight`` (5).
They are the final vector and weight after the fetch budget, so a fallback
block arrives with its fallback vector and weight 0. The consistency score
stays inside the vote, because only the weight is used downstream.
``lane_control`` lowers ``vote_ready`` while both of its vote rows hold
stripes that the lanes have not finished.

The vote takes ``t0`` and ``t1`` as well as its thresholds, since the
budget and the window span need the rectangle of each vector. The vote
keeps the final rectangles of the three blocks to the left (in beats, moved
two beats down for each block) and their union, and checks a block's own
and left choices against the union beside the credit, in the same cycles.
Its column reads go out at most every eleventh cycle, the time the budget
takes for one block. The vote of a
4K row then takes about 2,650 cycles, against about 61,000 that the lanes
spend on the stripe.

Vector words go from ``matcher`` to ``frame_writer``: ``vec_valid``,
``vec_ready``, ``vec_bx`` (8), ``vec_by`` (8) and ``vec_word`` (32, in the
vector field format of the interface specification), one per block in
raster order.

Subframe pixels go from ``split_filter`` to ``frame_writer``:
``sub_valid``, ``sub_ready``, ``sub_phase``, ``sub_row`` (11, ``i``),
``sub_col`` (11, ``j``) and ``sub_pixel`` (30). The filter works in groups
of 8 subframe columns (``8b`` to ``8b+7``), column by column and top to
bottom within a column, and groups go from left to right within a stripe.
In stripe ``a`` a group holds phase-0 rows ``8a`` to ``8a+7`` and phase-1
rows ``8a-1`` to ``8a+6`` (from row 0 in the first stripe, and to row
``8a+7`` in the last). So the 8 pixels of one row in one group, which form
one beat, arrive before any pixel of that row's next group.

Inside the fetch unit
---------------------

``fetch`` holds three planners and nothing else: ``fetch_luma`` fills the
luma window, ``fetch_vectors`` streams the previous pair's vectors to the
matcher, and ``fetch_color`` fills the color windows. Each planner is a read
client of ``axi_read``.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Signal
     - Width
     - Meaning
   * - ``luma_wr_valid``
     - 1
     - Luma beat to the window (at most every second cycle, never refused)
   * - ``luma_wr_frame``
     - 1
     - 0 frame A, 1 frame B
   * - ``luma_wr_row``, ``luma_wr_col``
     - 10, 11
     - Source row and first column (a multiple of 32) of the beat
   * - ``luma_wr_data``
     - 256
     - 32 samples, column ``luma_wr_col`` in bits 7:0
   * - ``matcher_row``, ``matcher_bx``
     - 8, 8
     - Block the matcher has in hand; every block before it in raster order
       is finished
   * - ``matcher_busy``
     - 1
     - The matcher is inside a pass
   * - ``luma_row_ready``, ``luma_col_ready``
     - 8, 11
     - Block row being filled, and the first column not yet written for all
       its rows in both frames (``W/2`` when complete)
   * - ``temporal_valid``, ``temporal_ready``
     - 1
     - Previous-pair vector stream to the matcher, one per block in raster
       order
   * - ``temporal_word``
     - 32
     - The block's word from VEC_IN
   * - ``color_wr_valid[f]``
     - 1
     - Color beat for frame ``f`` to its window (never refused)
   * - ``color_wr_row[f]``, ``color_wr_col[f]``
     - 12, 12
     - Source row and first column (a multiple of 8)
   * - ``color_wr_data[f]``
     - 256
     - 8 pixels, column ``color_wr_col`` in bits 31:0

Vector rows
-----------

``vector_rows`` holds the eight ``fakeram7_256x34`` macros behind plain
single-port ports, one for each row ``r``: ``row_ce[r]``, ``row_we[r]``,
``row_addr[r]`` (8), ``row_wdata[r]`` and ``row_rdata[r]``, with registers
at the macro's inputs and outputs, so read data appears three cycles after
the request. Rows 0 to 5 belong to the matcher and vote and rows 6 and 7 to
``lane_control``. A word is kept at address ``bx`` of its row. The macros'
bits above the word are written 0 and never read.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Rows
     - Word
     - Fields
   * - 0 to 2 (forward), 3 to 5 (backward), one block row each
     - 11 bits
     - The matcher's winner: 5:0 ``vx``, 10:6 ``vy`` (two's complement)
   * - 6 and 7, one stripe each
     - 16 bits
     - The vote's final result: 5:0 ``vx``, 10:6 ``vy``, 15:11 weight

In ``row_wdata`` and ``row_rdata`` (98 bits) row ``r`` of the first six
takes bits ``11r`` to ``11r+10``, and rows 6 and 7 take bits 66 to 81 and
82 to 97.

Wrappers
--------

Every memory, clock gate and synchronizer sits behind a wrapper.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Wrapper
     - Ports and behaviour
   * - ``sram_256x128``, ``sram_256x64``, ``sram_256x34``
     - ``clk``, ``ce``, ``we``, ``addr`` (8), ``wdata``, ``rdata``. Holds the
       macro as ``u_macro`` with registers at all of its inputs and at its
       output. A request in cycle ``n`` writes, or gives read data on
       ``rdata`` in cycle ``n+3``. ``rdata`` holds until the next read.
       ``sram_256x34`` takes a parameter ``WIDTH`` (34 by default): its
       ports carry the low ``WIDTH`` bits, and the macro's other data
       inputs are tied to 0.
   * - ``regfile_128x64``
     - ``wclk``, ``wen``, ``waddr`` (7), ``wdata`` (64), ``rclk``, ``ren``,
       ``raddr`` (7), ``rdata`` (64). Registers at every pin on its own
       clock; read data three ``rclk`` cycles after the request.
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_mode``, ``gated_clk``. An ICG cell; the
       clock runs while ``enable`` or ``test_mode`` is high.
   * - ``sync_bit``
     - ``clk``, ``d``, ``q``. Two flops, no reset, for a level or a toggle
       from another domain.
   * - ``reset_sync``
     - ``clk``, ``rst_async_n``, ``test_mode``, ``rst_n``. Synchronizes the
       release of a port reset over three flops; in test mode ``rst_n``
       follows the pin.
