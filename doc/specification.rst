amravati-tex specification
==========================

amravati-tex is the cube-map anisotropic footprint sampler of one shader
cluster. It takes a footprint (a quad's centre direction and its x and y
derivatives, nine FP32 values), walks 1 to 16 bilinear probes along the
footprint's major axis, one probe per cycle, crossing cube seams where the
walk leaves a face, reads the texels through a 16 KB cache of eight SRAM
banks and returns one UNORM16 RGBA result per footprint, in request order.

The block is hardened flat as ``amravati_tex`` in ASAP7 at 1.0 GHz (SS,
0.63 V, 100 C) and signed off at SS and FF. The chip carries 96 copies.
Ports and registers are given in the interface notes (amravati-tex
interface, all sections). This document defines the function bit for bit,
the microarchitecture that carries it, and the floorplan and clocking.

Every result must equal the reference model's (model/) bit for bit. Where
this text and the model disagree, the model is wrong and is fixed.

.. contents::
   :local:
   :depth: 1


Number formats
--------------

We use the following fixed-point formats. All shifts of signed values are
arithmetic (floor), and "truncate" means toward zero on the magnitude.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - unit
   * - face coordinate ``u``, ``v``
     - 20-bit unsigned, in [0, 2^20 - 1]
     - 2^-20 of a face side
   * - step ``su``, ``sv``
     - 21-bit signed, magnitude at most 2^19 - 1
     - 2^-20 of a face side
   * - face-space derivative ``du``, ``dv``
     - 27-bit signed, magnitude at most 2^26 - 1
     - 2^-24 of a face side
   * - axis length
     - 28-bit unsigned
     - 2^-24 of a face side
   * - bilinear weight ``fx``, ``fy``
     - 8-bit unsigned
     - 2^-8 of a texel
   * - filtered channel
     - 24-bit unsigned, at most 255 x 2^16
     - 2^-16 of an 8-bit code

Faces are numbered as usual for cube maps: 0 = +X, 1 = -X, 2 = +Y, 3 = -Y,
4 = +Z, 5 = -Z.


Footprint setup
---------------

Setup turns the nine FP32 inputs into a footprint descriptor: the face and
centre, the probe count ``N``, the mip level, the step, and the two start
points of the walk. It accepts a footprint at most every second cycle.

Decoding
~~~~~~~~

Each input is split into sign ``s``, exponent ``e`` and fraction ``f``, and
given a significand ``M``:

- ``e = 0`` (zero or denormal): the value is zero, ``M = 0``. Denormals are
  flushed.
- ``e = 255, f = 0`` (infinity): ``M = 2^23`` with ``e = 255``, so an
  infinity acts as 2^128 and saturates wherever it goes.
- ``e = 255, f != 0`` (NaN): in the direction, the footprint is degenerate
  (below). In a derivative, the component is taken as zero.
- otherwise ``M = 2^23 + f``.

A component's magnitude key is ``K = e x 2^24 + M`` (zero for a zero).

Degenerate direction
~~~~~~~~~~~~~~~~~~~~

If any direction component is NaN, or all three are zero after flushing,
the footprint is degenerate: face 0, ``u = v = 2^19``, every derivative
``du = dv = 0``. The rules below then give ``N = 1``, a zero step and the
level for ``Lmin = 0``. A degenerate footprint still returns one result.

Major axis and face
~~~~~~~~~~~~~~~~~~~

The major axis is the direction component with the largest key. Equal keys
are resolved x before y before z. The face is ``2 x axis + s`` of that
component. Note that the key ignores the sign, so (1.0, -1.0, 0.25) selects
+X.

The face table gives the two in-face components ``sc`` and ``tc``. A minus
sign means that the component's sign is inverted. The derivative components
``dsc`` and ``dtc`` are taken from each derivative vector with the same
selection and signs. ``dma`` is the derivative vector's major-axis
component, inverted when the major component is negative, so that it is the
derivative of ``|ma|``.

.. list-table::
   :header-rows: 1

   * - face
     - major
     - ``sc``
     - ``tc``
   * - 0 (+X)
     - x
     - -z
     - -y
   * - 1 (-X)
     - x
     - +z
     - -y
   * - 2 (+Y)
     - y
     - +x
     - +z
   * - 3 (-Y)
     - y
     - +x
     - -z
   * - 4 (+Z)
     - z
     - +x
     - -y
   * - 5 (-Z)
     - z
     - -x
     - -y

Reciprocal and alignment
~~~~~~~~~~~~~~~~~~~~~~~~

With ``Mm`` and ``em`` the major component's significand and exponent:

- ``R = floor((2^47 - 1) / Mm)``, a 24-bit integer in [2^23, 2^24 - 1].
- A component ``c`` (significand ``Mc``, exponent ``ec``, sign ``sgn``) is
  aligned to the major component, with a scale ``k`` that is 0 but for
  large derivatives (below), as
  ``A(c) = sgn x floor(Mc x 2^(ec - em - k + 8))``.
  ``floor`` of a negative power of two is a right shift of ``Mc``. The keys
  of ``sc`` and ``tc`` do not exceed the major key, so for them
  ``|A| < 2^32``.

Face coordinates
~~~~~~~~~~~~~~~~

``qs = floor(|A(sc)| x R / 2^33)`` is the magnitude of ``sc / |ma|`` in
units of 2^-22 and lies in [0, 2^22 - 1]. ``Qs`` is ``qs`` with the sign of
``sc``. Then

``u = 2^19 + Qs_sign x floor(qs / 8)``, clamped to [0, 2^20 - 1],

and ``v`` likewise from ``tc`` (``qt``, ``Qt``). The clamp never acts with
these bounds. It is stated because a coordinate of 1.0 would read as 0, a
whole face away, so a direction on a cube edge or corner stays on its own
face's edge.

Face-space derivatives
~~~~~~~~~~~~~~~~~~~~~~

For each derivative vector (x and y), its three components ``dsc``,
``dtc`` and ``dma`` share one scale

``k = max(0, et - em - 3)``,

where ``et`` is the largest of their exponents as decoded (0 for a zero, a
denormal or a NaN, 255 for an infinity). Every component of the vector is
aligned with this ``k``, so ``|A| < 2^35`` for each of them. Then

- ``Es = A(dsc) - floor(Qs x A(dma) / 2^22)``, clamped to
  [-(2^35 - 1), 2^35 - 1].
- ``du' = floor(Es x R / 2^32)``, clamped to [-(2^26 - 1), 2^26 - 1].
- ``du = du' x 2^k``, clamped to [-(2^26 - 1), 2^26 - 1].

``dv`` follows from ``dtc``, ``Qt``, ``Et`` and ``dv'`` in the same way,
with the same ``k``. This is the derivative of ``(sc / |ma| + 1) / 2`` in
2^-24 of a face side. ``k`` stays 0 until a component reaches 8 to 16
times ``|ma|``.

These rules keep ``du`` and ``dv`` within 64 x 2^k of the exact
derivative of the decoded inputs, clamped to the same range, so they have
its sign wherever it lies further than that from zero. From ``k = 20`` on
this bound exceeds the clamp, so a nearly radial derivative (one along the
direction, whose exact ``du`` and ``dv`` are small) can give full-scale
``du`` and ``dv``.

Because the terms of ``Es`` share one scale, doubling a vector with
``k > 0`` (every component finite and normal) doubles its ``du`` and ``dv``
exactly until they clamp. A derivative that grows by powers of two, up to
an infinite one, therefore gives a footprint that only grows, and between
powers of two it grows to within the rounding above. Once both derivative
vectors clamp, ``Lmin`` is at least 2^26 - 1 and the level before the clamp
is ``SIZE_LOG2 + 2 + LOD_BIAS``, which is the coarsest level ``LMAX`` for
any ``LOD_BIAS`` of -2 or more.

Axis lengths, major axis and probe count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each derivative vector has the length
``L = max(|du|, |dv|) + floor(3 x min(|du|, |dv|) / 8)``. The x vector is
the major axis if ``Lx >= Ly``, else the y vector. ``Lmaj`` and ``Lmin`` are
the two lengths, and ``(dua, dva)`` is the major vector.

- ``Lmaj = 0``: ``N0 = 1``.
- otherwise ``N0`` is the smallest ``k`` in 1 to 16 with
  ``k x Lmin >= Lmaj``, or 16 if there is none (``Lmin = 0`` included).

``N = min(N0, MAX_ANISO)``, where ``MAX_ANISO`` is the register's value, in
1 to 16. ``N`` is therefore at least 1 for every input and register value.

Mip level
~~~~~~~~~

The level comes from the minor axis, rounded to nearest:

- ``Lmin = 0``: level 0.
- otherwise ``p = floor(log2(Lmin))``, ``r = 1`` if
  ``floor(Lmin x 2^(19 - p)) >= 741456``, else 0, and
  ``level = p + r + SIZE_LOG2 - 24 + LOD_BIAS``. For ``p`` up to 19,
  ``r = 1`` exactly when the minor length is at least sqrt(2) x 2^p, with
  741456 = ceil(sqrt(2) x 2^19). For larger ``p`` the floor drops low
  bits, so ``Lmin = 1482911`` (``p = 20``) gives ``r = 0`` although it
  exceeds sqrt(2) x 2^20.

The level is then clamped to [0, ``LMAX``] with
``LMAX = min(LEVELS - 1, SIZE_LOG2)``, and from release 1.2 raised to
the floor that ``MIN_LOD`` sets:

``level = max(level, min(MIN_LOD, LMAX))``

The floor never takes the level above ``LMAX``, and with ``MIN_LOD`` at 0
it changes nothing. The walker and the address unit use this level.

Step and start points
~~~~~~~~~~~~~~~~~~~~~

``su = sign(dua) x min(floor(|dua| / (16 x N)), 2^19 - 1)``, and ``sv`` from
``dva`` likewise. The step is below half a face on each axis, so one step
crosses at most one edge per axis.

For even ``N`` the half step is ``hu = sign(su) x floor(|su| / 2)``, and
``hv`` likewise.

The centre state is ``C = (face, u, v, orientation I)``. With ``step()`` as
defined under the walk below:

.. list-table::
   :header-rows: 1

   * - ``N``
     - first start point ``P1``
     - second start point ``P2``
   * - odd
     - ``C``
     - ``step(C, (-su, -sv))``
   * - even
     - ``step(C, (hu, hv))``
     - ``step(C, (-hu, -hv))``

Setup passes the walker both start points with their orientations. The
orientation of ``P2`` is composed with ``NEG`` (both mirrors, see below),
because the second half walks by ``-s``.


The walk
--------

Walker state and orientation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The walker holds ``(F, u, v, T)``: the face, the position and an
orientation ``T``. ``T`` is three bits (swap, mirror u, mirror v) and maps
the footprint's step ``(su, sv)`` into the current face:

``T(a, b)``: swap ``a`` and ``b`` if the swap bit is set, then negate the
first result if mirror u is set, and the second if mirror v is set.

``NEG`` is (0, 1, 1). Orientations compose as ``X o T`` (``T`` first):

- if ``X`` swaps: swap = ``T.swap xor 1``, mirror u = ``X.mu xor T.mv``,
  mirror v = ``X.mv xor T.mu``;
- else: swap = ``T.swap``, mirror u = ``X.mu xor T.mu``,
  mirror v = ``X.mv xor T.mv``.

One step
~~~~~~~~

``step((F, u, v, T), (wu, wv))`` with a face-space vector ``w``:

1. ``nu = u + wu``, ``nv = v + wv``, as signed sums.
2. ``nu < 0`` crosses the u-low edge, ``nu >= 2^20`` the u-high edge, and
   likewise for ``v``. These are the carry and borrow of the 20-bit adds.
3. With no crossing, the result is ``(F, nu, nv, T)``.
4. With one crossing, the crossed coordinate wraps (``nu mod 2^20``), and
   the entry of that face and edge in the edge table gives the neighbour
   face ``F'`` and a transform ``X``.
5. Corner rule: when both coordinates cross, the u edge is taken, and ``v``
   is clamped to the edge that it crossed (0 for v-low, 2^20 - 1 for
   v-high) before the transform.
6. The transform applies to the wrapped position ``(a, b)``: swap if
   ``X.swap``, then replace the first by its bitwise inverse if ``X.mu``, and
   the second if ``X.mv``. The bitwise inverse is ``2^20 - 1 - x``, so a
   mirror needs no second carry chain. The result is
   ``(F', a', b', X o T)``.

The corner clamp cannot be undone, so probe positions depend on the path.
The walk order below is therefore fixed.

Edge table
~~~~~~~~~~

The 24 entries are derived from the face table by unfolding the cube
across each edge. The transform is written as (swap, mirror u, mirror v).

.. list-table::
   :header-rows: 1

   * - face
     - u-low
     - u-high
     - v-low
     - v-high
   * - 0
     - 4, (0,0,0)
     - 5, (0,0,0)
     - 2, (1,0,1)
     - 3, (1,1,0)
   * - 1
     - 5, (0,0,0)
     - 4, (0,0,0)
     - 2, (1,1,0)
     - 3, (1,0,1)
   * - 2
     - 1, (1,0,1)
     - 0, (1,1,0)
     - 5, (0,1,1)
     - 4, (0,0,0)
   * - 3
     - 1, (1,1,0)
     - 0, (1,0,1)
     - 4, (0,0,0)
     - 5, (0,1,1)
   * - 4
     - 1, (0,0,0)
     - 0, (0,0,0)
     - 2, (0,0,0)
     - 3, (0,0,0)
   * - 5
     - 0, (0,0,0)
     - 1, (0,0,0)
     - 2, (0,1,1)
     - 3, (0,1,1)

Walk order
~~~~~~~~~~

The walker walks the first half from ``P1`` by ``+s`` and then the second
half from ``P2`` by ``-s``:

- first half: ``ceil(N / 2)`` probes. The first is ``P1``, and each next
  state is ``step(state, T(su, sv))``.
- second half: ``floor(N / 2)`` probes. The first is ``P2`` (with its
  orientation composed with ``NEG``), and each next state is again
  ``step(state, T(su, sv))``.

``N`` probes take ``N`` cycles while the cache accepts them. A footprint
FIFO of two entries between setup and walker lets the walker start a
footprint in the cycle after the previous one ends.


Texel addressing
----------------

A probe is ``(F, u, v, level L)``. With ``s = SIZE_LOG2`` and
``sl = s - L``, the level is ``2^sl`` texels on a side.

- ``X = u x 2^sl - 2^19`` (signed, in 2^-20 texel), ``x0 = X >> 20``,
  ``fx = (X >> 12) mod 256``.
- Taps ``xa = clamp(x0, 0, 2^sl - 1)`` and ``xb = clamp(x0 + 1, 0,
  2^sl - 1)``. ``y0``, ``fy``, ``ya`` and ``yb`` follow from ``v``.

Taps are clamped to the face, and no tap is taken from a neighbour face.
The tag-bank and bank claims below rest on this.

Lines
~~~~~

A line is 8 x 8 texels of one face and level, 256 bytes, with texels in
RGBA8 (R in the low byte). For a texel ``(x, y)``:

- tile ``tx = x >> 3``, ``ty = y >> 3``; tiles per row
  ``TR = 2^max(sl - 3, 0)``.
- level offset ``LO(L) = sum over k < L of 4^max(s - k - 3, 0)`` lines.
- line address ``= FACE_BASE[F] + LO(L) + ty x TR + tx``, modulo 2^32, in
  units of 256 bytes (bits 39:8 of the byte address).

Tags
~~~~

The 64 lines are held in four tag banks, each of 4 sets of 4 ways. A
line's tag bank is ``{ty[0], tx[0]}``, so the up to four lines of a quad
use four different tag banks. Its set is

- ``set[0] = tx[1] ^ tx[3] ^ ty[2] ^ F[0] ^ F[2] ^ L[0]``
- ``set[1] = tx[1] ^ tx[2] ^ ty[1] ^ ty[3] ^ F[1] ^ L[1]``

A run of four tiles of one face and level that lies within one block
aligned to its span (4 x stride) reaches all four sets at a stride of 2
along x, y or either diagonal, and at a stride of 4 along x or y. At a
stride of 4 along a diagonal it reaches two (tiles (0,0), (4,4), (8,8) and
(12,12) fall in sets 0, 3, 3 and 0). The tag is the full 32-bit line
address. A slot is ``{tag bank, set, way}``, 6 bits.

Banks
~~~~~

Texel ``(xi, yi)`` of a line (``xi = x mod 8``, ``yi = y mod 8``) lives in
bank ``{xi[2], yi[0], xi[1]}`` at word address ``{slot, yi[2:1]}``, in the
low half of the 64-bit word when ``xi[0]`` is 0. Any 2x2 quad then reads
at most four distinct banks, each at most once.

A line's fill arrives as eight 256-bit beats. Beat ``r`` carries texel row
``r``, texel ``xi`` at bits ``32 xi + 31 : 32 xi``. Word ``k`` of a beat
(bits ``64 k + 63 : 64 k``) belongs to bank ``{k[1], r[0], k[0]}``. An
even beat is held in a register and written together with the following
odd beat, rows ``2j`` and ``2j + 1`` into all eight banks at ``{slot, j}``.


Filter and accumulator
----------------------

For each channel (R, G, B, A, the bytes of a texel from low to high):

``Fc = (256 - fx)(256 - fy) T(xa, ya) + fx (256 - fy) T(xb, ya)
+ (256 - fx) fy T(xa, yb) + fx fy T(xb, yb)``

The accumulator sums ``Fc`` over the footprint's ``N`` probes
(``S < 2^28``) and returns

``out = RNE(S x 257 / (2^16 x N))``

in UNORM16, rounding to nearest with ties to even. The factor 257 is
65535 / 255, so an all-ones texel gives 65535 exactly. The result word is
``{A, B, G, R}`` with R in bits 15:0.


Cache and fills
---------------

The cache is read-only. Its rules are:

1. A probe is looked up in the four tag banks in one cycle and granted in
   the next. The grant of the probe ahead is forwarded into the lookup
   behind it, so a line that it allocates is seen as pending, and a way
   that it replaces is seen as a miss. The tag stage
   grants a probe whole or not at all: only when the miss queue has a free
   entry, every missing line has a way with a zero reference count in its
   set, and the fill request and fill tracking FIFOs have room for all of
   the probe's misses. Reference counts, allocations and FIFO pushes are
   committed only in the cycle of the grant, so a stalled probe changes no
   state.
2. A miss takes the first way with a zero reference count, searching from
   its set's round-robin pointer, writes the tag at once with the line
   pending, and queues one fill. The pointer then moves past that way.
3. A probe that finds its line pending waits for that fill and issues none.
4. A granted probe adds one to the reference count of each line it uses,
   and the count drops by one at its bank read. A line with a non-zero
   count is never replaced.
5. Fills return in request order, eight beats a line. A line stops being
   pending when its last pair has been written. The miss queue is a FIFO
   of ``MISS_QUEUE_DEPTH`` probes, counting its head register. Its head is
   read from the banks when none of its lines is pending and, for a
   footprint's last probe, when the accumulator holds a free result
   credit.
6. A pair write has priority on the banks. A read that meets one waits
   one cycle. Fills therefore take the banks every other cycle at most.
7. ``fill_data_ready`` is high whenever the block is out of reset.

The cache models (amravati-tex cache models, all sections) checked these
rules and fixed the following details, which the RTL keeps:

- The grant is decided on the state at the clock edge. A pop or a count
  going down in the same cycle frees nothing for it.
- Tag, valid and pending bits are written at the grant edge, and the
  lookup of the next probe sees them (the RTL forwards them to its lookup
  stage).
- Both fill FIFOs are pushed in the same tag-bank order and hold at
  least four lines each, so that a probe with four misses can be granted.
- Reference counts reach ``MISS_QUEUE_DEPTH``.
- A pending line is always referenced, so an empty tag stage and queue
  mean that no fill is outstanding.

Hits do not wait for the queue depth, so one probe per cycle is sustained
while taps hit. A miss stalls the walker only once ``MISS_QUEUE_DEPTH``
probes are in flight.


Sampler state and the update sequence
-------------------------------------

Sampler state is written over AXI4-Lite on ``clk_cfg`` and read by the
core from a shadow copy on ``clk_core``. It is every RW register:
``SIZE_LOG2``, ``LEVELS``, ``MAX_ANISO``, ``LOD_BIAS``, ``MIN_LOD`` and the
six face bases. One update sequence serves a
state write, the invalidate command, the release of ``rst_core_n`` and the
release of ``rst_cfg_n``:

1. The core holds ``req_ready`` low.
2. It waits until no footprint is in setup, walker, cache, filter or
   accumulator. Results already in the result FIFO may stay there.
3. It copies the state into the shadow copy, and for an invalidate or a
   reset clears every valid bit. This is safe because every reference count
   is zero once drained.
4. It reports the sequence finished and raises ``req_ready`` again. When
   a release of ``rst_cfg_n`` is owed (below), that release's sequence
   starts at once from step 2 instead, with ``req_ready`` still low.

The handshake between the AXI4-Lite slave and the sequence is held by the
core, and a ``clk_cfg`` reset does not clear it. The release of
``rst_cfg_n`` is latched in the core as a request of its own once the core
has seen it, and is owed until a sequence serves it. It stays owed when a
second ``rst_cfg_n`` pulse begins before its sequence can start, for
example while a write's sequence drains. The two sequences then run back
to back with ``req_ready`` low between them, and the release's sequence
copies the state registers (their reset values while the second pulse
lasts) and clears every valid bit. A sequence serves every release seen by
the time it starts, and a release seen later gets a sequence of its own.
The slave accepts no write until the core reports that the sequence of the
last release has finished. A write is answered (B) only after a sequence
that started after the write's data reached its register has finished. A
footprint accepted after the B response therefore uses the new state, and
one accepted before the core held ``req_ready`` low uses the old state.

The exact cycle counts and the minimum reset lengths are given in the
interface notes (amravati-tex interface, Update sequence timing and
Resets).


Idle status
-----------

From release 1.4, ``STATUS`` bit 1 (``IDLE``) tells the cluster's power
manager that the block holds no work, so that it can stop ``clk_core``. It
exists on the compact derivative's idle-status ECO
(``amravati_tex_compact_idle``) only. Every other level and release reads 0
at bit 1.

The bit is the flop ``status_idle_q`` in the update sequence's unit
(``tex_cfg_update``), on ``clk_core`` with no clock gate. At every
``clk_core`` edge it loads 0 while the synchronized core reset is
asserted, and otherwise 1 exactly when all of the following held in the
cycle before that edge:

- ``pipeline_idle``: setup, walker, address unit, cache, crossbar, filter
  and accumulator are not busy. The cache counts its tags, miss queue and
  fill unit, so a fill request waiting or a line with beats still to come
  keeps it busy.
- No result waits at the result port (the accumulator's ``res_valid``). A
  result in the accumulator's queue always has one at the head.
- No update sequence is pending or running in the core (``core_busy``: the
  sequence is not idle, or one is pending after the release of a core or a
  configuration reset).
- The slave has requested no write of the core (``request_q``), and holds
  no write that it has taken on ``AW`` or ``W`` and not yet executed
  (``aw_held`` or ``w_held``).

A write to any address therefore makes ``IDLE`` 0 from the ``clk_cfg``
edge that takes its ``AW`` or ``W`` until its sequence has finished. A
write that starts no sequence (to ``STATUS`` or an unmapped address) makes
it 0 only until it executes.

A read of 0x004 returns ``status_idle_q`` and not (``core_busy`` or
``request_q``) at bit 1, and ``core_busy`` or ``request_q`` at bit 0
(``UPDATE_BUSY``) as before. The slave's request reaches ``core_busy`` one
edge late, so without the request term and this gate a read could return
``IDLE`` = 1 beside a pending update (amravati-tex design review, Review
of the idle-status ECO plan, I1). No word reads ``IDLE`` and
``UPDATE_BUSY`` together. Every other register and bit is unchanged, and a
write to ``STATUS`` still changes nothing and answers ``OKAY`` at once.

The read data register loads at the ``clk_cfg`` edge that completes the
``AR`` handshake. ``status_idle_q`` then holds what it loaded one
``clk_core`` edge earlier, from the registers as they stood after the
previous ``clk_cfg`` edge. ``IDLE`` in a read therefore shows the block as
it was after the ``clk_cfg`` edge before the handshake, a latency of one
``clk_cfg`` edge or two ``clk_core`` edges, while ``UPDATE_BUSY`` is
sampled at the handshake edge itself, as in release 1.3. The interface
notes give the rule in edges for the testbench (amravati-tex interface,
Idle status).

Through the resets:

- ``rst_core_n`` alone: ``IDLE`` reads 0 from the first ``clk_core`` edge
  of the core reset, with the latency on top, through the reset and until
  the update sequence after the release has finished, which counts as
  pending. ``clk_core`` runs during a core reset, as its minimum length
  already requires.
- ``rst_cfg_n`` alone: the slave takes no read during the reset, and
  ``status_idle_q`` is not reset by it. The sequence after the release is
  pending (``core_busy``), so ``IDLE`` reads 0 until it has finished.
- Both together: both of the above.

The flop takes the synchronized core reset in its D cone, as one more
gate in the logic that feeds it. The block's scan flops have no reset pin,
and every flop but the synchronizers' takes the synchronized reset
synchronously. A flop without the reset term would keep 1 for one edge
into a core reset, against the rule above and the four-state reset check
(review item I4).

``IDLE`` says nothing about requests not yet accepted at the request port.
A request presented in the cycle after ``IDLE`` reads 1 is accepted as
usual, so the power manager must hold requests off before it reads
``IDLE`` and until it has stopped ``clk_core`` (review item I5; integration
notes, Idle-status ECO).

The path from ``status_idle_q`` to the read data register runs from
``clk_core`` to ``clk_cfg`` and is timed as a synchronous path like the
existing state paths. A single status bit gets no clock gate, because a
gate for one flop costs more than it saves, and the floorplan check counts
the flop as ungated. With the pipeline drained, every other output equals
release 1.3's bit for bit.


Microarchitecture
-----------------

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``tex_setup``
     - request register, FP32 decode, major axis, reciprocal, projection,
       derivatives, lengths, probe count, level, step, start points
   * - ``tex_seam_step``, ``tex_edge_table``
     - one step with seam crossing; the 24-entry edge table
   * - ``tex_walker``
     - footprint FIFO and the probe loop
   * - ``tex_addr``
     - taps, weights, line addresses, tag banks and sets, bank addresses
   * - ``tex_tags``
     - 64 tags in flops, pending bits, reference counts, allocation, grant
   * - ``tex_miss_queue``
     - FIFO of granted probes, head release
   * - ``tex_fill``
     - fill request FIFO, fill tracking FIFO, beat pairing, bank writes
   * - ``tex_banks``, ``tex_sram_256x64``
     - eight banks behind a wrapper of ``fakeram_256x64``
   * - ``tex_crossbar``
     - eight banks' words to the quad's four texels
   * - ``tex_filter``
     - bilinear filter
   * - ``tex_accum``
     - sum of ``N`` probes, division by ``N``, rounding, result FIFO
   * - ``tex_cfg``
     - AXI4-Lite slave and sampler state on ``clk_cfg``, shadow copy and
       update sequence on ``clk_core``
   * - ``tex_clock_gate``, ``tex_reset_sync``
     - wrappers of the ICG cell and of the reset synchronizer

The walker loop closes in one cycle: the 20-bit adds, the edge test on
their carries, the edge-table select, the corner clamp, the swap and
mirror, and the orientation compose. The current face's four table entries
and the oriented step are ready at the start of the cycle, so only the
select by the carries sits behind the adds.


Floorplan and clocking
----------------------

Sizes
~~~~~

The first synthesis at ``MISS_QUEUE_DEPTH`` 8 gave 13,251 um2 of cells
and banks (5,618 um2 of it the eight banks). At the starting utilization of
54% and an aspect of 1.5:1 the core is 191.862 x 127.98 um (3553 sites,
474 rows), and the die adds 1.08 um on each side for the pins. Depth 8 was
chosen because 8, 12 and 16 gave 49,505, 50,558 and 51,906 synthesized
cells, and placement adds about 2,700 more.

The die is 194.022 x 130.14 um (25,250 um2). From RTL freeze on the
specification limits the die to at most 25,300 um2, so this outline stays
fixed and later changes must fit it.

The derivative scale in setup, added after the freeze, brought synthesis to
50,956 cells and 13,350.5 um2 of cells and banks (run 11), which starts
the fixed core at 54.4%.

The banks stand in one row along the north edge, flush with the core's
edges, because a row piece under 14 um beside a macro gets no tap. The row
is four mirrored pairs (MY left of R0), each sharing one pin channel:

- 8 banks of 16.72 um = 133.76 um
- 3 gaps of 2.16 um between back-to-back pairs = 6.48 um. Abutting banks
  left their M1 to M4 obstructions a rounding apart and broke the spacing
  rules.
- 4 channels take the rest, (191.862 - 133.76 - 6.48) / 4 = 12.9 um,
  above the plan's 10 um.

The banks are 42 um tall, so 84 um of rows remain below them. Pair ``k``
holds banks ``{k[1], 0, k[0]}`` and ``{k[1], 1, k[0]}``, and fill data word
``k`` enters above it. Request pins start below the bank row on the west
edge, result pins below them. Fill pins are on the north edge, and AXI4-Lite,
clock, reset and scan pins on the south, with the clocks in the middle.

Timing budgets
~~~~~~~~~~~~~~

- A ``clk_core`` cycle is 1000 ps, less 30 ps of uncertainty and 5% of
  derate on the path, so about 920 ps of logic and wire remain per stage.
  The walker loop was estimated at 750 to 820 ps at SS in LVT.
- A bank read takes 218 ps in the typical view, 240 ps with the 10%
  derate, and the crossbar registers in the same cycle.
- Port budgets count from the mean clock arrival. An input with 450 ps
  outside leaves about 520 ps to its register after uncertainty.
- Insertion delay is budgeted at 350 ps on ``clk_core`` and 420 ps on
  ``clk_cfg`` with 80 ps of skew. The tree is built from the south pins, and
  the bank clock pins hang on the register tree, one buffer per bank at the
  mouth of its channel, so that banks and registers are balanced.
- Every bank input needs 50 ps of hold, so the bank clocks must not arrive
  late against the registers that drive them.
- The block keeps 8 ps of hold slack of its own at SS and FF in both
  modes, on top of the 8 ps of hold uncertainty, after extraction. A block's
  hold reads 4 to 6 ps worse in a flat timing of the top than alone, because
  the top's clock and the neighbours' wires differ from the block's own
  boundary model, and the top team must not have to repair hold inside the
  block. The layout repairs hold to 12 ps on its own extraction of the routed
  wires, which read hold up to 3.3 ps better than the sign-off's extraction.

Power
~~~~~

The limit of 3% of 0.7 V is 21 mV per rail, with every bank counted at
4 mW. The drop is computed at 0.7 V; against the 0.63 V of SS the same 3%
is 18.9 mV. The grid has M1 and M2 rails, M5 and M6 straps, M7 straps under the
M8 and M9 mesh, and a macro grid of M5 and M6 straps over each bank. The
block's supply pins are on M9.

Speed grade 1.1 GHz
~~~~~~~~~~~~~~~~~~~

The block has a second speed grade for the cluster's faster bin. It is the
same RTL, hardened again with ``clk_core`` at 909 ps and ``clk_cfg`` at
1818 ps, in the same die with the same pins, pin order, bank places and
supply pins, so that the top can take either grade's abstract. Make's
``SPEED_GRADE`` selects it (``1g1``; the default ``1g0`` is the released
1.0 GHz block), and its sign-off level is ``amravati_tex_1g1``.

The partitions across every functional port move to the same grade, so
each functional port budget keeps its share of the period, rounded to the
picosecond. Scan shift stays at 100 MHz, so shift mode keeps the released
budgets. The reset pins are bounded by one period of their own clock, so
that a falling reset still closes every ready before the next edge.

.. list-table::
   :header-rows: 1

   * - item
     - 1.0 GHz
     - 1.1 GHz
   * - ``clk_core``, ``clk_cfg`` period
     - 1000, 2000 ps
     - 909, 1818 ps
   * - request in, ``req_ready`` out (45%)
     - 450 ps
     - 409 ps
   * - result out, ``res_ready`` in (40%)
     - 400 ps
     - 364 ps
   * - fill request out, ``fill_req_ready`` in (50%)
     - 500 ps
     - 455 ps
   * - fill data in, ``fill_data_ready`` out (55%)
     - 550 ps
     - 500 ps
   * - AXI4-Lite each way, against ``clk_cfg`` (40%)
     - 800 ps
     - 727 ps
   * - ``rst_core_n``, ``rst_cfg_n`` (``set_max_delay``)
     - 1000, 2000 ps
     - 909, 1818 ps
   * - bank power at full rate
     - 4 mW
     - 4.4 mW

Uncertainty, derates, the 8 ps of own hold margin, insertion delay and
skew, the SLVT share, IR drop and the throughput per cycle are as at
1.0 GHz. At 909 ps a stage has about 835 ps of logic and wire after
uncertainty and derate, 85 ps less than at 1.0 GHz. The released layout
timed at the grade's clock missed setup by up to 54 ps, only on register
paths inside the walker, setup and accumulator units and by under 30 ps
in the filter and address unit. Synthesis of the grade therefore gives
those three units' registers extra setup margin, so that their adds,
subtracts and products get wider carry networks. The margin is 30 ps from
release 1.7: with 40 ps, synthesis of that release's RTL built 1.4% more
area and the starting utilization passed 56%. The grade's cells
may grow by at most 5% over 1.0's, because the core is fixed and placement
must stay within the floorplan's utilization.


Compact derivative
~~~~~~~~~~~~~~~~~~

``amravati_tex_compact`` is the block for chips that need the sampler in
less area. It carries release 1.2's function (the released RTL with the
minimum-level ECO's patch, ``MISS_QUEUE_DEPTH`` 8) at 1.0 GHz, laid out
afresh in a smaller outline with its own pin and bank places and spare
cells for later metal-only fixes. Make's ``DERIVATIVE=compact`` builds it
under build/compact from the ECO's patched copy, with the released 1.0 GHz
synthesis settings. Clocks, uncertainty, derates, port budgets, modes,
scan, the SLVT share, IR drop, insertion delay, skew and the block's own
8 ps of hold are the 1.0 GHz block's. The released block's outline and its
starting utilization of 54% stay as they are; the derivative's 60% below
is its own figure.

The outline follows from the synthesis and the bank row:

- The patched copy's synthesis gives 51,323 cells (11,996 registers) and
  13,370.7 um2 of cells and banks, 5,617.9 um2 of it the banks.
- The banks must stay one row of four mirrored pairs, so that the
  crossbar and fill paths keep the data flow. With 2.16 um between pairs
  and channels of at least 10 um that takes a core of at least
  4 x (2 x 16.72 + 10) + 3 x 2.16 = 180.24 um. Narrower, the bank script
  falls back to two rows of two pairs, 84 um of the core's height.
- We take 183.006 um (3389 sites), which leaves channels of
  (183.006 - 133.76 - 6.48) / 4 = 10.69 um. With the released pin margin of
  1.08 um a side the die is 185.166 um wide, and the specification's limit
  of 23,000 um2 then allows 452 rows (122.04 um). The die is
  185.166 x 124.2 um (22,997.6 um2, 9% under the released 25,250 um2), the
  core 183.006 x 122.04 um (22,334 um2, 1.50:1).
- The cells and banks of the synthesis fill 59.9% of the core (60.4% by
  the cells' LEF outlines, which the floorplan check counts). The
  derivative's window is 60 +/- 2% at the start and 60% to 67% at global
  placement, where taps, port and scan buffers and the spare cells come
  on top. The released block keeps 54 +/- 2% and 54% to 60%.

The banks stand flush with the north edge, from 81.12 um up. The channels
lose 4 um to the halos, and a row piece under 14 um gets no tap, so they
hold no rows. Every cell therefore sits in the 289 rows under the banks,
183.0 x 78.0 um (14,280 um2), against 191.9 x 84.0 um in the released
block. Cells fill 63.9% of these rows at global placement, spare cells
included (the released block 55.9%), and 66.8% in the final layout. The
placement density setting is 0.70 (0.65 released).

We kept the planned outline after one placement trial at it (run 29,
without spare cells): setup at SS after the tree and repair read +27.0 ps
at global routing (the released block +25.8 ps), with scan, clock gates,
OCV and uncertainty in, and global routing ended without overflow at
20.5% of the tracks used. The trial left timing as it was in the released
block, not better. A die of 22,500 um2 leaves 283 rows under the banks,
which the cells would fill to 65.5% at global placement and 68% at the
end before the spare cells, over the density that the released flow and
its hold stage were tuned at, and with less room for the spare cells and
a later fix. A smaller die than
23,000 um2 was therefore not taken.

The floorplan is the released one, scaled, and the released scripts build
it by query: the bank row along the north edge with fill data above its
pairs, the crossbar below it, then tags, miss queue and fill control,
address generation and the walker, setup by the request pins on the west
edge and the filter and accumulator by the result pins, the configuration
slave by the AXI4-Lite pins on the south edge and the clocks in the middle
of that edge. Every pin keeps its edge, layers and order along the edge.
The grid, the clock trunk to the bank row and the eight chains with their
``clk_cfg`` segment and lockup latch are as released.

Spare cells
^^^^^^^^^^^

The derivative carries 896 spare cells (101.7 um2, 1.5% of the placed
cells), sized from release 1.2's change of 8 flops, about 130 logic cells
(101 of them in the configuration slave) and 6 to 11 hold cells. They are
created after global placement and the scan stitch, so that the placer
puts the design's cells where timing wants them and the chains are built
without them, and detailed placement then legalizes them with the other
cells in place. Every name starts with ``spare_``.

.. list-table::
   :header-rows: 1

   * - group
     - where
     - cells
   * - grid, 36 groups
     - 9 x 4 over the rows, 20.3 x 19.5 um apart, so that every placed
       cell lies within 14.4 um of one
     - 2 scan flops (SDFHx1), 2 INVx1, BUFx2, 2 NAND2x1, 2 NOR2x1,
       AOI22x1, OAI22x1, HB1xp67; 2 tie cells
   * - pool, 4
     - at the centroid of one control area's cells: configuration slave
       and update sequence, tags and fill control, walker and edge table,
       setup's level and count stages (``s16`` to ``s18``)
     - 4 SDFHx1, ICGx1, 5 HB1xp67, 12 INVx1, 8 BUFx2, 12 NAND2x1,
       12 NOR2x1, 8 AOI22x1, 8 OAI22x1, 6 AO22x1, 5 OA22x2, 4 XOR2x1;
       13 tie cells

The library has no two-input mux, so a mux is built from an AO22 or an
AOI22 and an inverter. Each pool carries a change of up to 4 flops,
75 logic cells of its kinds, 5 hold cells and one clock gate, which is
about half of release 1.2's change. The grid groups within 20 um of an
area add 2 flops, 9 logic cells and a hold cell each, so release 1.2's
configuration slave change (4 flops, 101 logic cells) fits the
configuration pool and three neighbouring groups.

Every input is tied low by a tie cell of its own group, at most 16 inputs
a tie cell, and every output is left open. The logic cells and the tie
nets are kept from repair (dont_touch); the flops and the clock gate are
not, because a fixed flop stops the tree builder. The flops have their
clock, scan enable, scan input and data tied low, so they sit outside the
chains and every clock net, and the scan stitch, the floorplan check, the
scan shift simulation and the clock tree check skip ``spare_`` names and
say so. A fix that uses a spare flop takes its clock pin from the tie net
to the nearest leaf net of its group's clock or gated clock, its scan
enable to ``scan_en``, and splices it into the nearest chain between two
flops of the same clock, as the minimum-level ECO did (a ``clk_cfg`` flop
goes into chain 7's ``clk_cfg`` segment). Such a fix changes metal and
vias only.

A used spare keeps its ``spare_`` name, so the used spares stand in one
committed list (eco/status_idle.spares, named to each script by the
environment variable ``USED_SPARES``), which the scan stitch, the
floorplan check, the scan shift simulation, the clock tree check and the
spare-cell check all read. They skip only the spares
that are not on it: a used flop is stitched, shifted through its chain and
counted, and the spare-cell check counts the listed cells as used and
checks the rest as before (review item I2).

Idle-status ECO
^^^^^^^^^^^^^^^

``amravati_tex_compact_idle`` adds the idle status (Idle status above) to
the derivative as a metal-only ECO on its routed database, the first fix
made with the spare cells. Release 1.4 holds the five layouts of release
1.3, byte for byte, and this ECO.

The RTL, model and test changes are the patch eco/status_idle.patch, which
make applies after eco/minlod.patch to a copy, so rtl/ stays as it is. The
copy is synthesized with the derivative's settings, and that netlist is the
equivalence reference. Where its synthesis rebuilds a unit that the patch
does not change, as it rebuilt the face multipliers at release 1.2, the
reference keeps that unit's gates from the derivative's synthesis, so that
the sign-off's equivalence check can decide every register.

The start is the derivative's final database as ``make signoff
DERIVATIVE=compact`` rebuilds it (final DEF MD5
c746f8a023ea8860ed8a76351ee6fd15), read from build/compact. The ECO's
flow variant ``compact_idle`` writes its results, saved databases and views
under build/compact_idle, so that the start and release 1.3's views keep
their checksums (review item I3).

Every cell, fill cells included, keeps its master and place. No cell is
added, removed, resized, moved or given another threshold voltage, and only
metal and via shapes and the connections of cells change. The plan
estimated 1 flop, 3 to 12 logic cells and up to 2 hold delay cells. The
change takes 1 flop and 20 gates, because the derivative's netlist has no
net for ``pipeline_idle``: synthesis merged it into the enable of the
shadow copy's clock gate, together with the sequence state and the settle
count. The cone is therefore rebuilt from 13 nets of that enable's tree
that carry pipeline terms alone, and no hold delay cell was needed:

.. list-table::
   :header-rows: 1

   * - function
     - spare cells
   * - the idle cone: the 13 pipeline nets, the accumulator's head valid
       (``res_valid``), the synchronized core reset and ``w_held``, as four
       AND4 groups of two NAND2 and one NOR2 each and an AND of the groups
       (NAND2, NAND2, NOR2), then with NOR(UPDATE_BUSY's source,
       ``aw_held``), which covers ``core_busy`` and ``request_q``, in an
       OA22 used as AND2
     - 10 NAND2 and 6 NOR2 of the grid groups and the walker pool, and one
       OA22 of the walker pool
   * - ``status_idle_q``
     - one spare scan flop of the configuration pool, its clock pin on the
       nearest ``clk_core`` leaf net of the ungated tree and its scan
       enable on the next flop's scan enable net, stitched into a
       ``clk_core`` run of a chain between two neighbours of the update
       unit, so that no chain gains a clock change or a lockup latch
   * - bit 1 at the read mux: ``status_idle_q`` and not bit 0's source
       (NOR2), the 0x004 decode (OA22 used as AND2), and an AO22 that ORs
       the two into the bit's other terms ahead of the read data register
     - one NOR2, one OA22 and one AO22 of the configuration pool
   * - hold
     - spare hold delay cells only (none needed)

The change is written as a script on the routed database
(flow/scripts/eco_idle.tcl). Each new function names the spare cell that
it takes, found by query as the nearest free spare of its kind to the pins
that it joins (the nearest pins of its input nets and the spares already
taken for its inputs), so that the existing nets gain short branches. Each
reconnected input leaves its tie net, the flop's clock, scan enable and
chain neighbours are connected, and the stage fails unless the spares that
it took equal the committed list. Only the changed nets are routed, on the
routed database, as a stage of its own with its database saved. A net
that loses a pin, and every new net, is routed again. A net that only
gains a pin keeps its wires and gets the branch, so that long nets keep
their upper layers. The limits let metal and vias of M1 to M7 change and
keep M8, V8 and M9. We aimed at M1 to M5 and their vias, with M6 and above
unchanged. The router moved no neighbouring net, but it took M6 for short
branches and some new nets, and M7 on one gaining net, so that aim was
missed. The run record gives the shapes changed on each layer and the
attempts. Hold is repaired with spare hold delay cells only, and no repair
command that adds or resizes cells runs.

The ECO's limits include the derivative's unchanged, add a ``[frozen]``
table that keeps the ports, pins, pin order, outline, base layers and
clock tree and the supply layers M8, V8 and M9, excepting the spare flop
that joins the clock tree as a new sink, and a goal of 0 added cells. Every target and own check of the derivative must hold on
the ECO layout, the spare-cell check and the clock checks at the new sink
included, and the hand-off views must give a footprint equal to the
derivative's.

32 KB derivative
~~~~~~~~~~~~~~~~

``amravati_tex_32kb`` is the block for the high-end chips, whose large
anisotropic footprints on big cube maps revisit more lines than 16 KB
holds. It doubles the texel cache to 32 KB, with eight ``fakeram_256x128``
banks (the same depth and timing view with 128-bit words, 16.72 x 84 um)
and 128 lines, at 1.0 GHz, with release 1.0's ports, pin edges and pin
order. It carries the latest function: the released RTL with the
minimum-level patch, the idle-status patch and the derivative's own cache
patch, applied in that order to a copy. Make's ``DERIVATIVE=32kb`` builds
it under build/32kb. Clocks, uncertainty, derates, port budgets, modes,
scan, the SLVT share, IR drop, insertion delay, skew and the block's own
8 ps of hold are the 1.0 GHz block's. Each bank counts 8 mW for the grid
and IR drop, because twice the columns are read per access. Results equal
the model bit for bit, since the cache size only decides which probes
miss.

Cache organization
^^^^^^^^^^^^^^^^^^

The 128 lines are held in four tag banks of 8 sets of 4 ways. The tag bank
is ``{ty[0], tx[0]}`` as released, so the up to four lines of a quad still
use four tag banks. A slot is ``{tag bank, set, way}``, 7 bits. Reference
counts, pending bits, the round-robin pointer of each set, the grant rules
and the miss queue of 8 probes are unchanged. The set is the derivative's
own function:

- ``set[0] = tx[3] ^ ty[2] ^ ty[5] ^ F[0] ^ L[2]``
- ``set[1] = tx[1] ^ tx[4] ^ ty[3] ^ F[1] ^ L[0] ^ L[3]``
- ``set[2] = tx[2] ^ tx[5] ^ ty[1] ^ ty[3] ^ ty[4] ^ F[2] ^ L[1]``

x and y enter in different orders, so that a diagonal run does not cancel.
The function meets this stride table, for every face and level:

.. list-table::
   :header-rows: 1

   * - run of 8 tiles at a stride of 2, 4 or 8 tiles
     - start
     - sets reached
   * - along x, y, the diagonal or the anti-diagonal
     - the run lies within one block aligned to its span (8 x stride)
     - 8
   * - along x or y
     - any
     - at least 4, no set holding more than 2 tiles
   * - along the diagonal or the anti-diagonal
     - any
     - no set holding more than 3 tiles

Eight sets from any start cannot be had at all three strides. A function
that puts every run of 8 tiles at a stride of 2 into 8 sets must repeat
every 16 tiles, and then a run at a stride of 4 visits only 4 of its
values. The table therefore asks for 8 sets from runs within an aligned
block and bounds the rest. The released function's ``set[1:0]`` sees only
``tx[3]`` of a stride-8 run, so such a run would reach four sets. A short
script checks the table on the model's set function (verification notes,
32 KB derivative).

Texel ``(xi, yi)`` of a line lives in bank ``{xi[2], yi[0], xi[1]}`` as
released, at word address ``{slot, yi[2]}``. Of the 128-bit word, the
64-bit half is ``yi[1]`` (half 0 in bits 63:0) and the texel within the
half is ``xi[0]``. A 2x2 quad then still reads at most four distinct
banks, each at one word and one half. Each bank's word is cut to the
quad's half by that bank's ``yi[1]`` in a half select beside the bank, so
the crossbar takes eight 64-bit words as released.

Fills
^^^^^

Beat ``r`` of a fill carries texel row ``r``. Word ``k`` of the beat goes
to bank ``{k[1], r[0], k[0]}``, half ``r[1]``, word address
``{slot, r[2]}``. The banks have no write mask, so a word is written
whole: beats ``4j`` to ``4j + 2`` are held in a 768-bit register and
written with beat ``4j + 3`` into all eight banks at ``{slot, j}`` in one
cycle. This group write has priority on the banks, and a read that meets
it waits one cycle, so fills take the banks one cycle in four at most. A
line stops being pending after its second group write. Rules 1 to 4 and 7
of the cache are unchanged, and rules 5 and 6 read with the group write in
place of the pair write.

The derivative's cache model (amravati-tex cache models, 32 KB
derivative) checked these rules and fixed the following details, which
the RTL keeps:

- The hold loads beats ``4j`` to ``4j + 2`` by the block's own beat
  counter and is empty after every group write, so it needs no valid
  bits.
- The group write is decided on the state at the clock edge, from a valid
  beat at the data port and the beat counter at 3 or 7. It writes group
  ``r[2]`` of the slot at the fill tracking head.
- The line stops being pending at the edge of its second group write,
  never at its first, and the tracking head is popped at the same edge.
- A probe that meets a group write is read in the next cycle if it still
  has its result credit. The next group write is at least four beats
  later, so a read never waits two cycles running.
- A miss takes neither a referenced way nor a pending one, as released.

When results flow freely, a read meets a first group write only with at
least four probes queued ahead of the filling line's probe, and a second
group write only with seven, at the full ``MISS_QUEUE_DEPTH`` of 8.

Capacity and throughput
^^^^^^^^^^^^^^^^^^^^^^^

The tag bank takes ``ty[0]`` and ``tx[0]``, so the lines of one tile row
(or column) use two tag banks, 64 lines. A footprint band one tile row
high therefore sees 16 KB, as the quad's tag-bank property requires. The
full 32 KB is reached by working sets of two or more tile rows and
columns in even counts.

The derivative keeps one probe per cycle on seam-crossing 16:1 footprints
and one isotropic footprint every two cycles. It adds one probe per cycle
on repeated passes of 16:1 footprints over a working set between 16 KB and
32 KB, after the first pass. The working set is an aligned rectangle of
whole tiles with even sides, at most 32 lines a tag bank and 4 a set
under the set function (bench case ``reuse``, figure
``reuse_probes_per_cycle``). Case ``reuse_row`` records the figure of a
band one tile row high, with no limit.

Outline and floorplan
^^^^^^^^^^^^^^^^^^^^^

The outline follows from the patched copy's synthesis with the released
1.0 GHz settings (run 47's, runs 42 to 47):

- 59,451 cells, 15,191 of them registers, and 20,352.9 um2 of cells and
  banks: 9,117.1 um2 of cells and 11,235.8 um2 in the eight banks. The
  plan had estimated 57,000 cells and 20,190 um2 from the compact
  derivative's synthesis. The cache changes came out at 8,128 cells over
  the compact derivative's 51,323, against the planned 5,500.
- At 54% and 1.5:1 the core is 20,352.9 / 0.54 = 37,691 um2, which snaps
  to 237.762 x 158.49 um (4403 sites, 587 rows). With the released pin
  margin of 1.08 um a side the die is 239.922 x 160.65 um (38,543.5 um2,
  under the limit of 42,000 um2).
- The banks must stay one row of four pairs along the north edge, so that
  the crossbar and fill paths keep the data flow. Each pair's channel
  carries 2 x 267 signal pins on M4 along 84 um, whose wires leave it
  southwards on M3, M5 and M7. These give 27.8, 20.8 and 15.6 tracks a
  um, about 46 a um after the grid's straps and a reserve of 25%, so the
  channel alone carries all 534 wires at 11.6 um. We take 12 um as the
  least channel, and one row then needs 4 x (2 x 16.72 + 12) + 3 x 2.16 =
  188.24 um of the core's width. The core is wider, so it is not widened.
  There is no two-row fallback: two rows of 84 um banks do not fit under
  the north edge, and the bank script stops with an error when one row
  does not fit.
- As released, the row spans the core's width, so the channels are
  24.38 um wide. Their 20.38 um row pieces between the halos are dropped,
  so every cell stands under the row. A row at the least channel with a
  strip of rows beside it (run 42) drew the banks' logic into the strip
  and its wires across the outer bank on M6, the only free horizontal
  layer over a bank, and global routing overflowed by 498.

The cells and banks of the synthesis fill 54.0% of the core (54.6% by the
cells' LEF outlines, which the floorplan check counts). The derivative's
window is 54 +/- 2% at the start and 54% to 61% at global placement, where
taps, port and scan buffers and the spare cells come on top; run 47 gave
58.8% there and 60.1% in the final layout.

The pairs are turned (R180 beside MX), with each bank's clock, address and
enable pins at the bottom of its edge, facing the rows below. A placement
and clock-tree trial decided it (runs 43 and 44, at SS with wires
estimated from the placement):

.. list-table::
   :header-rows: 1

   * - figure
     - turned pairs
     - released orientation (MY beside R0) with a 5.4 um strip of rows
       along the north edge
   * - bank clock slew; buffer to pin
     - 25.0 to 27.8 ps; 4.9 to 7.4 um
     - 26.1 to 30.6 ps; 5.0 to 8.1 um
   * - bank clock arrival
     - 219.8 to 258.3 ps
     - 268.7 to 310.6 ps
   * - worst read path (bank, half select, crossbar register)
     - +317.9 ps
     - +309.7 ps
   * - setup at global routing; overflow
     - +28.5 ps; 44
     - +12.4 ps; 1

The tree script's bank clock buffer stands within 8 um of the pin in
either orientation, so the slew that an unbuffered 84 um wire would give
did not arise in either. We took the turned pairs for the 52 ps less
insertion delay at the latest bank pin, against the limit of 350 ps with
the routed wires still to come, and for the 16 ps more setup. The turned
pairs' overflow lay at the channel mouths, where the half selects, the
fill hold register and the crossbar stand and the pins' wires turn into
the rows. A soft band 10 um high under the row's halo with the placement
density held to 50% took it to 1 (run 45), and global routing of the full
layout ended with none.

The rest of the floorplan is the released one, built by the released
scripts by query: fill data word ``k`` enters above pair ``k``, the
crossbar lies in the band below the row, then tags, miss queue and fill
control, address generation and the walker, setup by the request pins on
the west edge, which start below the row, the filter and accumulator by
the result pins, the configuration slave by the AXI4-Lite pins on the
south edge and the clocks in the middle of that edge. Every pin keeps its
edge, layers and order along the edge. The clock trunk runs about 160 um
to the bank row, and ``clk_core`` reached its latest pin at 240.2 ps at
SS in run 47.

Since release 1.6 a strip of rows runs between the north edge and the
bank row (``BANK_STRIP``, 3.24 um, so the row stands 3.24 um lower and
four rows lie between the edge and the banks' halo). It holds the input
port buffers: every fill input whose first cell lies below the row gets a
buffer within a few um of its pin, which then drives the wire across the
84 um banks from inside the block. Without it the top drives that wire
itself, and the block's timing model counts it twice (integration notes,
Ports outside the models' tolerance, 32 KB derivative). The strip's rows
are out of the database while global placement runs, so that the placer
works on the rows under the bank row as without a strip: an open strip
drew some 700 cells of the fill path (run 53), and a strip held at zero
density left 256 of them on the banks' edges (run 57). The rows under the bank row lose
3.24 um of height and the strip gives back 1.08 um, about 510 um2 of rows
in all, and the die, the outline derivation above and the starting
utilization stay as they are. In the same level the full adders between
the input ports and their first registers (11 of them, on
``fill_req_ready`` and ``res_ready``) are taken apart into a majority
gate, an inverter and two XOR gates each, because the model writer drops
the full adder's arcs from one output to the other. The spare cells keep
their grid under the bank row and add one line of groups in the strip.
Run 58 placed 68,083 cells, 260 of them port buffers in the strip and
1,064 spares, at 58.8% at global placement and 60.0% in the final layout,
and ``clk_core`` reached its latest pin at 257.0 ps at SS.

Run 47 placed 68,632 cells: the synthesis, 3,977 hold cells, the clock
tree, port and scan buffers, and 1,064 spare cells in 48 grid groups and
four pools, as on the compact derivative. That is 2,632 over the plan's
66,000, about the synthesis's excess over its estimate. The SLVT share is
9.70%.


Test
----

Every flop but the reset synchronizers' is a scan flop, on eight chains of
balanced length. ``scan_mode`` holds both synchronized resets released.
The clock gates' test enable is ``scan_en``, so the gates are open in
shift and follow their functional enables in capture, and faults in the
enable logic are observed. Each ``scan_out`` is ANDed with ``scan_en`` and
is constant in functional mode.
