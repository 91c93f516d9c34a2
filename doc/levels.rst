amravati-tex levels and releases
================================

The block is built and signed off as several levels from one RTL. Each
level has its own sign-off configuration in signoff/ and its own results
under build/, and make selects it by ``SPEED_GRADE`` and ``DERIVATIVE``.
The main results of every level stand in one table (amravati-tex, Targets
and results); this document keeps the rest, level by level and release by
release. Run numbers refer to the runs index (Runs), which names the record
of each run.

.. list-table::
   :header-rows: 1

   * - level
     - what it is
     - make selects it by
     - results
   * - ``amravati_tex``
     - the released block at 1.0 GHz (release 1.0)
     - no variable (``SPEED_GRADE=1g0``)
     - build/
   * - ``amravati_tex_1g1``
     - the released RTL hardened again at 1.1 GHz in the same die
       (release 1.1)
     - ``SPEED_GRADE=1g1``
     - build/1g1
   * - ``amravati_tex_minlod``
     - ``MIN_LOD`` added to the 1.0 GHz layout as a functional ECO
       (release 1.2)
     - the ``eco-`` targets
     - build/eco
   * - ``amravati_tex_1g1_minlod``
     - the same ECO on the 1.1 GHz layout (release 1.2)
     - the ``eco-`` targets with ``SPEED_GRADE=1g1``
     - build/1g1/eco
   * - ``amravati_tex_compact``
     - release 1.2's function at 1.0 GHz in a die 9% smaller, with spare
       cells (release 1.3)
     - ``DERIVATIVE=compact``
     - build/compact
   * - ``amravati_tex_compact_idle``
     - ``STATUS.IDLE`` made in metal on the derivative's layout with its
       spare cells (release 1.4)
     - the ``idle-`` targets with ``DERIVATIVE=compact``
     - build/compact_idle


Released block, 1.0 GHz
-----------------------

One ``make signoff`` from a clean checkout of commit db3244f (layout run
12) rebuilt the block from the RTL to the GDS and gave ``SIGNOFF PASS`` at
SS and FF in both modes, and every one of the project's own checks passed,
the four-state reset check on the routed netlist included. The RTL was
frozen at commit d754ba0 (``MISS_QUEUE_DEPTH`` 8). One change came after
it, the derivative scale in setup (commit 818a67b), because a review found
that a huge derivative gave too small a footprint. Bank timing, power and
IR drop rest on the SRAMs' typical-only view, so figures through the banks
are estimates.

Run 12's figures that the results table leaves out:

- ``clk_cfg`` at 500 MHz, synchronous: timed with ``clk_core``, no path
  misses.
- Area: cells 9,359.4 um2 and banks 5,617.9 um2 (sign-off).
- Layers: M1 to M7 for signals, M8 and M9 for power, as required (sign-off
  routing check).
- Modes ``func`` and ``shift``: both signed off.
- IR drop: the sign-off computes it at 0.7 V with every bank at its
  Liberty power plus 4 mW, and counts power the same way, 63.2 mW at TT
  (54.7 mW of it the banks). The power figures of the results table count
  each bank at 4 mW.

Placed cells exceed the estimate of about 50,000 by 16%. Synthesis gives
50,948 cells at the smallest allowed queue depth, and the clock tree and
about 3,560 hold cells (scan hops, the banks' 50 ps hold and the block's
own 8 ps of hold) make up the rest (runs 02 to 04 and 12).

Known weaknesses of the design, which every level carries:

- A nearly radial derivative (one along the direction) of about 2^23
  times the major axis or more can give a full-scale footprint with a
  direction of its own, because the shared scale's rounding then exceeds
  the clamp (specification, Face-space derivatives).
- The cache models have no liveness proof of the pipeline, and the tag
  stage's forward is outside them (cache models, Results).
- One general and two control mutants survive in the sign-off run (within
  its bars). The verification notes give the cycle-level argument why each
  cannot change an output.
- The flow's own extraction reads hold up to 3.3 ps better than the
  sign-off's. The routed-layout repair's margin covers it (runs 09 to 11).
- Filter and accumulator are placed north and west of the middle, not in
  the south-west corner first planned (run 12).

Release 1.0
~~~~~~~~~~~

Release 1.0 is commit 191d6ea. From a clean checkout of it, ``make
signoff`` gave ``SIGNOFF PASS`` with every own check passed, ``signoff run
signoff/amravati_tex.toml --release`` passed on the same build with nothing
open, and ``make handoff handoff-check`` built the hand-off views and
passed their read-in check (run 13). Its layout is run 12's (final DEF MD5
3998f039c76ae3c9f256cf90aeec887c). Later commits add the power figures per
corner (``make power-corners``), the 1.1 GHz grade and documents, and the
1.0 GHz layout stayed byte for byte the released one up to release 1.6
(run 22 and every release run up to run 59). Release 1.7 lays it out
again from the mended update sequence.

- Closed: every target, the block's own 8 ps of hold at SS and FF in both
  modes, the four-state reset check on the routed netlist, and the
  hand-off views with flat timing within 3 ps of the sign-off.
- Open: none in the sign-off. The known weaknesses above stand, and the
  figures through the banks are estimates.


Speed grade 1.1 GHz
-------------------

The 1.1 GHz grade (``SPEED_GRADE=1g1``, sign-off level
``amravati_tex_1g1``) is the released RTL hardened again at 909 ps on
``clk_core`` and 1818 ps on ``clk_cfg``, with each functional port budget
at the same share of the period and shift mode as released (specification,
Speed grade 1.1 GHz). Every result of it lies under build/1g1. Without
``SPEED_GRADE``, make builds the 1.0 GHz block.

The released layout missed setup at 909 ps by up to 54 ps, only inside the
walker, setup and accumulator units (run 14). The grade's synthesis gives
those three units extra setup margin (40 ps up to release 1.6, 30 ps from
release 1.7), so that their carries are built wider, and uses its longest
effort. The grade's die, pins, banks and
abstract equal 1.0's (``make footprint-check``). One ``make signoff
SPEED_GRADE=1g1`` and the record run gave ``SIGNOFF PASS``, and every own
check passed (run 18). The grade's flow then gained a buffer on the row
nearest the pin for an input whose loads lie far inside, because
``req_valid`` had driven 22.4 fF of wire from its pin and its timing model
missed the read-in check's tolerance. Run 21 is the grade with those
buffers, and its figures stand in the results table.

The grade's own limits are the periods above, the port budgets of 409,
364, 455, 500 and 727 ps (shift as at 1.0 GHz), the released die held by
width and height goals, a synthesized cell area within about 5% of 1.0's,
and 4.4 mW a bank for IR drop. Run 21's figures that the results table
leaves out:

- Port budgets: met (sign-off).
- Synthesized cell area: +1.5% over 1.0's (13,462.9 um2 with banks).
- IR drop: 1.00% of 0.63 V.
- Leakage on the sustained workload at SS: 1.36 mW, 25% over 1.0's
  (estimate).
- Hand-off read-in check (run 23): flat timing within 0.6 ps, and the
  models within the tolerance but at the reset pins, as at 1.0 GHz, and at
  ``fill_req_ready`` (setup at SS, 6.6 ps), which were listed then.

The faster grade costs 3.7 mW at SS for the block (3.2 mW of it the banks'
faster rate), 7 points more SLVT cells and 1.5% more cell area, and its
``clk_cfg`` window at the top narrows to 14.5 ps early and 68.6 ps late.

Known weaknesses of the grade, as of release 1.7 (run 64):

- The grade's hold at FF is +10.0 ps, 2.0 ps over the block's own 8 ps.
- The walker loop's add at 1.1 GHz is a widened carry (fewer full adders
  and carry-skip blocks), not a full parallel-prefix tree. Synthesis stops
  widening once its margin is met (runs 15 to 18).
- The grade's placement stands at 59.9%, 0.1 points under the floorplan's
  bound, and its starting utilization at 55.2% against 56%, so a later
  change that adds cells to it must find area elsewhere. With 40 ps of
  synthesis margin the mended RTL passed both bounds (runs, Release 1.7).
- Up to release 1.6 the grade's SS model read 6.6 ps less setup at
  ``fill_req_ready`` than flat timing, through the kit's full adders
  (integration notes, Speed grades). On release 1.7's layout the model is
  within 0.2 ps, but the cause in the model writer stands, and another
  synthesis can bring it back.

Release 1.1
~~~~~~~~~~~

Release 1.1 is commit 0e7bf21. It holds both grades: the released 1.0 GHz
block, whose layout is unchanged, and the 1.1 GHz grade. Clean checkouts of
it ran the release commands for each grade (runs 22 and 23):

- 1.0 GHz: ``make signoff`` gave ``SIGNOFF PASS`` with every own check
  passed and the released layout (final DEF MD5
  3998f039c76ae3c9f256cf90aeec887c), ``make handoff handoff-check``
  passed, and ``--release`` passed with nothing open.
- 1.1 GHz: ``make signoff SPEED_GRADE=1g1`` gave ``SIGNOFF PASS`` with
  every own check passed and run 21's layout (final DEF MD5
  51ff4f4c4b4653f01e7aed2041e81b4a), ``make handoff handoff-check
  SPEED_GRADE=1g1`` passed, ``--release`` passed with nothing open, and
  ``make footprint-check`` passed against run 22's views.

An earlier attempt on commit 517031a (runs 19 and 20) was not declared,
because the grade's read-in check failed at ``req_valid`` and
``fill_req_ready``.

Closed: every target of both grades, the block's own 8 ps of hold at SS
and FF in both modes, the four-state reset check on both netlists, and the
hand-off views of both grades with flat timing within 0.6 ps of the
sign-off. Open: at ``fill_req_ready`` the grade's SS model is 6.6 ps
optimistic for setup against flat timing, and the port keeps 80.1 ps of
setup slack at its budget. Release 1.1's read-in check passed because the
port was listed inside it. The listing was taken out afterwards, so the
grade's read-in check now fails there and the miss stands in
signoff/pending. The known weaknesses above stand for both grades, and the
figures through the banks are estimates.


Minimum-level ECO
-----------------

``MIN_LOD`` at 0x018 sets a lower bound on the mip level (interface,
Registers; specification, Mip level). It went into both grades' routed
layouts of release 1.1 as a functional ECO, so that the top keeps the
abstract, pins, placement and clock trees it integrated. The released RTL
stays as it is: the RTL, model and test changes are the patch
eco/minlod.patch, which make applies to a copy under build/eco. That copy
is synthesized with the grade's released settings, a script finds the
changed cones against the released layout's netlist, and a stage of its own
(flow/scripts/eco_apply.tcl, flow variants ``minlod`` and ``1g1_minlod``)
places them into the released final database with every released cell
locked, stitches the new flops into chains of their own clock, routes the
touched nets and runs the released hold stage, fill and GDS. The levels
are ``amravati_tex_minlod`` and ``amravati_tex_1g1_minlod`` (runs 24 to
26). Each includes its grade's limits unchanged and adds the frozen
layout (ports, pins, pin order, outline, placement, clock tree, M8 to M9,
unchanged but the excepted cells) and a goal of at most 600 added cells.

The results table gives run 26's figures, with the cell counts, IR drop,
DRC, LVS and mutants from the release runs 27 and 28 on the same layouts.
Placed cell area is 9,371.7 um2 at 1.0 GHz (release 57,793 cells,
9,359.4 um2) and 9,508.8 um2 at 1.1 GHz (release 59,520 cells,
9,495.7 um2). Power as the sign-off counts it is 63.25 mW (release
63.25 mW) and 69.51 mW (release 69.50 mW). ``make power-corners`` and
``make model`` were not run on the ECO layouts.

Known weaknesses of the ECO levels:

- Through release 1.4 they were not signed off by the command: its
  equivalence check left the 67 registers of the face multipliers in setup
  undecided, because the ECO layout keeps the released synthesis's
  multipliers and the patched copy's synthesis, then the reference, built
  them with other gates. The item stood in signoff/pending as a fault of
  the command until the reference kept the released gates (After release
  1.4 below). The project's own proof (``make eco-eqcheck``) proves the ECO
  netlist equal to the patched synthesis as well.
- The 1.1 GHz ECO level's read-in check fails at ``fill_req_ready``, as
  on the grade.
- In the ECO layouts the AXI4-Lite ready, valid and response outputs leave
  the block up to 57 ps (1.0 GHz) and 73 ps (1.1 GHz) later at SS, because
  the new logic loads the configuration reset's gating net that drives
  their gates. They keep their budgets. A buffer on the new loads would
  have avoided it.
- The ECO's netlist change is found by simulating both netlists on random
  and small-bus words, which proposes but does not prove. The equivalence
  proof of the ECO layout decides.
- Its chains hold 1,502 flops in two chains and 1,498 in six.

Release 1.2
~~~~~~~~~~~

Release 1.2 is commit 3a4bb53. It holds the two released layouts, byte for
byte, and their minimum-level ECOs. Clean checkouts of commit cc244e7 ran
``make signoff SIGNOFF_ARGS=--release`` for each grade (runs 27 and 28).
The commits after it up to the release commit change no build input.

- Released levels: ``SIGNOFF PASS`` with the release bars at both grades,
  every own check passed, final DEFs as released
  (3998f039c76ae3c9f256cf90aeec887c and
  51ff4f4c4b4653f01e7aed2041e81b4a).
- ECO levels: 27 groups passed, every own check passed (the equivalence
  proof among them), final DEFs 00d9aee1afd0de0053468453e3287964 (1.0 GHz)
  and a848dfa68671a3ac78ba20dc13202288 (1.1 GHz). They fail the command's
  equivalence check and its record item, because runs/signoff.csv had no
  row for them yet. The rows came with release 1.3.
- Hand-off: both grades' views and their ECO's were built from the release
  builds. The 1.0 GHz read-in checks pass, and the 1.1 GHz grade's and its
  ECO's fail at ``fill_req_ready`` only. The ECO footprints equal the
  release's, and the AXI4-Lite arc differences are in the integration
  notes.

The ECO levels are not signed off: the command's equivalence check leaves
67 multiplier registers undecided, which stands as a fault of the command
(``tool:``) with the project's proof standing in. Open besides: the
1.1 GHz grade's ``fill_req_ready`` model, at the grade and its ECO level
(signoff/pending). Closed: every target of all four levels, the block's own
8 ps of hold, the four-state reset checks, the scan shift through every
chain, the frozen layout (no released cell moved, no clock buffer added or
moved, supply layers untouched) and the footprint against the release. The
figures through the banks remain estimates.


Compact derivative
------------------

``amravati_tex_compact`` (``DERIVATIVE=compact``, results under
build/compact) is release 1.2's function, the minimum-level ECO included,
laid out afresh at 1.0 GHz in a die 9% smaller, with 896 spare cells for
later metal-only fixes (specification, Compact derivative). It is
synthesized from the ECO's patched copy with the released 1.0 GHz settings
and signed off from that copy's root. The released scripts build its
floorplan, pins, grid, chains and clock tree by query. Only the outline,
the density setting and the spare cells are its own. Its figures in the
results table are from run 30 on 803d869 (runs 29 and 30).

.. image:: ../runs/layout_compact.png
   :width: 400
   :alt: layout of the compact derivative, run 30

What it saves: 2,252.4 um2 a copy (8.9%), 0.216 mm2 over 96 copies. What
it costs: setup is 3 ps better than release 1.0's and 202 fewer hold cells
were placed, so timing costs nothing. Power on the sustained workload is
0.3 mW higher at SS (41.1 against 40.8 mW, estimates, with the ECO's logic
and the spare cells), IR drop rises from 0.82% to 1.42%, and the rows
under the banks are 67% full, which leaves less room for later changes
than the released block's 58%. The window in which ``clk_cfg`` may arrive
late against ``clk_core`` narrows from 84.3 to 70.6 ps at FF (integration
notes, Compact derivative).

Known weaknesses of the derivative:

- Its models need 7 to 10 ps more setup at ``axi_araddr`` and 5.5 ps more
  hold at ``fill_data_valid`` (SS) than flat timing, and are listed. The
  cause is not traced.
- Its rows are 67% full, and its IR drop is 1.42%.
- Its repair steps each warn that 116 tie cells drive more than one input.
  These are the spare cells' tie nets, which are kept from repair on
  purpose, and a log scan for warnings sees them.

Release 1.3
~~~~~~~~~~~

Release 1.3 is commit 5f44b6b. It holds the four layouts of release 1.2,
byte for byte, and the compact derivative. Clean checkouts ran the release
commands of each (runs 31 to 33): the derivative on commit a2e83d3, the
1.0 GHz levels on 4987821 and the 1.1 GHz levels on 073417a. The commits
between them and after them change no build input of the levels that they
did not run.

- Compact derivative: ``SIGNOFF PASS`` with the release bars (28 passed,
  nothing open), every own check passed, the spare cell check and its
  self-check among them, final DEF c746f8a023ea8860ed8a76351ee6fd15 (run
  30's). Its hand-off views were built and their read-in check passed, and
  the comparison with release 1.0's abstract found every pin on its edge in
  its order, with the die, pin and bank places changed.
- Released levels: ``SIGNOFF PASS`` with the release bars at both grades,
  every own check passed, final DEFs as released.
- ECO levels: 28 groups passed, the record item now among them, and every
  own check passed. Final DEFs are as in release 1.2. They fail only the
  command's equivalence check, a ``tool:`` row.

Closed by this release: the ECO levels' record rows, and the derivative at
every target of the 1.0 GHz block in its own outline. Open: the ECO levels'
equivalence item (``tool:``, the project's proof standing in) and the
1.1 GHz grade's ``fill_req_ready`` model at the grade and its ECO level,
both in signoff/pending. The figures through the banks remain estimates.

Idle-status ECO
---------------

``amravati_tex_compact_idle`` (``make DERIVATIVE=compact idle-layout``,
results and views under build/compact_idle) is the compact derivative
with ``STATUS.IDLE``, made in metal on the derivative's final database
with 21 of its spare cells (specification, Idle status and Idle-status
ECO). No cell is added, removed, resized or moved, and the fill is
unchanged. ``make signoff DERIVATIVE=compact`` signs it off after the
derivative, from its own patched copy's root, with the derivative's own
checks on the ECO layout and the list of used spares. Its figures in the
results table are from run 35 on 66ae807 (runs 34 and 35); a clean
checkout of 3ce5fca built the same final DEF (MD5
0c16a62c790a09fdb6aab23327f244f8) from the derivative's
(c746f8a023ea8860ed8a76351ee6fd15).

.. image:: ../runs/idle_layout_compact.png
   :width: 400
   :alt: the idle-status ECO layout with its used spares, run 34

What it costs: 21 of 896 spare cells (one of the 88 spare flops), 63 nets
routed again, 442 um of wire. Timing, clock, IR drop and area figures are
the derivative's within 0.3 ps and 0.1 points. The AXI4-Lite address pins
need up to 22 ps more setup in the SS model, from the new 0x004 decode on
their decode nets (integration notes, Idle-status ECO).

Known weaknesses of the ECO level:

- The routing aim of M1 to M5 alone was missed: M6 changed on 9 rewired
  nets (9 shapes removed, 20 added) and M7 on one (6 removed, 4 added).
  No neighbouring net moved. Limiting the detailed router to M5 broke the
  routed database (run 34).
- The cone takes 20 gates against the plan's 3 to 12, since
  ``pipeline_idle`` is no net of the derivative. 875 spares are left;
  14 of the grid groups' 144 NAND2 and NOR2 gates are used, in six groups
  around the update unit and the setup stages.
- The bench cannot place a ``STATUS`` read at the edges where ``IDLE``
  changes at the start and end of a write's sequence (26 reads unchecked),
  and the synchronous reset of ``status_idle_q`` is masked at the ports by
  ``UPDATE_BUSY``; the unit bench and the four-state reset check cover
  those (verification notes, Idle-status ECO).
- Its models carry the derivative's listed ports (``axi_araddr`` setup,
  ``fill_data_valid`` hold at SS, the resets), with the same causes.

Release 1.4
~~~~~~~~~~~

Release 1.4 is commit a146325. It holds the five layouts of release
1.3, byte for byte, and the idle-status ECO. Clean checkouts on a new
machine built every level from RTL (runs 37 to 39). The layouts of the
1.0 GHz and 1.1 GHz levels were built on 4593388 and signed off after a
pull to 6316028; the derivative and its ECO were built on 3ce5fca and
signed off after a pull to c6501e7, which adds the ECO's record rows. The
commits between them change no layout input of the levels run, and the
ones after c6501e7 change documents only.

- Idle-status ECO: ``SIGNOFF PASS`` with the release bars (29 passed,
  nothing open), every own check passed on the ECO layout with the list of
  used spares, final DEF 0c16a62c790a09fdb6aab23327f244f8 (runs 34 to
  36's). Its hand-off views were built, the read-in check passed with the
  derivative's listed ports, the footprint equals the derivative's, and
  the AXI4-Lite arcs differ as the integration notes list.
- Compact derivative and released levels: ``SIGNOFF PASS`` with the
  release bars, every own check passed, final DEFs as released.
- Minimum-level ECO levels: 28 groups passed and every own check, final
  DEFs as in release 1.2; they fail only the command's equivalence check,
  the ``tool:`` row, which the retry left as it was.

Closed by this release: the idle status bit on the derivative, made with
its spare cells and signed off. Open: the minimum-level ECO levels'
equivalence item (``tool:``, the project's proof standing in), the
1.1 GHz grade's ``fill_req_ready`` model at the grade and its ECO level,
both in signoff/pending, and the idle ECO's routing aim of M1 to M5 alone.
The figures through the banks remain estimates.

After release 1.4
~~~~~~~~~~~~~~~~~

The minimum-level ECO levels' equivalence item is closed on main (runs 40
and 41 on 59d282e). Their sign-off reference is now built as the idle
ECO's is: the released synthesis with the changed registers' cones of the
patched copy's synthesis (``make eco-reference``), proved equal to the
patched RTL by ``make eco-reference-eqcheck``. Against it the command
decides every register, and both levels give ``SIGNOFF PASS`` with the
release bars, on the same layouts. The ``tool:`` rows left
signoff/pending: the command served the design once the reference kept
the gates that the layout keeps. What stays open is the 1.1 GHz grade's
``fill_req_ready`` model.


32 KB derivative
----------------

``amravati_tex_32kb`` (``DERIVATIVE=32kb``, results and views under
build/32kb) doubles the texel cache to 32 KB for the high-end chips, with
eight ``fakeram_256x128`` banks, 128 lines in 4 tag banks of 8 sets and
its own 3-bit set function, at 1.0 GHz (specification, 32 KB derivative).
It carries release 1.4's function: the released RTL with the
minimum-level, idle-status and cache patches, applied in that order to a
copy under build/derivative/32kb, from whose root it is synthesized with
the released 1.0 GHz settings and signed off. The released scripts build
its floorplan, pins, grid, chains and clock tree by query, with the bank
master, the orientation of the pairs, the least channel and a band under
the row as its own settings, and the spare cells of the compact
derivative. Since release 1.6 a strip of rows under the north edge holds
the input port buffers, and the full adders between the input ports and
their first registers are taken apart, so that its fill pin models follow
flat timing (runs 53 to 58). Its figures in the results table are from
run 58 on a12bc86; release 1.5's layout was run 47 on b796fff (final DEF
MD5 d59b1f241105984cd3b7b3e36ba0cc05).

.. image:: ../runs/layout_32kb.png
   :width: 400
   :alt: layout of the 32 KB derivative, run 58

What it gains: repeated 16:1 passes over a working set between 16 KB and
32 KB keep one probe per cycle after the first pass (bench case
``reuse``, 1.0 against 0.184 on release 1.4's 16 KB function, which
refills every line on every pass). What it costs: 38,543.5 um2 a copy,
52.6% more than release 1.0 (3.700 mm2 over 96 copies against 2.424), and
74.2 mW on the sustained workload at SS (75.0 at TT, 78.3 at FF, each
bank at 8 mW; release 1.0: 40.8, 41.5, 44.4 mW with banks at 4 mW), all
estimates, from release 1.5's run 47. In run 58 setup keeps +30.9 ps at
SS, against +37.4 ps released, and the clock reaches its latest pin at
257.0 ps. Placed cells rise to 68,083, of them 1,064 spares and 260 port
buffers.

Known weaknesses of the derivative:

- Its setup margin at SS fell from +44.1 ps (run 47) to +30.9 ps (run
  58), in the accumulator, a path that neither change touches; the walker
  loop keeps +54.3 ps. Hold at FF keeps +8.6 ps, 0.6 ps over the block's
  own 8 ps.
- A band one tile row high sees 16 KB only (``reuse_row``, 0.188 probes
  a cycle), as the quad's tag-bank property requires.
- The set function gives eight sets only to runs aligned to their span.
  No function can do so from any start at strides 2 and 4 together
  (design review D6), so unaligned runs are bounded at 2 tiles a set
  along x or y and 3 along a diagonal.
- A second mutant draw (seed 2) leaves a survivor in released logic, the
  level offset in ``tex_addr.v``. It is equivalent at the ports, because
  ``SIZE_LOG2`` never exceeds 12 (verification notes, Mutants).
- The cache pipeline model covers one tag bank of one set with two ways;
  four ways, eight sets and grants with several misses are left to the
  released model and the benches (cache models, 32 KB derivative).
- Its models carry the released list of ports (``axi_araddr``, the
  resets) with the same causes.

Release 1.5
~~~~~~~~~~~

Release 1.5 is commit f6be722. It holds the six layouts of release 1.4,
byte for byte, and the 32 KB derivative. Clean checkouts built every level from RTL at 8 threads
(runs 48 to 51, runs, Release 1.5): the 1.0 GHz levels on 8af5dc3, the
1.1 GHz levels on 7dd2fda, the compact derivative and its ECO on
0872953, and the 32 KB derivative on f4792d0. The commits between them
change the flow's global placement hook, its routed hold stage and its
configuration only in branches that the 32 KB derivative's settings
select, and a clean checkout of f4792d0 rebuilt all four released final
DEFs byte for byte. The later commits change documents, the footprint
comparison, the power target and signoff/pending.

- 32 KB derivative: ``SIGNOFF PASS`` with the release bars (28 passed,
  nothing open), every own check passed, final DEF
  d59b1f241105984cd3b7b3e36ba0cc05 (run 47's). Its hand-off views were
  built, and the read-in check fails at the two pending items only. The
  comparison with release 1.0's abstract found every pin on its edge and
  layer in its order, with the die, pin places and banks changed.
- Every earlier level: ``SIGNOFF PASS`` with the release bars, every own
  check passed, final DEFs as released; the read-in checks pass but for
  the 1.1 GHz levels' ``fill_req_ready``.

Closed by this release: the 32 KB derivative, signed off by the command.
Open: the read-in checks of the 1.1 GHz levels and of the 32 KB
derivative, in signoff/pending. The figures through the banks remain
estimates.


Release 1.6
~~~~~~~~~~~

Release 1.6 is commit deb363e. It holds the six layouts of release 1.5
byte for byte and the 32 KB derivative laid out again (final DEF MD5
81ee83374d6f500e0044bde4d0812c59, against release 1.5's
d59b1f241105984cd3b7b3e36ba0cc05). Four clean checkouts of that commit
built every level from RTL at 8 threads (runs 59 to 62, runs, Release
1.6). Three of the first sign-offs were killed when the machine ran out
of memory, and ran again in the same clones; the record says how.

- Every level: ``SIGNOFF PASS`` with the release bars, every own check
  passed, final DEFs as listed in the record.
- 32 KB derivative: its read-in check passes, every fill pin's model
  within 0.9 ps of flat timing, with the reset and ``axi_araddr`` rows
  listed as pessimistic. Power 74.5, 75.4 and 78.8 mW at SS, TT and FF
  (estimates), ``reuse`` 1.0 and ``reuse_row`` 0.188 probes a cycle, and
  the comparison with release 1.0's abstract passes with the die, pin
  places and banks listed as changed.
- The bench's ``test=cache`` ends with a check of every set's reference
  counts and round-robin pointer. It catches two survivors of the second
  mutant draw, and the third (the level offset) is equivalent at the
  ports (verification notes, Mutants). Every level's bench carries it,
  the ECO and derivative patches with it.
- Release 1.0's power on the sustained workload at SS is broken down by
  clock tree, registers, logic, banks, threshold voltage and unit (run
  52, ``make power-breakdown``). Nothing changed from it.

Closed by this release: the 32 KB derivative's fill pin models, and the
second draw's mutant survivors. Open: the read-in checks of the 1.1 GHz
levels at ``fill_req_ready``, whose cause the port trace found and whose
fix the integration notes give; the grade's layout stays as released. The
figures through the banks remain estimates.

Release 1.7
~~~~~~~~~~~

Release 1.7 is commit 43c87b6. The update sequence keeps a
configuration release that the core has seen owed until a sequence
serves it, also when a second ``rst_cfg_n`` pulse begins first
(specification, Sampler state and the update sequence). The change is in
``tex_cfg_update``, which every level carries, so every level was laid
out again from the RTL, and no layout of release 1.6 is kept. Four clean
checkouts built the layouts and ran each level's sign-off with
``--record`` and its own checks (runs 63 to 66), and the release
sign-offs ran on the same builds (runs 67 to 70, runs, Release 1.7).

- Every level: ``SIGNOFF PASS`` with the release bars, final DEFs as
  listed in the record. The bench's ``test=resets`` covers the mended
  case (verification notes, Resets).
- Own checks: all pass but the read-in checks. At the 1.1 GHz grade,
  synthesis of the mended RTL with 40 ps of extra margin built 1.4% more
  area and failed the floorplan's starting utilization (56.0%, 54 +/- 2%),
  so the grade's margin is now 30 ps (runs, Release 1.7).
- Read-in checks: the reset pins fail on every level, now that they are
  stated as misses (integration notes, Resets). ``fill_req_ready`` of
  the 1.1 GHz levels is now within the tolerance (0.2 ps at SS, run 64),
  on the grade's new synthesis; its path was not traced again. Every
  other port outside the tolerance is pessimistic and listed.
- The idle-status ECO was made again on the new derivative: its terms were
  found again by simulation (scripts/idle_terms.py), its flop takes a leaf
  that clocks registers, and a spare hold buffer stands ahead of its D. It
  uses 22 spares against 21.
- The minimum-level ECO was placed into both grades' new layouts by the
  released scripts, and its frozen except lists follow the new layouts.

Closed by this release: the dropped configuration release and the 1.1
GHz levels' ``fill_req_ready`` model. Open: the reset pins' models on
every level, in signoff/pending. The figures through the banks remain
estimates.


Test streams
------------

``make ci`` runs the reference model's self-test, the sign-off command's
lock, design, bench, mutants and coverage checks, the unit testbenches,
the four-state reset check, and the flow through global placement with the
floorplan and scan check, the early sign-off and the equivalence proof of
the placed netlist. The 1.1 GHz grade gets its design and bench checks at
its period and the same flow, check, early sign-off and proof, in a stream
beside the others. A fourth stream applies the minimum-level ECO's patch
to a copy, runs the model test and the unit testbenches there, and the
sign-off's lock, design and bench checks on both ECO levels. It needs the
``patch`` command. A fifth runs the compact derivative's lock, design and
bench checks from that copy, then its flow through global placement with
the spare cells, its floorplan and scan check, the early sign-off and the
equivalence proof of the placed netlist. The same stream then runs the
idle-status ECO's lock, design and bench checks from its own patched copy,
and builds its reference netlist from the derivative's synthesis and
proves it equal to the patched RTL. The ECO stream also runs the model
test and the unit testbenches on the idle-status copy. A sixth stream
runs the 32 KB derivative's lock, design and bench checks from its own
patched copy, then its flow through global placement with the spare
cells, its floorplan and scan check, the early sign-off and the
equivalence proof of the placed netlist against the copy's RTL.


Building a release
------------------

From a fresh clone, with the tools of tools/README.rst on the path and
OpenROAD-flow-scripts in ``FLOW_HOME`` (default ``/opt/orfs/flow``), these
commands rebuild and check everything for the 1.0 GHz block and its ECO.
build/ may be a link to a folder with some 15 GB free. They take about two
and a half hours at 8 threads, most of it the two sign-off runs. On a machine of 48 GB run at most two sign-offs side by side: three
beside a layout ran it out of memory (runs 59 to 62).

.. code-block:: sh

   make signoff SIGNOFF_ARGS=--release
   make handoff handoff-check eco-handoff-check eco-footprint-check eco-arcs

For the 1.1 GHz grade, with both grades' views built:

.. code-block:: sh

   make signoff SPEED_GRADE=1g1 SIGNOFF_ARGS=--release
   make handoff handoff-check eco-handoff-check eco-footprint-check eco-arcs SPEED_GRADE=1g1
   make footprint-check

For the compact derivative, with release 1.0's views built:

.. code-block:: sh

   make signoff DERIVATIVE=compact SIGNOFF_ARGS=--release
   make handoff handoff-check DERIVATIVE=compact
   make footprint-compare-compact
   make idle-handoff-check idle-footprint-check idle-arcs DERIVATIVE=compact

The first command also builds and signs off the idle-status ECO.

For the 32 KB derivative, with release 1.0's views built (their paths as
``FOOTPRINT_REFERENCE_DEF`` and ``FOOTPRINT_REFERENCE_LEF`` when they lie
in another clone):

.. code-block:: sh

   make signoff DERIVATIVE=32kb SIGNOFF_ARGS=--release
   make handoff handoff-check DERIVATIVE=32kb
   make footprint-compare-32kb footprint-compare-32kb-self DERIVATIVE=32kb
   make power-corners DERIVATIVE=32kb

``make signoff`` writes the sign-off runs to build/signoff/amravati_tex
and build/signoff/amravati_tex_minlod, which the read-in checks compare
their flat timing with.


Hand-off views
--------------

The views land in build/handoff, and the ECO's in build/eco/handoff
(build/1g1/handoff and build/1g1/eco/handoff for the grade,
build/compact/handoff for the derivative, build/compact_idle/handoff for
its idle-status ECO, build/32kb/handoff for the 32 KB derivative). The integration notes say how
the top uses them.

.. list-table::
   :header-rows: 1

   * - file
     - view
   * - ``amravati_tex.gds``
     - layout, banks as empty cells (the platform has no bank layout)
   * - ``amravati_tex.lef``
     - abstract: signal pins on M4 to M7, supply pins on M9, M1 to M8
       blocked
   * - ``amravati_tex.v``
     - routed netlist
   * - ``amravati_tex_ss.lib``, ``amravati_tex_ff.lib``
     - timing models, each written in a session of its own corner
   * - ``amravati_tex_ss.spef``, ``amravati_tex_ff.spef``
     - extracted parasitics
   * - ``amravati_tex_func_ss.sdc`` and the three others
     - constraints for each mode and corner, with the port delays written
       out against the layout's clock arrival


Make targets
------------

Every target below takes ``SPEED_GRADE=1g1`` for the 1.1 GHz grade, and
the layout, sign-off, check, hand-off and power targets take
``DERIVATIVE=compact`` for the compact derivative and ``DERIVATIVE=32kb``
for the 32 KB derivative.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make layout``
     - RTL to routed GDS, a database saved after each stage
   * - ``make signoff``
     - the released layout and its minimum-level ECO (with
       ``DERIVATIVE=compact``, the derivative and its idle-status ECO), the whole sign-off
       run of each level, and the project's own checks on each (clock
       insertion delay, skew and slew at every register and bank clock
       pin, SLVT share, utilization and aspect, the walker loop's slack,
       the scan shift simulation, the four-state reset check on the
       synthesized and the routed netlist, each reset alone and both, the
       block's own 8 ps of hold, and for the ECO the equivalence proof).
       ``SIGNOFF_ARGS=--release`` applies the release bars
   * - ``make eco-layout``, ``make eco-checks``
     - the ECO alone: patched copy, its synthesis, the netlist change, the
       ECO stage on the released database, hold, fill and GDS, then the
       own checks of the ECO layout
   * - ``make eco-eqcheck``
     - the project's equivalence proof of the ECO layout's netlist against
       the patched copy's synthesis
   * - ``make eco-handoff``, ``make eco-handoff-check``,
       ``make eco-footprint-check``, ``make eco-arcs``
     - the ECO layout's hand-off views and read-in check, its die, pins,
       banks and abstract against the released grade's, and its AXI4-Lite
       arcs against the release's
   * - ``make eco-test``, ``make eco-picture``
     - the model test and unit testbenches on the patched copy, and the ECO
       layout's picture with its added cells marked
   * - ``make handoff``, ``make handoff-check``
     - the hand-off views from the final layout, and their read-in check:
       the abstract and models read in a fresh session, a flat timing of
       the netlist with its SPEF and constraints at SS and FF in both modes
       against the sign-off's WNS (within 3 ps), and the models against
       that flat timing at every port (5 ps or 2%)
   * - ``make handoff-check-self``
     - the read-in check on damaged views, each of which must fail
   * - ``make power-corners``
     - the block's power on the sustained workload at SS, TT and FF, from
       a simulation of the routed netlist
   * - ``make power-breakdown``
     - the power at SS from the same simulation, by clock tree, registers,
       logic and banks, leakage by threshold voltage and cell group, and
       power by unit; it fails unless its rows add up to the corner's total
   * - ``make footprint-check``, ``make footprint-check-self``
     - the 1.1 GHz grade's final DEF and abstract against 1.0's (die,
       pins, banks, supply pins, obstructions), and the same check on a
       copy with one pin moved, which must fail
   * - ``make check-spare-cells``, ``make check-spare-cells-self-check``,
       ``make spare-picture`` (``DERIVATIVE=compact``)
     - the derivative's spare cells: counts by kind and group, tied
       inputs, open outputs, none in a chain or on a clock, the grid's
       reach, then the same check on three damaged copies, which must
       fail, and a picture with the spares marked
   * - ``make footprint-compare-compact``,
       ``make footprint-compare-compact-self``
     - the derivative's final DEF and abstract against release 1.0's: pin
       edges, layers and order equal, die, pin and bank places listed as
       changed, and the same comparison on copies with pins swapped or
       moved, which must fail
   * - ``make footprint-compare-32kb``,
       ``make footprint-compare-32kb-self``
     - the 32 KB derivative against release 1.0 in the same way, with the
       banks' masters and orientations listed as changed
   * - ``make bank-report DERIVATIVE=32kb``
     - the bank clock slew and arrival and the worst read, address and
       write paths of the banks at SS, from the saved clock tree stage
   * - ``make idle-layout``, ``make idle-signoff``, ``make idle-checks``
       (``DERIVATIVE=compact``)
     - the idle-status ECO: patched copy, the metal-only stage on the
       derivative's final database, report and GDS; its sign-off from the
       copy's root; the derivative's own checks on it with the list of used
       spares, the four-state check on the reference and the ECO netlist,
       the proof of the ECO netlist against the reference and the shapes
       changed per layer (``idle-layers``)
   * - ``make idle-resynth``, ``make idle-reference``,
       ``make idle-reference-eqcheck``, ``make idle-eqcheck``
     - the patched copy's synthesis, the reference built from the
       derivative's synthesis with the changed registers' cones, its proof
       against the patched RTL, and the ECO netlist's proof against it
   * - ``make idle-handoff``, ``make idle-handoff-check``,
       ``make idle-footprint-check``, ``make idle-arcs``,
       ``make idle-spare-cells-self-check``, ``make idle-picture``
     - the ECO layout's views and read-in check, its footprint and
       AXI4-Lite arcs against the derivative's, the spare cell check on
       damaged copies (a used spare left off the list among them), and its
       picture
   * - ``make global-route``
     - the flow up to global routing, to judge a change there
   * - ``make timing-released SPEED_GRADE=1g1``
     - the released layout timed against the grade's constraints, with
       its failing endpoints by unit
   * - ``make unit``, ``make xcheck``
     - the unit testbenches, the four-state reset check
   * - ``make model``
     - the cache models (outside CI; needs the Debian package ``rumur``)
