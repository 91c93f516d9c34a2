amravati-tex verification
=========================

The block is verified at its ports by one self-checking testbench,
``tb/amravati_tex_tb.sv``, written from the specification and the
interface notes without reference to the RTL's internals. It instantiates
``amravati_tex`` with its default parameters and sees nothing but the
ports. Every result is compared bit for bit with the reference model's
value, in request order. The expected values are computed ahead of the
run by ``tests/gen_cases.py``, which imports the reference model
(``model/``) and writes one case file per run into ``tests/cases/``. The
bench reads its case file with ``$readmemh``, so it needs no DPI and
writes no file.

The unit benches under ``tests/unit/`` check single units against vectors
from the same model. They and the four-state reset check are described at
the end.

.. contents::
   :local:
   :depth: 1


Testbench
---------

The bench is built by Verilator (``--binary --timing``) and runs once for
each plusargs string. ``+test=NAME`` selects ``tests/cases/NAME.hex`` and
``+seed=N`` seeds the bench's own random generator, which sets only the
timing. ``+period_ns`` sets the ``clk_core`` period. ``clk_cfg`` runs at
twice that period with its rising edges on every second ``clk_core``
rising edge, as the cluster's divider gives it. Inputs change with
non-blocking assignments at the clock edge and outputs are sampled at the
edge, so the same bench runs on the RTL and on a zero-delay netlist.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - part
     - behaviour
   * - request driver
     - Presents the queued footprints in order. ``req_valid`` is raised
       with a set probability in each cycle and may fall again before the
       transfer. The data pins carry random values while ``req_valid`` is
       low. A gate can hold requests back until the next reset pin falls.
   * - result checker
     - Keeps one expected entry per accepted footprint and compares
       ``res_rgba`` with it at each result transfer. ``res_ready`` is
       random, or held low on command.
   * - L1 model
     - Accepts fill requests with random ``fill_req_ready`` and returns
       each line after a random latency, in request order, as eight beats
       of texel rows with random gaps. It can hold all fill data back. It
       flushes its queue while ``rst_core_n`` is low, because the L1
       shares the core reset.
   * - AXI4-Lite master
     - One write and one read at a time. ``AW`` and ``W`` go first in
       either order or together, with random delays. ``bready`` and
       ``rready`` are random. Responses and read data are checked against
       the model's register file. A transaction in progress when
       ``rst_cfg_n`` falls is abandoned.
   * - interpreter
     - Runs the case file: register writes and reads, footprints with
       their expected results, salt changes, drains, resets, holds of the
       result and fill channels, and figures.
   * - watchdog
     - Every wait is limited to 40,000 cycles and a run to ``+max_cycles``
       (400,000 by default). Either ends the run with ``BENCH FAIL``.

A run ends with ``BENCH PASS`` as its last line when no check failed, and
with ``BENCH FAIL`` otherwise. It stops at the twentieth error.

Port rules
~~~~~~~~~~

The bench checks these rules of the interface notes at every rising edge
from the first reset on:

- No transfer completes while a domain is in reset. While a pin is low,
  and at the first two edges of its clock after it rises, ``req_ready``,
  ``res_valid``, ``fill_req_valid`` and ``fill_data_ready`` (core) or
  ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready`` and
  ``axi_rvalid`` (configuration) must be low. This includes the edge
  right after the pin falls.
- ``fill_data_ready`` is high from the fourth ``clk_core`` edge after
  ``rst_core_n`` rises. The third edge is left free because a ready
  register reloads there.
- ``req_ready`` is low in the cycle after each request transfer.
- ``B`` and ``R`` come only for a transaction in progress, with the
  expected response and data.
- No line is requested again while its fill is outstanding. The case file
  enables this only while no two faces or levels share a line address,
  because the interface notes let such a line be held once in each set.
- ``scan_out`` is zero in functional mode.

Results in order follow from the checker's queue.

Update sequence and release timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With edge ``n`` the data handshake of a write to a state register or to
``CONTROL``, the bench checks the cycle counts of the interface notes
(amravati-tex interface, Update sequence timing):

- a footprint accepted at or before ``n + 3`` uses the old state, and one
  accepted later uses the new state;
- ``req_ready`` is low at edges ``n + 4`` to ``n + 7``;
- ``B`` comes no earlier than ``n + 10`` (valid after ``n + 8``), and for
  ``STATUS`` or an unmapped address no earlier than ``n + 2``;
- a read presented right after ``n`` returns the new value;
- after ``rst_core_n`` alone, with a request presented throughout, the
  first request transfer is at the eighth edge after the pin rises;
- after both resets released together, a write presented at once is
  taken no earlier than the twelfth edge;
- after ``rst_cfg_n`` alone, with edge 0 the first ``clk_cfg`` edge at
  which the pin is high again (amravati-tex interface, Configuration reset
  alone), ``req_ready`` is low at edges 6 to 9.

A ``rst_cfg_n`` falling at or before ``n + 3`` may stop the write before
it reaches the core, so the first two checks are dropped for that write.

Where the copy edge ``c`` after ``rst_cfg_n`` alone can be found from
the ports, the bench also checks that ``req_ready`` stays low up to
``c + 1`` and is high at ``c + 2``. That needs ``res_ready`` held high and
no write outstanding when the pin falls, and then ``c`` is the edge of the
last result of the footprints accepted before edge 6, or edge 8 if that
comes earlier. A case can also require a footprint to be presented at ``c + 2``,
so that one is taken at the first edge that ``req_ready`` allows.

We saw these checks fail on two copies of the RTL. With the release
reaching the update sequence one edge late, ``req_ready`` was high at edge
6 and the footprint taken there returned the old state. With ``req_ready``
raised one edge late after every copy, it was low at ``c + 2``, and the
first request after a core reset came at the ninth edge.

A case can also mark a ``rst_cfg_n`` pulse alone that falls while a
write's sequence is still draining, after ``n + 3``, with ``res_ready``
held high. The write's copy ``c_w`` is then the edge of the last result of
the footprints in flight when the pin falls, or ``n + 6`` if that is
later. When the write's sequence still runs at edge 5, the interface notes
(amravati-tex interface, Configuration reset alone) start the release's
sequence right after that copy and make its copy at least four edges
later, so ``req_ready`` can first be high at ``c_w + 6``. The bench
checks that:

- ``req_ready`` is low at every edge from the fall of the pin to
  ``c_w + 5``, so no footprint is accepted in that window;
- the first footprint accepted after ``c_w`` returns only after a fill
  request for line 0, issued after its acceptance, because the release's
  sequence has cleared the cache and line 0 is the only line of the reset
  state.

Its result and every other one are compared with the model as usual,
with the texels that the L1 holds when the line is fetched. The run fails
with a testbench error when the input is not the one meant: ``c_w`` at or
before edge 5, the pin not low again at ``c_w``, ``res_ready`` not held
high, or no footprint accepted after ``c_w`` by the end of the case. We
saw each of these fail on a case file changed to break it. We also ran
the bench on a copy of the RTL whose update sequence goes idle at the
write's copy while the pin is low again. Both checks failed there, with
``req_ready`` high at ``c_w + 2`` and ``c_w + 4``, and the footprints
taken there hit line 0 and returned its old texels.

Miss queue depth
~~~~~~~~~~~~~~~~

A miss stalls the walker once ``MISS_QUEUE_DEPTH`` probes are in flight
(amravati-tex specification, Cache and fills). ``test=cache`` checks both
sides of that rule at the design's own depth D, with the L1 model holding
every fill back after an invalidate. The lines requested are counted once
no request has come for 200 cycles.

- D - 1 isotropic footprints on one line A, then one on a line B. The
  first allocates A and the others find it pending, so they take queue
  entries and request nothing. B still finds a free entry, so exactly 2
  lines are requested.
- D footprints on A, then one on B. The queue is full and B waits, so
  exactly 1 line is requested.
- Each of the four strided 16:1 footprints misses one new line a probe and
  requests exactly min(16, D) lines.

The generator reads D from the parameter that ``amravati_tex`` passes to
``tex_cache`` in the RTL source, so the depth is set in one place. The
bench cannot read it itself, because it sees only the ports and the
gate-level runs use a flat netlist that has no parameters. Case files
generated for another depth fail these checks.

We saw the checks fail on two copies of the RTL. With the queue reporting
itself full one probe early, every strided footprint requested 7 lines and
the D - 1 case 1 line. With ``MISS_QUEUE_DEPTH`` set to 12 and the case
files left at 8, the strided footprints requested 12 lines and the D case
2 lines. After regenerating, the second copy passed with 12 and 1.

Derivative sweep
~~~~~~~~~~~~~~~~

``test=special`` ends with one sweep on each face. One derivative vector
(x on even faces, y on odd ones) grows from 2^0 to 2^40 times ``|ma|`` in
powers of two, and then becomes +infinity and -infinity in each of its
nonzero components. The other vector stays fixed at about a third of
``|ma|``. The centre lies 0.8 of the way from the middle of the face to a
u edge (even faces) or a v edge (odd faces), and the swept vector's
in-face component has the sign of its major-axis component times the
centre's offset. In exact arithmetic the swept vector is the major axis
from the first point on, so N can only grow and the level, which the fixed
vector sets, stays the same. Where the aligned components are limited,
the two terms of the face-space derivative then nearly cancel, which is
the case in which a saturated derivative loses the most size.

The bench observes N and the level at the ports. For each point it
invalidates the cache and sends the footprint once. Every line that
appears on ``fill_req_addr`` must lie in the range of one level L above
one face's base (``LO(L)`` to ``LO(L + 1) - 1`` lines), which gives the
level. It then sends the footprint twice more, with every tap hitting and
no back-pressure. The two results are max(N, 2) cycles apart on
``res_valid``, because the walker takes N cycles a footprint and setup
accepts one every second cycle. The bench checks

- every result bit for bit against the model, as in every run;
- the level and max(N, 2) against the model's values;
- that neither the level nor max(N, 2) falls below its largest earlier
  value in the sweep.

Only the first fall of each sweep is an error, and a ``NOTE`` line counts
the rest. The generator takes the expected results, N and the level from
the model each time it runs, so a change of the setup rules reaches the
case file when it is regenerated.

On the RTL and model before setup scaled each derivative vector as a
whole, every sweep failed. The probe count rose to 12 to 16 cycles a
footprint at 2^3 or 2^4 times ``|ma|`` and fell to between 6 and 10 cycles
from the next point on, both infinities included, while results, levels
and N still matched the model. The first error was ``sweep 0 at 2^4 |ma|:
probe count fell to 7 cycles per footprint from 14 at 2^3 |ma|``. With
the scale, N reaches 16 at 2^4 times ``|ma|`` and stays there in all six
sweeps, and the level stays at 1.

We saw the other checks of the sweep fail on bad inputs. Copies of the
case file with a wrong expected level and N at one point, with the fixed
vector made 16 times shorter from 2^20 on, with the invalidate left out
at one point, with an invalidate between the first pass and the repeats,
and with the face bases moved gave, in turn, the level and N mismatches,
"mip level fell to 0 from 1", "0 lines requested after the invalidate",
"the repeated footprints missed" and lines of no single level.

Reciprocal divisors
~~~~~~~~~~~~~~~~~~~

``test=special`` also sends one footprint for each major significand
``Mm`` at which ``(2^47 - 1) / Mm`` lies within ``128 / Mm`` of an
integer (249 significands), on 4096-texel faces at level 0. The generator
picks each footprint so that the model's result changes when ``R`` is one
step closer to that integer. These divisors leave a remainder near 0 or
near ``Mm``, where a restoring divider's last digits go wrong first. With
the third divider stage's trial remainder bit 2 forced high in a copy of
the RTL, four of these footprints returned wrong results.

Reference counts after hits
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the fully referenced set is built in each of the 16 sets,
``test=cache`` fills four lines of that set and hits each of them again
with nothing else in flight, then invalidates. Every count must be back at
zero, so the held check still finds exactly four ways. A count that
missed the increment of a lone hit wraps at the read and keeps its way
referenced. In a copy of the RTL with that fault in one way, the held
check counted 3 lines.

Counts and round robin in every set
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``test=cache`` ends with a section that visits each of the 16 sets in
turn, each time from an invalidated cache with nothing in flight. With D
the queue depth:

- With the fills held, D footprints on one new line of the set take its
  way's count from 1 to D, and exactly 1 line is requested. This is done
  for four new lines, one in each way.
- Eight new lines of the set with the fills held then request exactly 4,
  as in the fully referenced set. A count that skipped a value on the way
  up or down keeps its way referenced, and only 3 lines are requested.
- Four new lines L0 to L3 are filled and drained. They take the ways from
  the set's pointer on, so the pointer is left at the way of L0 whatever
  it was before. With the fills held, a footprint on a new line of another
  tag bank is followed by hits on the first k of L0 to L3 and a miss on a
  new line E, for k from 0 to 3, and exactly 2 lines are requested. The
  hits wait behind the other bank's fill and keep their ways referenced,
  so E must replace Lk. Once the fills are released, the other three lines
  of L0 to L3 and E must hit (0 lines requested) and Lk must miss (1
  line).

The ports do not show which way holds a line, so the pointer is checked
by the line that the miss replaces. The ``NOTE`` lines call these counts
``round_robin_lines``. We saw the section fail on two copies of the RTL,
each with one survivor of the second mutant draw applied by hand (see
Mutants):

- the pointer of tag bank 2, set 0 moved to the way before the allocated
  one instead of the way after it, in section 28 (``round_robin_lines: 1
  lines requested before the first fill returned, expected at most 0``);
- the count of way 2 in tag bank 1, set 0 stepping up by 2 from every odd
  value, in section 24 (``full_set_lines_in_flight: 3 lines requested
  before the first fill returned, expected at least 4``).

Both copies passed every run with the case file as it was before the
section.

Minimum level
~~~~~~~~~~~~~

``test=minlod`` covers ``MIN_LOD`` (amravati-tex specification, Mip
level). On 11 samplers at the edges of ``SIZE_LOG2`` (0, 1, 6, 9, 12),
``LEVELS`` (1, 7, equal to ``SIZE_LOG2``, one above it, 13) and
``LOD_BIAS`` (-15, -2, -1, 0, 1, 15) it writes each value from 0 to 12 and
sends footprints whose level before the clamp lies below 0, at 0, one
below, at and one above the floor, and one below, at and one above
``LMAX``, with zero derivatives and the zero direction among them. It
then writes 13 and above (0xFFFFFFFF included) and every strobe pattern
twice, each with a read back, and writes ``MIN_LOD`` ten times into a
stream of footprints, each write with footprints taken on both sides of
``n + 3``. Six pulses of ``rst_cfg_n`` alone come with ``MIN_LOD`` set and
footprints in flight. Five are followed by a read of ``MIN_LOD`` in the
first cycle after the release and a footprint required at ``c + 2``, and
one by a write of ``MIN_LOD`` in that cycle. Two core resets and one of
both follow. The generator requires over 400 footprints whose result
differs without the floor, and after each configuration reset footprints
that tell 0 from the value before it. ``test=registers`` was generated
again, because its write of random data with strobe 0x8 to 0x018 now sets
``MIN_LOD`` to 12 for its later footprints. Each run's seed now follows a
fixed order with ``minlod`` last, so the other case files are generated
byte for byte as before. ``cfg_writes.hex`` treats ``MIN_LOD`` as a state
register and keeps 0x019 and 0x01C among the unmapped addresses, and the
configuration bench checks ``min_lod`` in the shadow copy and leaves it
set before every other configuration reset of its sweep. The setup
vectors carry ``MIN_LOD`` as one more state digit (0 in the fixed files),
the targeted run adds 1,881 vectors of the floor against the same register
edges, and the random runs draw ``MIN_LOD`` too.

We saw ``test=minlod`` fail on the RTL of release 1.1 (``SLVERR`` at
0x018, first error ``read of 018 answered 2, expected 0``) and on three
copies of the patched RTL: with the floor left out of setup, with the
floor not limited to ``LMAX``, and with ``MIN_LOD`` not reset by
``rst_cfg_n`` (``read of 018 returned 00000007, expected 00000000``). The
setup bench failed on the first two copies and the configuration bench on
the third. The model's own test of 0x018 fails on a model that answers
``SLVERR`` there, on one without the floor and on one that keeps the low
four bits of 13 and above.

The ECO levels' bench runs ``test=minlod`` in place of ``test=random`` with
seed 2, because the sign-off takes at most 12 runs. A bench of 13 runs on
the patched RTL (every released run and ``minlod``) passed all its items.

On each ECO layout ``make eco-checks`` runs the release's own layout checks,
the four-state reset check on the patched copy's synthesized netlist and on
the ECO netlist, and the equivalence proof of the ECO netlist against the
patched copy's synthesis. The scan shift check there takes the ECO's 8 new
flops outside the released chain balance (``--added-flops``); its
self-check on the 1.0 GHz ECO netlist failed both broken copies as it must.
``make signoff`` also holds every level's sign-off hold slack to the
block's own 8 ps at SS and FF in both modes (scripts/check_hold_margin.py).
That script failed on a copy of run 26's report with the FF hold set to
+7.0 ps and on one without the shift SS figure.


Texture convention
------------------

The L1 model and the reference model share one texture. The texel word
(RGBA8, R in the low byte) of row ``r`` and column ``c`` of line address
``line`` (bits 39:8 of the byte address), for a 32-bit ``salt``, is

.. code-block:: text

   h = (line * 0x9E3779B1 + (8 r + c) * 0x85EBCA77 + salt * 0xC2B2AE3D) mod 2^32
   h = h xor (h >> 15);  h = h * 0x2C1B3C6D mod 2^32
   h = h xor (h >> 12);  h = h * 0x297A2D39 mod 2^32
   h = h xor (h >> 15)

Fill beat ``r`` of a line holds texel ``c`` in bits ``32c+31:32c``. The
bench changes the salt only when nothing is in flight, to render the
texture again. The nine request words are given in the order ``dir_x``,
``dir_y``, ``dir_z``, ``ddx_x``, ``ddx_y``, ``ddx_z``, ``ddy_x``,
``ddy_y``, ``ddy_z``.


Case files
----------

``tests/gen_cases.py`` writes every case file at the top of
``tests/cases/`` and must be run again after a change of the model or of
``MISS_QUEUE_DEPTH`` in the top. The first line of each file says that it
is generated. A header word (``414d5458``), the format version and
the word count follow, then one operation a line: a word with the
operation in bits 7:0 and its argument count in bits 15:8, then the
arguments. Register writes carry the raw value written, out-of-range
values and partial strobes included, with the response and the clamped
value that the model gives them. Each footprint carries its nine words
and two expected results.

State changes
~~~~~~~~~~~~~

A state write, an invalidate and a configuration reset each start a
change, and each footprint carries its result under the state before its
change (A) and after it (B). The bench decides at the transfer which one
applies:

- For a write, the cycle rule above decides.
- For a configuration reset alone, a footprint transferred up to edge 5
  after the release, while the pin is low included, must give A, and one
  transferred later must give B.
- After both resets together, every footprint accepted after the pins
  fell must give the reset state.

A result that matches neither, such as one that mixes two states, fails.
A write whose data a configuration reset stops (the pin falls at or before
``n + 3``) is the one case left where the bench accepts either state for
the write's footprints, and once one has given B no later one may give A.
No case file has footprints in that window.

A core reset alone changes no state. Footprints accepted and not returned
when ``rst_core_n`` falls are removed from the checker, because the reset
drops them. The generator tags each footprint consistently with the order
of the case file, and the bench fails a run if a footprint of one change
is accepted after the next change has started.

Resets
~~~~~~

Each reset is asserted at a random point inside a cycle, clear of both
clocks' edges, in one of these ways:

- inside a cycle in which a handshake would complete at the closing edge,
  on each port of the reset's domain (``req``, ``res``, ``fill_req`` and
  ``fill_data`` for ``rst_core_n``, ``AW``, ``W``, ``B``, ``AR`` and ``R``
  for ``rst_cfg_n``, all nine for both together);
- a given number of ``clk_core`` edges after a write's data handshake, to
  hit each cycle of the update sequence;
- a given number of cycles after the previous operation.

Each pin is held low for its minimum (4 ``clk_core`` cycles for
``rst_core_n``, 4 ``clk_cfg`` cycles for ``rst_cfg_n``), and every third
reset of the resets run for a few cycles longer. Both together fall at
once and rise either together or each after its own minimum. Footprints
held back by the gate are presented from the fall on, so a request is
presented in the first cycle after each reset. A register read or write
can be presented in the first ``clk_cfg`` cycle after the release.

Section 45 of ``test=resets`` builds a configuration release behind a
draining write, twice, with ``res_ready`` held high and fills after a
fixed latency with no gaps:

- After both resets, a footprint on face 2 fills line 0 under the reset
  state. The state is then written (``SIZE_LOG2`` 5, ``LEVELS`` 6,
  ``MAX_ANISO`` 16, the six face bases apart), which keeps the line
  valid. The line that the four footprints below need lies in another
  set.
- The L1 holds its fill data back, and four isotropic footprints on face
  2 that all need one other line are accepted. A write of 0x00900000 to
  ``FACE_BASE2`` follows, with ``AW`` and ``W`` together (edge ``n``).
- ``rst_cfg_n`` falls in the cycle after edge ``n + 20``, so it is first
  seen low at ``n + 22``, and the salt changes as it falls. The held line
  is returned, with the new texels, once the pin rises.
- A second pulse falls in the cycle in which the first of the four
  results is taken, so it is low at the last of them, which is the
  write's copy. The other three need no further fill and follow within a
  few cycles.
- Eight footprints on face 2 with the reset state are presented from the
  first fall on. Their results carry the new texels of line 0.

We hold the drain with the L1 and not with ``res_ready``, because the
interface notes give no depth for the result FIFO, so with ``res_ready``
low the write's copy cannot be found at the ports.


Runs
----

The bench entry of ``design.json`` lists the runs. Each is named after its
plusargs. Results are those of the whole sign-off of run 12 (``make
signoff`` on commit db3244f), whose bench check passed all 16 of its
items. The times are the wall time of each run on one core, from a bench
check on the same RTL and case files (``signoff run
signoff/amravati_tex.toml --only design,bench,coverage,mutants -j 2``).

.. list-table::
   :header-rows: 1
   :widths: 22 58 10 10

   * - run
     - what it checks
     - result
     - seconds
   * - ``test=workload,seed=1``
     - 48 seam-crossing 16:1 footprints on a 16-texel face as warm-up,
       then 240 more with every tap hitting and no back-pressure, giving
       ``seam_probes_per_cycle``. The power activity run.
     - pass
     - 0.11
   * - ``test=iso,seed=1``
     - 64 isotropic footprints, then 384 more with every tap hitting,
       giving ``iso_cycles_per_footprint``.
     - pass
     - 0.04
   * - ``test=random,seed=1``
     - Six random samplers (out-of-range values included), face-based and
       raw FP32 footprints with misses, random latency, beat gaps and
       back-pressure on every channel, and state writes with footprints
       in flight.
     - pass
     - 0.18
   * - ``test=random,seed=2``
     - The same case file under other timing.
     - pass
     - 0.13
   * - ``test=seams,seed=1``
     - The 12 cube edges and 8 corners, one ULP either side, quads at every
       face edge, corner crossings in the first half, the second half and
       both halves of the walk, and 16:1 footprints across each of the 24
       edges in both directions.
     - pass
     - 0.15
   * - ``test=special,seed=1``
     - NaN, infinities, denormals, signed zeros, the zero direction, zero,
       tiny and huge derivatives at every exponent, every exponent
       distance between the major and the other components, major-axis
       derivatives at the alignment limit, every probe count, 4096-texel
       faces at level 0 (the weights show the low bits of the face
       coordinates), every field at its limits, the reciprocal divisors
       and the derivative sweep on each face.
     - pass
     - 3.24
   * - ``test=registers,seed=1``
     - Reset values, 0 and out-of-range values of every field with their
       clamped effect on footprints, byte strobes, unmapped addresses
       (``SLVERR``), ``STATUS`` and ``CONTROL``, ``AW`` and ``W`` in each
       order, a read and a write in one cycle, writes with footprints in
       flight, and a footprint right after ``rst_cfg_n``.
     - pass
     - 0.20
   * - ``test=resets,seed=1``
     - Each reset alone and both together at a handshake of every port of
       its domain, from a random state with traffic in flight, with a
       footprint and a register read in the first cycle after. A core
       reset while a write waits for its sequence, a core reset with fills
       held back, resets with the footprint FIFO full, a write in the
       first cycle after each reset, six configuration resets alone
       with footprints presented across the release and one taken at the
       first edge after the copy, and two configuration resets behind a
       draining write with a second pulse low at the write's copy.
     - pass
     - 0.37
   * - ``test=resets,seed=2``
     - The same case file with other reset points.
     - pass
     - 0.39
   * - ``test=update,seed=1``
     - The update sequence timed, each reset in each of the 25 edges after a
       write's data handshake with the register and a footprint checked
       after, 40 writes racing a continuous request stream, and the
       stale-completion case three times.
     - pass
     - 0.38
   * - ``test=invalidate,seed=1``
     - Three rounds of filling 16 footprints, rendering the texture again,
       stale hits returning the old texels, invalidating, and the new
       texels returned.
     - pass
     - 0.07
   * - ``test=cache,seed=1``
     - Strided 16:1 footprints (2- and 4-tile steps along x, y and the
       diagonal) with fills held back, the miss stall below and at the
       queue depth, lines hit alone and then a fully referenced set in
       every tag bank and set, probes of four misses against nearly full
       fill FIFOs, and back-to-back multi-line fills under hits. Then, in
       every set, each way counted to the queue depth and the round robin
       past 0 to 3 held ways.
     - pass
     - 0.36

The runs take about 6 s together on the RTL. They give the same verdicts
in the simulator (the ``SIMULATE`` command of the tools' make include).
The times and the result of run 12 were taken before the set section of
``test=cache`` was added. With it, on commit 3a65fa5, the
twelve runs passed with 2.3 s of simulation, 0.59 s of it in
``test=cache`` (``signoff run signoff/amravati_tex.toml --only
lock,design,bench -j 4``), and they passed in the simulator too.

With section 45 of ``test=resets``, on the RTL of commit db4b01d, the
twelve runs passed at all seven levels: ``amravati_tex``,
``amravati_tex_1g1``, ``amravati_tex_minlod``,
``amravati_tex_1g1_minlod``, ``amravati_tex_compact``,
``amravati_tex_compact_idle`` and ``amravati_tex_32kb`` (the same command
with each level's configuration, the ECO and derivative levels from their
patched copies). In each run of ``test=resets`` at every level, the
section gave the same edges after the first release: the write's copy at
edge 24, the second pulse first seen low at edge 22, ``req_ready`` high
again from edge 30, and line 0 requested again at edge 64. In the
simulator only ``test=resets`` was run with the section, with seeds 1 and
2 on the main level, and both passed.

Gate level
~~~~~~~~~~

In run 12 (``make signoff`` on commit db3244f) the sign-off command's
gate-level check ran all twelve runs on the synthesized netlist and on the
final routed netlist, each from three random start states and from all
ones, and all 96 runs passed (24 of 24 items, 838 s).

Figures
-------

The values are those of the whole sign-off of run 12 (commit db3244f)
at ``MISS_QUEUE_DEPTH`` 8, equal to runs/signoff.csv.

.. list-table::
   :header-rows: 1
   :widths: 36 10 54

   * - figure
     - value
     - run and definition
   * - ``seam_probes_per_cycle``
     - 1.0000
     - ``test=workload,seed=1``: 16 (K - 1) probes over the cycles from
       the first to the K-th measured result, K = 240 (3824 cycles)
   * - ``iso_cycles_per_footprint``
     - 2.0000
     - ``test=iso,seed=1``: cycles from the first to the K-th measured
       result over K - 1, K = 384
   * - ``workload_from_ns``, ``workload_to_ns``
     - 1591.5, 5415.5
     - ``test=workload,seed=1``: the measured window, for the power
       activity
   * - ``fill_probes_per_cycle``
     - 0.7354
     - ``test=cache,seed=1``: probes over cycles while multi-line fills
       arrive back to back under hits
   * - ``stride2_x_lines_in_flight`` and the three other stride figures
     - 8
     - ``test=cache,seed=1``: lines requested by a 16-probe strided
       footprint before the first fill returns, one a probe, so the miss
       queue's 8 probes set it
   * - ``quad_corner_lines_in_flight``
     - 16
     - ``test=cache,seed=1``: lines requested by 14 four-miss probes
       before the first fill returns. Four probes are granted, and the
       fill FIFOs' room for 16 lines sets it, not the queue

The fully referenced set gives exactly 4 lines in flight in each of the
16 sets, and the miss stall cases 2 and 1 lines, as ``NOTE`` lines. The
locked goals need ``seam_probes_per_cycle`` of at least 1.0 and
``iso_cycles_per_footprint`` of at most 2.0.


Design review coverage
----------------------

Each finding of the design review (amravati-tex design review) is
covered as listed. Findings 12 to 14 and 16 concern the clock tree, the
floorplan, the walker's timing and scan capture, which are not the
bench's.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - #
     - severity
     - bench case
   * - 1
     - high
     - ``test=resets``: each reset inside a handshake cycle on every port
       of its domain. The port rules fail any transfer at the edge after
       the fall, and the checker fails a lost or repeated footprint.
   * - 2
     - high
     - ``test=resets``: core resets at ``fill_req`` and ``fill_data``
       handshakes, with fills held back and with the footprint FIFO full,
       then footprints from the first cycle on. A stale pending or count
       state hangs the run or returns unwritten words.
   * - 3
     - high
     - ``test=resets`` (non-default state, each reset alone at its
       minimum, a footprint in the first cycle, the first transfer at the
       eighth edge after a core reset and at two edges after the copy
       after a configuration reset, the state of each footprint by its
       edge, and a configuration release behind a draining write with a
       second pulse at the write's copy) and ``test=update`` (each reset
       in each cycle of the update sequence).
   * - 4
     - high
     - ``test=seams``: corner crossings in the first half, the second half
       and both halves.
   * - 5
     - medium
     - ``test=registers``: 0 and out-of-range values of every field, and a
       footprint right after ``rst_cfg_n``. ``test=special`` adds
       footprints at those limits.
   * - 6
     - medium
     - ``test=seams``: the 12 edges and 8 corners, one ULP either side.
   * - 7
     - medium
     - ``test=cache``: four lines of a set filled and hit alone, then eight
       lines of that set with fills held, in each of the 16 sets (exactly
       four fill requests), then repeated passes that lock if a reference
       leaked, and probes of four misses against nearly full fill FIFOs.
   * - 8
     - medium
     - ``test=cache``: back-to-back multi-line fills under hits, with
       ``fill_probes_per_cycle`` recorded.
   * - 9
     - medium
     - ``test=invalidate``.
   * - 10
     - low
     - ``test=cache``: strided footprints of 2- and 4-tile steps, with the
       lines in flight counted and required to equal the queue depth (8),
       and the miss stall below and at that depth.
   * - 11
     - low
     - ``test=seams``: quads at every face edge.
   * - 15
     - high
     - ``test=update``: the stale-completion case. ``B`` of W1 must not
       come while ``res_ready`` is held low, and the footprint presented
       right after W2's ``B`` must use W2's state.


Cache model counterexamples
---------------------------

The two Murphi models of the cache find no violation as written, and each
fault planted in them gives a counterexample, as the cache model notes
record (Cache models, Results). Each counterexample has a bench case that
would fail on the same fault in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - counterexample
     - bench case
   * - The head is read while its line is pending (messages fault 1,
       pipeline fault 2).
     - Every run with misses, where the read returns words of another
       line and the result differs, and ``test=cache`` with fills held
       back.
   * - A miss takes a referenced way (messages fault 2).
     - ``test=cache``, fully referenced set: a fifth fill request while
       four probes hold the set fails, and the replaced line's texels
       reach a result.
   * - The even-beat register also takes odd beats (messages fault 3).
     - Every run with misses: rows 0, 2, 4 and 6 come back wrong.
   * - A stalled probe counts up its hits (pipeline fault 1).
     - ``test=cache``, fully referenced set in each of the 16 sets and
       four-miss probes, then repeated passes over the set, which lock on
       a leaked count and end in the watchdog.
   * - An allocation reaches the tags a cycle after its grant (pipeline
       fault 3).
     - Every run with two probes on one new line: the second reads words
       of another line, or issues a second fill for the line, which the
       L1 model rejects.
   * - Pending clears at the last even beat (pipeline fault 4).
     - Results that read rows 6 and 7 right after a fill with beat gaps
       (``test=random``, ``test=cache``).
   * - The fill request FIFO holds one line (pipeline fault 5).
     - ``test=cache``, four-miss probes: no probe is granted and the
       watchdog ends the run.


Coverage
--------

The sign-off command's coverage check, in the run named under Runs,
passed with 1054 of 1055 lines and 586 of 590 branches of the RTL reached
by the twelve runs. The line and branch not reached are the edge table's
default for the face codes 6 and 7, which no input produces, and three
arms of the round-robin way search in the tags, which need one of the
other three ways of a set to be the only one free.

On the RTL with ``MIN_LOD``, with ``test=minlod`` run in place of
``test=random,seed=2``, the check passed with 1064 of 1065 lines and 597
of 600 branches. The line and branches not reached are the edge table's
default and two of the three arms of the way search.

With the set section of ``test=cache`` (Counts and round robin in every
set), on commit 3a65fa5, the check passed with 1054 of 1055
lines and 589 of 590 branches, and on the patched copy with ``MIN_LOD``
with 1064 of 1065 lines and 599 of 600 branches (``signoff run
signoff/amravati_tex.toml --only coverage -j 4``, and
``amravati_tex_minlod.toml`` from the copy's root). The miss past three
held ways reaches the remaining arms of the way search, so the edge
table's default is the only line and branch left. On commit aac4826 the
same commands gave the figures above.

With section 45 of ``test=resets``, on the RTL of commit db4b01d, the
check passed with 1059 of 1060 lines and 592 of 593 branches (``signoff
run signoff/amravati_tex.toml --only lock,design,bench,mutants,coverage -j
4``). The edge table's default is again the only line and branch not
reached. The ECO and derivative levels were not run for coverage.


Mutants
-------

The whole sign-off of run 08 passed the mutant check.
Of the 30 mutants drawn over all modules 27 were caught and 2 proved
equivalent, and of the 20 in control logic 17 were caught. Earlier survivors were answered with cases: the
fully referenced set in all 16 sets (a tag line counted in every set), and
the exact update-sequence timing, the alignment sweep and the 4096-texel
precision section.

It left six survivors, answered as below. Each caught mutant was first
applied to a copy of the RTL: it passed every run with the old case files
and failed the run named with the new ones. The mutant check of run 12
(``make signoff`` on commit db3244f) then passed with 29 of 30 mutants over
all modules caught (2 others proved equivalent) and 18 of 20 in control
logic. It caught the two as named, and the three that we find equivalent
survived.

On the RTL with ``MIN_LOD`` and the runs named under Coverage, the check
passed with 29 of 30 mutants over all modules caught (1 other proved
equivalent) and 18 of 20 in control logic. No mutant of that draw lies in
the changed logic, and the three survivors are the three equivalent ones
below. A second draw (``--seed 2``) put one mutant into the change, the
``execute`` term of ``MIN_LOD``'s write enable inverted, and
``test=minlod`` caught it. That draw passed with 28 of 30 and 19 of 20.
Its three survivors lie outside the change, in the address unit's level
base and in the tags' round-robin pointer and reference counts. They are
the three that the same draw leaves on the released RTL, answered under
Second draw below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - outcome
   * - ``tex_cfg_update``: bit 1 of ``settle`` inverted in
       ``settle + 2'd1``
     - Equivalent. ``settle`` is set to 0 at the edge that enters
       ``HOLD``, from ``IDLE`` or from ``FINISH``, and at reset. In
       ``HOLD`` it counts while it is not 2, as 0, 1, 2 and then holds.
       The mutant gives 0, 3, 2 and then holds, because 3 with bit 1
       inverted is 1 and 1 + 1 = 2. Its only reader is ``copy``, which
       tests ``settle == 2``, and that is true from the third ``HOLD``
       cycle on in both. No other value of ``settle`` is reached.
   * - ``tex_setup``: ``distance[8:0] >= 9'd12`` as ``>= 9'd13`` in
       ``select[2].above`` (the x derivative's ``dsc``)
     - Gone. The compare was removed when setup began to scale each
       derivative vector, and the draw put a mutant of the accumulator's
       divider in its place, which ``test=iso`` catches. In the RTL before
       that change it was equivalent: the two differ only at a distance of
       exactly 12, where ``above`` gives the shift code 12 and the mutant
       takes ``distance[5:0]``, which is also 12, and the aligner
       saturates on code 12 either way.
   * - ``tex_setup_divide``: bit 2 of ``first`` stuck at 1 in
       ``first_three`` of the third divider (``u_divide_third``)
     - Caught by ``test=special``, Reciprocal divisors. The trial
       difference is 4 too high when bit 0 of the remainder is 0, and R
       comes out one too large for four significands (9318849, 9831833,
       11274987 and 12482275), each of whose quotient lies within 119 / Mm
       below an integer. Four results differed.
   * - ``tex_crossbar``: the data register's gate enable
       ``in_valid | ~rst_n`` as ``in_valid | rst_n``
     - Equivalent. ``valid_q`` still follows ``in_valid``, and at every
       edge where ``in_valid`` is 1 both load the same ``selected`` word,
       so in every cycle where ``valid_q`` is 1 the data registers agree.
       They differ only in cycles with ``valid_q`` at 0 and in reset. The
       filter loads them only when ``valid_q`` is 1 or in reset, and what
       it loads in reset reaches only data registers of the filter and
       the accumulator, each of which is loaded again with valid data
       before its valid bit lets the next stage use it. ``partial`` is
       cleared in reset, the result queue entries are written before
       ``queue_count`` lets them be read, and ``head_data`` is cleared in
       reset. So ``res_rgba`` and every other output are the same in
       every cycle.
   * - ``tex_tags``: ``give`` stuck at 1 in ``take & ~give`` of way 2 of
       tag bank 0, set 3
     - Caught by ``test=cache``, Reference counts after hits. A hit on
       that line with no read of it in the same cycle leaves the count
       unchanged, the read then wraps it to all ones, and the way is never
       free again. The held check counted 3 lines in that set.
   * - ``tex_walker``: ``~rst_n`` stuck at 0 in the enable of footprint
       FIFO entry 1
     - Equivalent. The entry has no reset and loses only its loads in
       reset. After reset ``fifo_used`` and both pointers are 0, and a
       push writes the entry that ``write_pointer`` names, which equals
       ``read_pointer`` whenever the FIFO is empty. Entry 1 is read as
       the head only while ``read_pointer`` is 1 and as the source of a
       load only when it holds a footprint (``load_idle`` with
       ``fifo_used`` not 0, ``load_next`` with ``fifo_used`` at 2), and
       the loop, skid and output registers are loaded only on those loads
       or while a footprint walks. So entry 1 is written after reset
       before anything that reaches an output reads it. At the first
       reset edge both designs read its old value.

Second draw
~~~~~~~~~~~

On commit aac4826, before the set section of ``test=cache``, the second
draw (``signoff run signoff/amravati_tex.toml --only mutants --seed 2 -j
4``) passed with 28 of 30 mutants over all modules caught and 19 of 20 in
control logic. The patched copy of the minimum-level ECO
(``amravati_tex_minlod.toml``, run from the copy's root) gave the same
figures and the same three survivors. Two of them are caught by the set
section (Counts and round robin in every set), and the third is
equivalent at the ports.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - outcome
   * - ``tex_addr`` line 46: bit 2 of ``side_log2`` (the core's copy of
       ``SIZE_LOG2``) stuck at 0 in ``{28'd0, side_log2} - k`` of
       ``level_offset``, in the term for k = 9
     - Equivalent. With s = ``SIZE_LOG2``, the term for k adds
       4^(s - k - 3) lines where that exponent is 0 or more, and 1 line
       otherwise, for every k below the level. The term for k = 9 counts
       only at levels 10 and above and adds 4^max(s - 12, 0) lines. With
       bit 2 cleared, s - 12 stays at or below 0 for every s up to 12
       (12 becomes 8, 4 to 7 become 0 to 3), so the term stays 1 line.
       We evaluated ``level_offset`` and the mutated function in the
       simulator for all 256 pairs of a 4-bit s and level. They differ at
       18 pairs, each with s from 13 to 15 and a level of 10 or more. For
       every s up to 12 they agree at every level, and for every level up
       to s they equal the specification's ``LO(L)``. s never exceeds 12:
       the slave clamps every write above 12 to 12 and resets to 0, and
       the core's copy loads only the slave's value, or 0 at reset. The
       sign-off's proof, which starts from zeros, found no difference
       within its frame limit and left the mutant undecided.
   * - ``tex_tags`` line 424: bit 1 of ``alloc_way[BANK] + 2'd1``
       inverted in the pointer of tag bank 2, set 0 (``g_set[8]``)
     - Caught by ``test=cache``, section 28. The pointer moves to the way
       before the allocated one. While every way of the set is free, both
       designs replace its lines in the order in which they were
       allocated, because the mutant's pointer only runs the other way
       round. When the search passes over one or two held ways, the
       mutant replaces another line than the round robin, and that line
       misses at the check.
   * - ``tex_tags`` line 389: bit 0 of ``count_up`` stuck at 1 in way 2 of
       tag bank 1, set 0 (``g_count[4].g_way[2]``)
     - Caught by ``test=cache``, section 24. A hit on the line while the
       count is odd adds 2 instead of 1, so the count stays above 0 once
       every probe has been read. The way is never free again, and the
       held set requests 3 lines.

The two caught mutants were applied by hand to copies of the RTL. With
the case files before the set section every run passed, and with the new
``cache.hex`` only ``test=cache`` failed, as listed under Counts and round
robin in every set.

On commit 3a65fa5, with the set section, both draws gave:

.. list-table::
   :header-rows: 1
   :widths: 18 14 22 14 32

   * - level
     - draw
     - all modules
     - control logic
     - survivors
   * - main
     - default
     - 29 of 30 (2 others proved equivalent)
     - 18 of 20
     - the three equivalent ones above (``settle``, the crossbar's data
       gate, walker FIFO entry 1)
   * - main
     - ``--seed 2``
     - 29 of 30
     - 20 of 20
     - the level offset, equivalent
   * - minimum-level ECO
     - default
     - 29 of 30 (1 other proved equivalent)
     - 18 of 20
     - the same three as the main level's default draw
   * - minimum-level ECO
     - ``--seed 2``
     - 29 of 30
     - 20 of 20
     - the level offset, equivalent

The main level was run with ``signoff run signoff/amravati_tex.toml
--only mutants -j 4``, with and without ``--seed 2``, and the ECO with
``amravati_tex_minlod.toml`` from its patched copy. The default draw gives
the figures of run 12 again, and no survivor of either draw has a case
left to add.

With section 45 of ``test=resets``, on the RTL of commit db4b01d, the
default draw passed with 29 of 30 mutants over all modules caught (2
others proved equivalent) and 18 of 20 in control logic, in the run named
under Coverage. The survivors are the three equivalent ones of the main
level's default draw, ``settle`` among them. The draw's other mutants in
the update sequence were caught: the lost reset of the flag that holds a
seen configuration release by ``test=resets,seed=1``, and ``finishing``
inverted by ``test=iso,seed=1``. The second draw was not run.

The release 1.7 sign-offs, with this bench on every level's new layout,
gave 96.7% of the mutants over all modules and 90% in control logic at
``amravati_tex`` and ``amravati_tex_minlod`` (run 67),
``amravati_tex_compact`` and ``amravati_tex_compact_idle`` (run 68) and
both 1.1 GHz levels (run 70), and 96.7% and 95% at
``amravati_tex_32kb`` (run 69), with
99.9% of lines and 99.8% of branches covered at each. The survivors are
the equivalent ones named above.

Not covered
-----------

- Scan shift and capture and the clock gates' test enable are outside
  the bench, which holds ``scan_en`` and ``scan_mode`` low.
- The probe rate during back-to-back fills is recorded, not bounded.
- N of 1 and 2 both give results 2 cycles apart, so the sweep cannot see
  N fall from 2 to 1. N stays at 2 or above in every sweep.
- The miss stall is checked for any depth below 16. At 16 and above the
  strided footprints no longer reach the queue's limit, and only the
  D - 1 and D cases show it.
- The copy edge after a configuration reset alone is checked only with
  ``res_ready`` held high and no write outstanding (the six cases of
  ``test=resets`` that are made for it). Elsewhere the bench checks
  ``req_ready`` low at edges 6 to 9 and the state of each footprint by
  its edge. ``STATUS.UPDATE_BUSY`` after that release is only polled, not
  timed.
- A release behind a draining write is timed only with ``res_ready`` held
  high and the drain held by a fill (section 45 of ``test=resets``). With
  ``res_ready`` held low the write's copy cannot be found at the ports,
  so the bench does not time that input.


Unit benches and the reset check
--------------------------------

Each unit bench checks one unit, or a small group of units, against the
reference model outside the top. Their fixed vectors stand in
``tests/cases/unit/<unit>/``. ``model/gen_unit_vectors.py`` writes all of
them but two: ``accum/accum_edges.hex`` comes from
``tests/unit/gen_accum_edges.py`` and ``cfg/cfg_writes.hex`` from
``tests/unit/gen_cfg_vectors.py``. The random vectors of the walker,
address and setup benches and the cache bench's command streams are drawn
from the model at run time, into the build folder.

``make unit`` builds every bench in Verilator with one job and runs it on
one thread, each in its own folder under ``build/unit/``. It goes on after
a bench fails and fails at the end if any bench failed or could not be
built. ``make unit-NAME`` runs one bench alone. The times below are from
one ``make unit`` run on a shared machine (4 min 35 s in all, all six
benches passed). Building takes most of each time.

.. list-table::
   :header-rows: 1
   :widths: 12 24 52 12

   * - target
     - bench
     - what it checks
     - seconds
   * - ``unit-walk``
     - ``tb_tex_seam_step``, ``tb_tex_walker``, ``tb_tex_addr``, run by
       ``tests/unit/walk_units.sh``
     - Seam steps and the edge table, the walker's probe stream and the
       address unit's lines, sets and taps, each against the model's
       vectors and random ones, with stalls and gaps. The walker must
       leave no bubble between footprints and take isotropic footprints
       every second cycle, and the address unit one probe per cycle.
       16 runs.
     - 57
   * - ``unit-setup``
     - ``tb_tex_setup``, run by ``tests/unit/run_tex_setup.py``
     - Every descriptor against the model: the fixed vectors without
       reset and twice with a reset every 997 cycles, 196 vectors at the
       probe-count and level thresholds, and 20,000 random ones. 5 runs.
     - 30
   * - ``unit-cache``
     - ``tb_tex_cache``, run by ``tests/unit/cache/run_cache_tests.sh``
     - Tags, miss queue, fill and banks with an L1 model: every read
       checked against the model's texture and order, at miss-queue
       depths 16, 8 and 24 and three seeds each. 9 runs.
     - 127
   * - ``unit-filter``
     - ``tb_tex_filter``
     - 1,200 bilinear vectors, without and with 40% gaps. 2 runs.
     - 15
   * - ``unit-accum``
     - ``tb_tex_accum``
     - The model's 2,992 probes through the credit scheme with gaps,
       stalls, long stalls and an isotropic burst, and the rounding
       boundaries for every probe count, plain and with stalls. 6 runs.
     - 16
   * - ``unit-cfg``
     - ``tb_tex_cfg``
     - 452 register writes against the model, the update sequence and
       both resets, on two seeds. 2 runs.
     - 30

The ECO's patched copy (``make eco-test``) runs the same six benches with
its changed configuration and setup benches: the setup bench then runs 7
runs, with the saturating derivatives and 2,077 vectors at the probe-count
and level thresholds and the ``MIN_LOD`` floor.


Four-state reset check
~~~~~~~~~~~~~~~~~~~~~~

``tests/xcheck/tb_xcheck.sv`` runs the top in the four-state simulator
from an unknown start: no register, latch or memory word is given a value.
``scan_en`` and ``scan_mode`` stay low. The run has four phases, each a
reset pulse followed by traffic:

- power-up, both pins from the unknown start;
- ``rst_core_n`` alone, in mid-traffic;
- ``rst_cfg_n`` alone, in mid-traffic, with a register write cut off in
  its update sequence;
- both pins together, in mid-traffic.

Each pin falls a quarter cycle before a clock edge and stays low for
exactly its minimum length, 4 ``clk_core`` cycles for ``rst_core_n`` and 4
``clk_cfg`` cycles for ``rst_cfg_n`` (amravati-tex interface, Resets).
From the first fall to the end of the run the bench reads 17 control bits
at every falling ``clk_core`` edge and fails on any X or Z bit:
``req_ready``, ``res_valid``, ``fill_req_valid``, ``fill_data_ready``,
``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready``,
``axi_rvalid`` and the eight ``scan_out`` bits. After each pulse it writes
``SIZE_LOG2``, reads it back and sends footprints on several faces, some
of them offered while the pin is still low. An L1 stub answers each fill
request with eight beats of random data, and ``res_ready`` stays high. A
phase also fails when a footprint, a line fill or a register access does
not complete, and the run fails when no control bit was unknown before
the first reset, because the start was then not unknown.

The SRAMs use the platform's ``fakeram_256x64`` model, read where it is
installed. The kit has Verilog models for its RVT cells alone, so the RTL
run takes the LVT clock gate from ``tests/xcheck/icg_model.v``, and the
netlist runs pass each LVT and SLVT cell to the kit's RVT model of the same
cell through modules that ``tests/xcheck/cell_aliases.py`` writes into the
build folder. Tap, filler and decap cells of the routed netlist take the
kit's empty models. The netlists run without timing checks.

In run 12 (``make signoff`` on commit db3244f) ``make xcheck-netlist``
(the synthesized netlist) and ``make xcheck-routed`` (the final routed
netlist, 3 s) both passed, and ``make xcheck`` on the same RTL gave the
same lines:

.. list-table::
   :header-rows: 1

   * - phase
     - in flight when the pins fall
     - cycles checked
     - footprints returned
   * - power-up
     - nothing
     - 340
     - 6 of 6
   * - ``rst_core_n`` alone
     - 7 footprints, 9 lines
     - 381
     - 11 of 11
   * - ``rst_cfg_n`` alone
     - 3 footprints, 6 lines
     - 392
     - 18 of 18
   * - both
     - 8 footprints, 10 lines
     - 370
     - 10 of 10

Seven of the 17 control bits were unknown before the first reset and none
after it, and 82 of 82 line fills returned.

The check was seen to fail on bad inputs:

- with the reset of the result register's valid bit (``head_valid`` in
  ``tex_accum``) removed from a copy of the RTL
  (``make xcheck XCHECK_RTL=COPY XCHECK_DIR=FOLDER``): ``res_valid`` was
  X from the cycle in which the synchronized core reset released, and no
  result was returned;
- with the first stage of the core reset synchronizer's input tied to X
  in a copy of the routed netlist (``make xcheck-routed
  XCHECK_ROUTED_NETLIST=COPY``): ``fill_data_ready`` was X in cycle 9 and
  the sequence did not finish;
- with the routed netlist missing or cut short: no verdict, and the
  target failed.

The check does not cover scan mode, and it does not look at data outputs.


Compact derivative
~~~~~~~~~~~~~~~~~~

The compact derivative has the ECO's function, so its bench, coverage and
mutants are those of the patched copy (``design_minlod.json``), run by the
sign-off from the copy's root. In run 30 the bench passed its 12 runs at
1.0 GHz, among them ``minlod`` and the sustained workload (1.0 probes a
cycle on seam-crossing 16:1 footprints, one isotropic footprint every 2.0
cycles), and the routed netlist passed the gate-level runs. The four-state
reset check passed on the derivative's synthesized and routed netlists
(``make xcheck-netlist xcheck-routed DERIVATIVE=compact``). The spare
cells reach no port, so these runs do not exercise them; the spare cell
check holds their ties, open outputs and scan and clock pins, and the
equivalence proofs of the placed and the routed netlist (spare cells
included) hold the rest.


Idle-status ECO
~~~~~~~~~~~~~~~

``amravati_tex_compact_idle`` runs the bench from its patched copy
(``design_compact_idle.json``), with ``test=idle`` in place of the second
seed of ``test=resets``. The model gives ``STATUS`` bit 1 only at the idle
level (``SamplerState(idle_level=True)``): its ``StatusTimeline`` takes the
idle terms at each ``clk_core`` edge and returns the word that a read
gets at its ``AR`` edge E, with ``UPDATE_BUSY`` as it stands at E and
``IDLE`` from the terms two ``clk_core`` edges earlier. Where a case does
not fix a term, a read that depends on it is left unchecked. The other
cases read ``STATUS`` unchecked, as before, so their case files are
generated again byte for byte.

``test=idle`` (tests/cases/idle.hex, 237 footprints, 259 checked and 26
unchecked ``STATUS`` reads) reads ``STATUS``:

- with the pipeline drained, then with a footprint presented right after
  ``IDLE`` reads 1, which is accepted and matches the model (review I5);
- in mid-traffic, with fills held and with one result held at the port;
- at exact edges through the read-back of a ``STATUS`` write (edge n + 4),
  with the last result or a new footprint taken at n + 2, n + 3 and n + 4;
- while the slave holds a write on ``AW`` or ``W`` (``STATUS``, unmapped,
  a face base, ``CONTROL``; both channel orders);
- at each ``clk_cfg`` offset from 0 to 22 around a state write and an
  invalidate, with the pipeline drained and with the sequence stretched by
  held fills (review I1: never ``IDLE`` with ``UPDATE_BUSY``, never
  ``IDLE`` while a write waits);
- across ``rst_core_n`` alone, from idle and in mid-traffic, with a write
  waiting, and in the first read after its release (review I4);
- across ``rst_cfg_n`` alone, in mid-traffic and eight times from idle,
  and in the first read after its release; and across both resets.

We saw it fail on the RTL without the bit (release 1.3's) and on seven
damaged copies of the change: without the ``write_taken`` term, the result
term, the pipeline term, the ``core_busy`` term, with one more register of
latency, with no register, and without both the ``request_q`` term and the
read mask together. Three damaged copies pass, and at the ports they
behave as the change does:

- Without the synchronous reset of ``status_idle_q``: ``pending_core`` is
  set at the first edge of a core reset, so ``UPDATE_BUSY`` masks bit 1
  from the next edge until the sequence after the release has finished.
  Only the four-state reset check sees the flop itself.
- Without the ``request_q`` term alone, or without the read mask alone:
  each covers review I1 by itself. ``request_q`` is a ``clk_cfg`` register
  and holds one value over the two ``clk_core`` edges of the latency, and
  ``core_busy`` can rise in between only at a reset edge or at a
  ``clk_cfg`` edge where ``arready`` is low.

The unit bench of the configuration unit (tests/unit/tb_tex_cfg.sv) drives
the new ``result_held`` input, reads ``STATUS`` as 2 with the pipeline
drained, and checks ``IDLE`` at the unit: a held result with its exact
one-edge latency, a footprint in flight, ``AW`` and ``W`` held, the
sequence, and each reset. On the patched copy the model test (26 tests),
the six unit benches, the bench (12 runs), coverage (lines 99.9%, 1068 of
1069; branches 99.5%, 599 of 602) and mutants (29 of 30 over all modules,
18 of 20 in control logic) passed. No mutant was drawn in the new logic.
The three survivors lie in release 1.3's logic and are equivalent at the
ports:

- ``tex_cfg_update.v`` line 99, ``settle[1]`` inverted in
  ``settle + 2'd1``: the count runs 0, 3, 2 in place of 0, 1, 2, and its
  readers compare it with 2 only.
- ``tex_crossbar.v`` line 59, the reset term of the data gate inverted: the
  data registers load on every cycle, and every later stage reads them
  only under its valid flag.
- ``tex_walker.v`` line 101, the reset term of FIFO entry 1 stuck at 0:
  entry 1 is written before it is read after any reset.

Not covered by the bench:

- The exact edges where ``IDLE`` goes from 0 to 1 at the start of a
  write's sequence and back at its end: the 26 unchecked reads straddle
  them, because the bench draws an ``AR`` delay of 0 to 2 ``clk_cfg``
  edges and has no operation that places a read there. The unit bench
  checks the unit's latency exactly.
- The fill unit's part of ``pipeline_idle`` apart from the miss queue's:
  every fill has a probe waiting in the miss queue.
- ``core_busy`` at the end of a core reset's sequence (edge 8 after the
  release), which no operation of the bench reaches; after a
  configuration reset it is reached at edge 10.

The spare cells that the change uses are covered by the equivalence proof
of the ECO layout's netlist against the reference, the gate-level runs of
the bench, the scan shift simulation through the chain that holds the new
flop, and the four-state reset check on the reference and on the ECO
netlist.


32 KB derivative
~~~~~~~~~~~~~~~~

``amravati_tex_32kb`` runs the bench from its patched copy
(``design_32kb.json``). Its twelve runs carry every released case and the
two new ones, because a run can now hold several cases: ``+test=a,b``
runs them one after the other, each after the bench's own reset of both
domains, with its knobs, counters and state cleared first. A run of one
case behaves as before. The runs are ``workload``, ``iso,invalidate``,
``random``, ``seams``, ``special``, ``registers``, ``resets``, ``update``,
``cache,groups``, ``minlod``, ``idle`` and ``reuse,reuse_row``, each at
seed 1.

Every released case keeps its expected results. Only the cache case's
capacity checks follow the organization: the generator takes the tag
banks, sets and ways from the model (``TAG_BANKS``, ``TAG_SETS``,
``TAG_WAYS``), so its fully referenced set is built in each of the 32 sets
with the lines of that set under the derivative's set function. Its case
file is generated again, and every other released case file is generated
again byte for byte.

``test=reuse`` makes seven passes of 16:1 footprints, stepping 2 texels
along u, over an aligned rectangle of 16 x 8 tiles (32 KB) on one face at
level 0. The generator stops with an error unless the rectangle is
aligned with even sides, holds 64 to 128 tiles and puts at most 32 lines
in a tag bank and 4 in a set, and unless every pass reads exactly those
tiles. The first pass is drained before the measured passes. The figure
``reuse_probes_per_cycle`` is the probes of every measured footprint but
the first, divided by the ``clk_core`` edges from the first measured
result's handshake to the last one's. ``test=reuse_row`` does the same
over 80 tiles of tile row 5 (20 KB), 40 lines in each of its two tag
banks, and prints ``reuse_row_probes_per_cycle`` with no limit.

.. list-table::
   :header-rows: 1

   * - figure
     - derivative's RTL
     - release 1.4's 16 KB function
   * - ``reuse_probes_per_cycle`` (goal at least 1.0)
     - 1.0000, no line requested in the measured passes
     - 0.1841, every line refilled on every pass (768 lines in 6 passes)
   * - ``reuse_row_probes_per_cycle``
     - 0.1880
     - 0.1874 (480 lines in 6 passes)
   * - ``seam_probes_per_cycle``, ``iso_cycles_per_footprint``
     - 1.0, 2.0
     - 1.0, 2.0

The 16 KB figures come from the same bench in a copy pointed at the
released banks. There the cache case fails its set-layout check alone (8
lines in flight where a full set allows 4), because its tiles are chosen
to share a set under the derivative's function and spread over several
sets of the released one. Every result is bit for bit there too.

We saw the new cases fail on a damaged expected result in each case file,
on a copy of the RTL with bank 5's half select stuck low, and the
generator stop on a rectangle not aligned to 16 tiles, on one 18 tiles
wide, on a band of 64 tiles, on the released set function (8 lines in a
set) and on footprint offsets that leave the working set. The twelve runs
take about 5.4 s of simulation.

``test=groups`` turns the scenarios of the derivative's cache model
(amravati-tex cache models, 32 KB derivative) into stimulus at the ports.
The bank reads do not show there, so the bench predicts the read edge of
each one-probe footprint from the beats it saw: no earlier than one edge
after the probe ahead, two edges after beat 7 of a line it waits for, one
edge after the first pop when it waits for a result credit, and one edge
later where it falls on a group write (the edge after beat 3 or 7). Each
result must then follow its predicted read by one fixed latency (12
cycles) over the whole case. The case first measures the result credits
(8 behind a queue of 8) and stops on any other count.

.. list-table::
   :header-rows: 1

   * - scenario
     - stimulus
     - checked at the ports
   * - read meets a first group write
     - three hits on a pending line A, then a miss on C, beats back to back
     - every read on its predicted edge, exactly the fourth moved, only A
       and C requested
   * - the same with back-pressure
     - eight held results take every credit, which returns at C's beat
       1, 2, 3, 4 or 7
     - read one edge after the pop, two at beats 3 and 7
   * - read meets a second group write
     - a full queue of 8 probes
     - two reads moved, the probe on C read after the seventh
   * - probes between the two group writes
     - 100 idle cycles after beat 3, seven hits accepted meanwhile
     - no result before beat 7, rows 4 to 7 bit for bit, only A requested
   * - busy set
     - all four ways held by queued probes, the pointer at each way, a
       miss on E
     - E requested after A's beat 7 and before B's, later probes on B
       read B, every line of the set probed again
   * - held beats
     - the middle line of three with 1 to 3 idle cycles after each beat
       but 3 and 7
     - every row bit for bit, reads on schedule

A last section checks the round-robin pointer of every one of the 32 sets
by the lines that it requests. Only the cache unit bench sees the grant
cycles, the group write itself and the hold register. We saw the case
fail on a damaged expected value and on damaged copies of the RTL: pending
cleared at the first group write, a read not held back by a group write,
a group write that blocks reads for two cycles (caught by this case
alone), a referenced or a pending way replaced, and the hold emptied only
at the second group write.

The set function's stride table (specification, 32 KB derivative) is
checked by scripts/check_set_strides.py on the model's ``tag_set``, for
every face and level 0 to 12. It passes on the derivative's model and
fails on the released 2-bit function, where 23,000 runs miss the table.

The unit benches of the changed units run on the patched copy:

- The cache bench (tests/unit/cache) drives the cache with a behavioural
  model of the 128-bit bank, at depths 8, 16 and 24 and seeds 1 to 3.
  Each run checks about 8,500 probe reads and 3,300 fills, with 130 to 670
  reads held back by a group write and four core resets with one, two or
  three beats of a group held. It failed on three damaged copies of the
  RTL: the beat counter's reset removed, the halves of the odd banks
  swapped, and a line made ready after its first group write.
- The address bench (tests/unit/tb_tex_addr.sv) checks the new word,
  half and texel fields against the model's vectors, and fails on a
  damaged expected value.
- The model test (33 tests) checks the bank layout, the quad reads, that
  the two group writes cover every texel of a line once, and the sets,
  each against a damaged layout that it catches.

On the patched copy the model test, the six unit benches and the bench
pass (twelve runs in about 4.4 s of simulation). Coverage reached lines
99.9% (1074 of 1075) and branches 99.8% (603 of 604), the default arm of
the edge table alone unreached, as released. Mutants reached 96.7% (29 of
30) over all modules and 90% (18 of 20) in control logic. No mutant of
the default draw falls in the derivative's logic, and the three survivors
are release 1.3's, as listed under Idle-status ECO. A second draw (seed
2) left two survivors in the round-robin pointers of one set, which only
change which free line is replaced. The pointer check of ``test=groups``
was added for them and catches both. That draw leaves one survivor in
released logic, the level offset in ``tex_addr.v`` (line 47 of the
derivative's copy). It is the survivor of the same draw on the main
level, which is equivalent at the ports (Mutants, Second draw).

On commit 3a65fa5 the set section of ``test=cache`` runs
over the derivative's 32 sets. The twelve runs passed with 4.6 s of
simulation, coverage stayed at 1074 of 1075 lines and 603 of 604
branches, and the second draw passed with 29 of 30 over all modules and
20 of 20 in control logic, the level offset its only survivor.
