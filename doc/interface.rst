amravati-tex interface
======================

The block has four stream interfaces (footprint request, result, fill
request, fill data), an AXI4-Lite slave for the sampler state, two clocks,
two resets and the scan ports. Every stream is valid/ready: a transfer
happens at a rising ``clk_core`` edge where both are high. A valid, once
high, stays high with its data unchanged until its transfer, outside a
reset, at inputs and outputs alike. Every port is
registered at the block's edge, and every ready and output valid comes from
a register, ANDed with the synchronized reset of its domain.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - south
     - core clock, 1.0 GHz
   * - ``clk_cfg``
     - in
     - 1
     -
     - south
     - ``clk_core`` divided by two, rising edges on every second
       ``clk_core`` rising edge, 50% duty cycle
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - south
     - configuration reset, active low
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - ``clk_core``
     - west
     - footprint handshake
   * - ``req_dir_x``, ``req_dir_y``, ``req_dir_z``
     - in
     - 32 each
     - ``clk_core``
     - west
     - centre direction, FP32
   * - ``req_ddx_x``, ``req_ddx_y``, ``req_ddx_z``
     - in
     - 32 each
     - ``clk_core``
     - west
     - derivative along screen x, FP32
   * - ``req_ddy_x``, ``req_ddy_y``, ``req_ddy_z``
     - in
     - 32 each
     - ``clk_core``
     - west
     - derivative along screen y, FP32
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - ``clk_core``
     - west
     - result handshake
   * - ``res_rgba``
     - out
     - 64
     - ``clk_core``
     - west
     - UNORM16 result, R in bits 15:0, then G, B, A
   * - ``fill_req_valid``, ``fill_req_ready``
     - out, in
     - 1, 1
     - ``clk_core``
     - north
     - line fill request handshake
   * - ``fill_req_addr``
     - out
     - 32 (bits 39:8)
     - ``clk_core``
     - north
     - line address; bits 7:0 of the byte address are zero and not carried
   * - ``fill_data_valid``, ``fill_data_ready``
     - in, out
     - 1, 1
     - ``clk_core``
     - north
     - fill beat handshake
   * - ``fill_data_beat``
     - in
     - 256
     - ``clk_core``
     - north
     - one texel row of a line, texel ``i`` in bits ``32i+31:32i``
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - 
     - 
     - ``clk_cfg``
     - south
     - AXI4-Lite slave, 12-bit address, 32-bit data, no protection bits
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - 
     - south
     - scan shift enable, scan mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - 
     - south
     - eight scan chains

The AXI4-Lite ports are ``axi_awvalid``, ``axi_awready``,
``axi_awaddr[11:0]``, ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``,
``axi_wstrb[3:0]``, ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``,
``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``, ``axi_rvalid``,
``axi_rready``, ``axi_rdata[31:0]`` and ``axi_rresp[1:0]``.

Footprint request
-----------------

A request carries nine FP32 values. Results return in request order, one
per request, whatever the values (NaN, infinity, zero and denormal inputs
included). The block accepts a request at most every second cycle, so
``req_ready`` is low in the cycle after each transfer.

Fill request and fill data
--------------------------

Each fill request asks for one 256-byte line. The fill data for the
requests must return in request order, eight beats a line, beat ``r``
holding texel row ``r``. The block never drops a beat. ``fill_data_ready``
is gated by the synchronized core reset, so with the ``rst_core_n`` pin high
between edges 0 and 1 it is high at every ``clk_core`` edge from edge 3.
The L1 shares the cluster's core reset, so no fill data returns for a
request issued before a core reset.

Registers
---------

All registers are 32 bits wide at 4-byte addresses. Other addresses
answer ``SLVERR`` (2'b10), writes to them change nothing and reads return
0. A write with some strobes low changes only the strobed bytes of the
value that a read would return. The whole merged 32-bit value is then
clamped to the field's range (unsigned, except ``LOD_BIAS``), so writing
0x10 to ``SIZE_LOG2`` gives 12.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - field and range
   * - 0x000
     - ``CONTROL``
     - W
     - 0
     - bit 0 ``INVALIDATE``: a write of 1 clears every cache line through an
       update sequence; reads return 0
   * - 0x004
     - ``STATUS``
     - R
     - 0
     - bit 0 ``UPDATE_BUSY``: an update sequence is pending or running.
       For a write that starts a sequence, bit 0 is 1 in every read whose
       ``AR`` handshake is from ``n + 4`` to the edge at which ``B``
       becomes valid, that edge included (edges as in Update sequence
       timing below).

       Bit 1 ``IDLE``: the block holds no work (Idle status below). From
       release 1.4, on ``amravati_tex_compact_idle`` only; every other
       level and release reads 0 at bit 1.

       Bits 31:2 read 0.
   * - 0x008
     - ``SIZE_LOG2``
     - RW
     - 0
     - bits 3:0, 0 to 12 (face of 1 to 4096 texels); larger values are
       written as 12
   * - 0x00C
     - ``LEVELS``
     - RW
     - 1
     - bits 3:0, 1 to 13; 0 is written as 1, larger values as 13
   * - 0x010
     - ``MAX_ANISO``
     - RW
     - 1
     - bits 4:0, 1 to 16; 0 is written as 1, larger values as 16
   * - 0x014
     - ``LOD_BIAS``
     - RW
     - 0
     - signed, -15 to 15, read back sign-extended; the 32-bit value written
       is taken as signed and clamped
   * - 0x018
     - ``MIN_LOD``
     - RW
     - 0
     - bits 3:0, 0 to 12, the lowest mip level; larger values are written
       as 12. From release 1.2; releases 1.0 and 1.1 answer ``SLVERR`` at
       0x018
   * - 0x020 + 4f
     - ``FACE_BASE0`` to ``FACE_BASE5``
     - RW
     - 0
     - bits 31:0, bits 39:8 of face ``f``'s byte base address

The reset values form a legal sampler: faces of one texel, one level,
isotropic filtering, no minimum level, all faces at address 0.

AXI4-Lite transactions
----------------------

The slave takes one write and one read at a time. ``AW`` and ``W`` may
arrive in either order or together. A write to a state register or to
``CONTROL`` starts an update sequence, and ``B`` is sent only when that
sequence has finished, so a write can take as long as the core takes to
drain. A write to ``STATUS`` changes nothing and answers ``OKAY`` at once,
and a write to an unmapped address answers ``SLVERR`` at once.
``axi_bresp`` and ``axi_rresp`` are ``OKAY`` (2'b00) or ``SLVERR``.

A read returns the registers' own values, including a write whose ``B`` is
still pending.

Update sequence timing
----------------------

The sequence is described in the specification (amravati-tex
specification, Sampler state and the update sequence). For the
testbench, the rules that matter are:

- A footprint whose transfer completes before the cycle in which the
  sequence starts uses the old state. Every footprint accepted after the
  write's ``B`` uses the new state.
- ``req_ready`` is low from the start of the sequence until the copy is
  done.
- After an invalidate, every line is fetched again on its next use.

The cycle counts below are in ``clk_core`` edges. Edge ``n`` is the later
of the ``AW`` and ``W`` handshakes of a write.

.. list-table::
   :header-rows: 1

   * - event
     - behaviour
   * - state write or invalidate
     - the register takes the new value at ``n + 2``: a read whose ``AR``
       handshake is at ``n + 4`` or later returns it, one at ``n + 2`` or
       earlier the old value. ``req_ready`` is held low from ``n + 3``,
       and footprints whose transfer completes at or before ``n + 3`` use
       the old state. The copy is made at the first edge from ``n + 6``
       after the pipeline has drained. ``req_ready`` may rise one edge
       after the copy, and ``B`` is valid from the next ``clk_cfg`` edge
   * - write with an idle pipeline
     - ``B`` valid after ``n + 8``, the next write accepted at ``n + 12``
       at the earliest
   * - write to ``STATUS`` or an unmapped address
     - ``B`` valid at ``n + 2``, no sequence
   * - release of ``rst_core_n`` alone (pin high between edges 0 and 1)
     - copy and clear at edge 6, first request transfer at edge 8. A
       waiting write is taken at the first ``clk_cfg`` edge from edge 10.
       A write taken while the pin is low, or whose sequence the reset cut
       short, is served by its own sequence after the release's, and its
       ``B`` follows that sequence
   * - release of both resets together (pins high between edges 0 and 1)
     - copies at edges 6 and 10, first request transfer at edge 12. A
       waiting write is taken at the first ``clk_cfg`` edge from edge 14

Idle status
-----------

``STATUS.IDLE`` is defined in the specification (amravati-tex
specification, Idle status). For the testbench, the block is idle in a
``clk_core`` cycle when all of these hold in it:

- every footprint transferred at the request port since the last core
  reset has had its result transferred at the result port
- no fill request waits at the fill request port, and every fill request
  transferred has had its eight beats
- no update sequence is pending or running
- the slave holds no write: a write counts from the ``clk_cfg`` edge that
  takes the first of its ``AW`` and ``W`` until the edge at which its
  ``B`` becomes valid, whether or not it starts a sequence

A ``B`` that the master has not yet taken does not count, nor does a read
in progress.

Let ``E`` be the ``clk_cfg`` edge at which a read of 0x004 completes its
``AR`` handshake. Outside a core reset, bit 1 of its data is 1 exactly when
the block was idle in the ``clk_core`` cycle that begins at the previous
``clk_cfg`` edge (``E - 2``) and bit 0 of the same read is 0. Bit 0 takes
the state of the cycle that begins at ``E - 1``, as in release 1.3. So
``IDLE`` has a latency of one ``clk_cfg`` edge, two ``clk_core`` edges, and
a read never returns ``IDLE`` and ``UPDATE_BUSY`` both 1.

Through the resets:

- ``rst_core_n`` alone: from the first ``clk_core`` edge ``F`` at which
  the pin is low, bit 1 is 0 in every read whose edge ``E - 1`` is ``F``
  or later, through the reset and until the update sequence after the
  release has finished. That sequence counts as pending, so the rule above
  gives 0 until it has finished. A read at ``E = F`` can still return 1.
- ``rst_cfg_n`` alone: the slave takes no read during the reset, and the
  core's idle state is not reset by it. The sequence after the release is
  pending, so bit 1 reads 0 until it has finished, and by the rule above
  it can read 1 only in a read whose edge ``E`` lies two ``clk_core``
  edges or more after the edge that ends that sequence.
- Both together: both of the above.

``IDLE`` says nothing about a request not yet transferred. A footprint
presented in the cycle after a read returns ``IDLE`` = 1 is accepted as
usual.

Resets
------

Each reset pin is synchronized in its own domain. It asserts at once and
releases after two edges of its clock. Minimum lengths:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles
     - the request register, setup, walker, tags (every line invalid, no
       line pending, all counts zero), miss queue, fill FIFOs and beat
       register, filter, accumulator, result FIFO, the shadow copy, the
       update sequence's state
   * - ``rst_cfg_n``
     - 4 ``clk_cfg`` cycles
     - the AXI4-Lite slave and the sampler state registers, which return to
       their reset values

- A ``rst_core_n`` pulse drops every footprint that has been accepted and
  has not yet been returned, and every outstanding fill. After the
  release, an update sequence copies the sampler state and clears the
  cache before ``req_ready`` first rises.
- A ``rst_cfg_n`` pulse aborts the AXI4-Lite transaction in progress (no
  ``B`` or ``R`` is sent for it) and returns the state registers to their
  reset values. Footprints keep flowing with the shadow copy that the core
  holds. The core latches the release as an update request once it has
  seen it, and that request's sequence copies the reset values and clears
  the cache even if a second pulse begins before the sequence can start.
  The slave accepts no write until that sequence has finished, and a
  sequence that was running at the reset finishes first. The cycle rule is
  given below.
- Both resets together give the same state as a ``rst_core_n`` pulse
  followed by a ``rst_cfg_n`` pulse.
- With both asserted, ``rst_core_n`` is released at the same edge as
  ``rst_cfg_n`` or before it. The bench covers only these orders, so a
  release of ``rst_cfg_n`` ahead of ``rst_core_n`` is not supported.
- No port accepts a transfer while its domain is in reset, including at
  the edge at which the reset pin falls.

Configuration reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

The core is not reset by ``rst_cfg_n``, so ``req_ready`` does not fall
when the pin falls, and footprints go on using the shadow copy. The core
acts on the release only. Edges below are ``clk_core`` rising edges, and
edge 0 is the first ``clk_cfg`` rising edge at which ``rst_cfg_n`` is seen
high at the pin after at least its minimum low time. ``clk_cfg`` rises at
the even edges. A footprint is transferred at an edge where ``req_valid``
and ``req_ready`` are both high.

Edge ``c`` is the copy. It is the first edge from edge 8 before which
every footprint accepted so far has reached the result FIFO. With
``res_ready`` held high, it is the edge at which the last of their
results is transferred, or edge 8 if that comes earlier.

.. list-table::
   :header-rows: 1

   * - edges
     - ``req_ready``
     - sampler state of a footprint transferred there
   * - from the fall of the pin to edge 5
     - as without the reset
     - old state
   * - 6 to ``c + 1``
     - low
     - none is transferred
   * - ``c``
     - low
     - the shadow copy takes the reset values and every cache line is
       invalidated
   * - from ``c + 2``
     - as without the reset
     - reset values

- No footprint is dropped. One accepted while the pin is low finishes
  with the old state like any other accepted up to edge 5.
- With an empty pipeline at edge 8, the copy is made at edge 8 and the
  first footprint can be transferred at edge 10.
- A write waiting at the slave is taken at the first ``clk_cfg`` edge from
  ``c + 4``.
- After the release, ``STATUS.UPDATE_BUSY`` reads 1 for a read whose
  address is taken at edge ``c + 1`` or earlier, and 0 from edge ``c + 2``
  on.

The table assumes that no write (an invalidate included) is outstanding
when the pin falls. For a write whose later handshake is at edge ``n``
(counted as in the update sequence table), the first ``clk_cfg`` edge
``L`` at which ``rst_cfg_n`` is seen low decides:

- ``L`` at or before ``n + 2``: the write is lost. No sequence runs, no
  ``B`` is sent and the register holds its reset value.
- ``L`` after ``n + 2``: the write's sequence runs, but its ``B`` is not
  sent. Its copy takes the written value if the copy edge is at or before
  ``L``, and the reset values otherwise. Footprints transferred after that
  sequence and up to edge 5 use this copy instead of the old state.
- If the write's sequence still runs at edge 5, the release's sequence
  starts right after its copy and ``req_ready`` stays low between the two.
  The second copy is made at least four edges after the first.

A release is served when the pin is still high after edge 4, because the
core sees it at edge 5 and latches it there. After a shorter high time the
block acts as if the pin had stayed low.

A latched release is served even if a second pulse begins before its
sequence can start (for example while a write's sequence drains). Its
sequence then follows the running one as above, copies the state
registers, which hold their reset values during the pulse, and clears
every cache line. A sequence serves every release that the core has seen
by the edge at which it starts, and a release seen later gets a sequence
of its own. The slave accepts no write until the sequence of the last
release has finished.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a probe reads a line while another line is filled into the same banks
     - the pair write goes first; the read waits one cycle
   * - two probes miss on one line
     - the first allocates the line and requests it; the second finds it
       pending and waits for the same fill
   * - two faces or levels whose lines overlap in memory (for example all
       face bases 0 after a reset)
     - a line address reached through two different sets is held and
       fetched once in each, so the L1 can see a second request for a line
       whose fill is still in flight; results are unaffected because the
       data is the same
   * - a probe needs a line that is pending
     - it waits in the miss queue until the line's last pair is written
   * - a fill beat arrives while the block is reading
     - the beat is accepted; an even beat is held, an odd beat is written
       with it at once
   * - a state write or invalidate while footprints are in flight
     - new requests are held, the footprints in flight finish with the old
       state, then the copy is made
   * - an AXI4-Lite read and write in the same cycle
     - both proceed; the read returns the value before the write
   * - a write while an earlier write waits for ``B``
     - the second write is not accepted until the first ``B`` is sent


32 KB derivative
----------------

``amravati_tex_32kb`` has release 1.0's ports and release 1.4's registers
(``MIN_LOD`` at 0x018 and ``STATUS.IDLE``), and every result is equal bit
for bit to the other levels'. The fill protocol is unchanged: each request
asks for one 256-byte line, its eight beats return in request order, and
``fill_data_ready`` rises after a core reset as at the 16 KB levels (Fill
request and fill data). What the ports see differently follows from the
cache of 128 lines:

- Fewer fill requests where a working set holds more than 64 and at most
  128 lines that the set function spreads evenly (specification, 32 KB
  derivative). A band of footprints one tile row high still sees 64
  lines. Which probes miss, and so the number and order of the fill
  requests, differs from the 16 KB levels for the same requests.
- A line is read no earlier than the cycle after its beat 7 is taken, as
  at the 16 KB levels. The beats are written in two groups of four, at
  beats 3 and 7, so a fill holds up a read in at most one cycle of four,
  against one of two at the 16 KB levels.
- The derivative's RTL adds no pipeline stage, so a hit takes as many
  cycles from request to result as at the 16 KB levels.

Where requests meet, the derivative's outcomes differ in these rows:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a probe reads a line while another line is filled into the same banks
     - the group write goes first; the read waits one cycle
   * - a probe needs a line that is pending
     - it waits in the miss queue until the line's second group write
   * - a fill beat arrives while the block is reading
     - the beat is accepted; beats 0 to 2 of a group are held, and beat 3
       is written with them at once
