amravati-tex design review
==========================

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it. Each finding below came with a failing
case worked through the plan. The fixes are in the specification and the
interface notes, and each row names the test or run that covers it.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A reset pin falls shortly after an edge while ``req_valid`` and
       ``req_ready`` are high. The synchronizer asserts at once, but the
       ready register resets only at the next edge, where the handshake
       completes and the request register is cleared. The footprint is
       lost. The same holds for the AXI readies and ``fill_data_ready``.
     - high
     - Every ready and output valid is ANDed with its domain's
       synchronized reset after its register. The reset path has a
       ``set_max_delay`` bound.
     - bench: resets asserted at random points inside handshake cycles on
       every port
   * - 2
     - A tag valid, pending or count register behind a clock gate whose
       enable is low during reset gets no edge and keeps a stale state. A
       later probe waits for unrelated fills or reads unwritten words.
     - high
     - The synchronized reset is ORed into every clock-gate enable.
     - bench: core reset in mid-traffic with fills outstanding, then an
       access right after release; the same runs on the synthesized and
       routed netlists (sign-off gate-level simulation)
   * - 3
     - State is programmed, ``rst_core_n`` is pulsed alone and a footprint
       is sent in the first cycle after release. The shadow copy holds
       reset values and the footprint uses base 0. After ``rst_cfg_n``
       alone, a footprint in flight can mix old and reset state.
     - high
     - One update sequence after a write, an invalidate and the release of
       either reset: hold requests, drain, copy, clear on invalidate and
       reset, release.
     - bench: each reset alone at its minimum length with non-default
       state, access in the first cycle after ``req_ready`` rises, reset
       in each cycle of the state copy
   * - 4
     - Position (0.95, 0.95), step (0.10, 0.10): both axes cross, and ``v``
       is clamped on the new face. Stepping back does not return to the
       start. The corner clamp is not invertible, so the probe order
       cannot be free.
     - high
     - The walk is fixed: first half from ``P1`` by ``+s``, second half
       from ``P2`` by ``-s``, both start points from setup.
     - model vectors and bench: footprints whose first, second and both
       halves cross a corner
   * - 5
     - Maximum anisotropy written 0 gives no probe, and the accumulator
       divides by zero. Zero levels gives an empty clamp range.
     - medium
     - ``N`` is at least 1. Reset values form a legal sampler. Writes
       outside a field's range are clamped to stated values.
     - bench: writes of 0 and of out-of-range values to every field, and
       a footprint right after ``rst_cfg_n``
   * - 6
     - Direction (1.0, -1.0, 0.25): equal magnitudes, and a face
       coordinate of 1.0 wraps to 0, a whole face away.
     - medium
     - Face coordinates saturate to [0, 1 - 2^-20]. The tie-break is x
       before y before z.
     - model vectors and bench: the 12 edges and 8 corners, one ULP either
       side
   * - 7
     - A probe with one line hit, one miss and one in a fully referenced
       set stalls and retries, counting references up on every try but
       down once. References leak until a set locks. A probe with four
       misses can overflow a tracking FIFO with one free entry.
     - medium
     - The tag stage grants a probe whole or not at all and commits only
       on the grant.
     - cache model (pipeline); bench: fully referenced set, nearly full
       fill FIFOs
   * - 8
     - Two misses in one footprint, 16 beats back to back. Each beat
       writes every bank of one row parity, so the first probe waits for
       all 16 beats.
     - medium
     - Even beats are held and written with the next odd beat into all
       eight banks. Fills take the banks at most every other cycle.
     - cache model (pipeline); bench: back-to-back multi-line fills under
       hits
   * - 9
     - A cube map is rendered again into the same addresses. Old texels
       keep hitting, and only a core reset flushes the cache.
     - medium
     - ``CONTROL.INVALIDATE`` runs the update sequence and clears every
       valid bit once drained.
     - bench: new texture contents, invalidate, new texels returned
   * - 10
     - A footprint clamped to 16 probes steps 2 tiles, so every probe
       lands in one tag bank and two sets. The tag stage stalls after 8
       probes.
     - low
     - The set index XOR-folds tile, face and level bits, spreading tile
       strides of 2 and 4 over all four sets.
     - bench: strided footprints of 2- and 4-tile steps
   * - 11
     - If taps at a face edge came from the neighbour face, a seam quad
       would need two lines in one tag bank and two texels in one bank.
     - low
     - Taps are clamped to the face.
     - model vectors: quads at every face edge
   * - 12
     - ICGx1 drives about ten flops within the 60 ps clock-slew limit. A
       64-bit group gives over 170 ps. Buffers under many gates with an own
       trunk leave gated branches unbalanced.
     - medium
     - The gate wrapper uses ICGx4. The tree builder builds and balances
       below every gate.
     - own clock-tree check in ``make signoff``: insertion delay, skew and
       slew at every register and bank clock pin (runs/index.rst)
   * - 13
     - In a 180 x 120 um core, request pins on the north half of the west
       edge would sit beside the SRAM row and meet its M4 blockage.
     - medium
     - Request pins start below the row's lower edge, result pins below
       them. The pin script derives the ranges from the placed row.
     - floorplan check in CI (pin sides and ranges); placement picture
   * - 14
     - The walker loop is the add, edge select, corner clamp, swap and
       mirror, orientation compose and step select, about 0.75 to 0.82 ns
       at SS in LVT with OCV.
     - low
     - The load mux, clamp and step select are kept off the carry path.
     - placed timing of the loop path at SS, recorded in runs/

Findings not adopted
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - finding
     - reason
   * - Set the cell ceiling to 50,000 so that a larger synthesis fails.
     - The ceiling stays at twice the estimate, because synthesis settings
       alone move the count by half. The 50,000 target is reached with
       ``MISS_QUEUE_DEPTH`` after the first synthesis and is reported from
       the placed count.
   * - Bound the sign-off's own latency and skew figures.
     - Those figures count the mean and the registers of one level, not
       the SRAM clock pins. Our own clock script measures insertion delay
       and skew at every register and SRAM clock pin at every corner, and
       fails ``make signoff`` when one is over.
   * - Carry ``fill_req_addr`` as 40 bits with bits 7:0 tied low.
     - Lines are 256 bytes, so those bits would be constant outputs. The
       port carries bits 39:8, as the integration notes say.
   * - Drop the cache model checking, since the cache is read-only.
     - Fill ordering and the miss queue's release of probes are a main job
       of the block, and findings 7 and 8 lie there.

Second review
-------------

A second reading of the plan against the requirements gave two more
cases. Both held for the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 15
     - Write W1 while ``res_ready`` is held low, so the core cannot drain.
       Pulse ``rst_cfg_n`` alone for its minimum, write W2, release
       ``res_ready``. No reset length can clear the update handshake,
       because it lasts as long as ``res_ready`` stays low. The slave
       takes W1's completion as W2's and sends B, and the next footprint
       uses the reset state instead of W2.
     - high
     - The handshake state is kept in the core across a ``clk_cfg``
       reset. The release is latched as a request of its own, and the
       slave accepts no write until that request's sequence has finished.
     - bench: the stale-completion case
   * - 16
     - With the clock gates' test enable on ``scan_mode``, the gates stay
       open in capture. A part whose enable logic is stuck at 1 passes
       every pattern, yet in use its walker registers are clocked during a
       stall and probes are skipped.
     - medium
     - The test enable is driven from ``scan_en``, so gates follow their
       functional enables in capture. ``scan_mode`` only holds the resets
       released.
     - floorplan and scan check in CI: every clock gate's test enable is
       driven from ``scan_en``

Review of the signed-off design
-------------------------------

A reading of the design as signed off at run 08 gave three more cases
that changed the design or its flow.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 17
     - A derivative component of 2^4 times ``|ma|`` or more, an infinite
       one included, saturated its aligned value on its own. The two terms
       of the face-space derivative lost proportion. In one sweep the
       probe count fell from 14 at 2^3 times ``|ma|`` to 7 at 2^4, so a
       silhouette sampled a fine level along a wrong axis.
     - high
     - Each derivative vector shares one scale, and du and dv are
       multiplied back by it and clamped (specification, Face-space
       derivatives). An RTL change after the freeze.
     - bench: the derivative sweep on every face; setup unit bench:
       saturating vectors; model self-test
   * - 18
     - After ``rst_cfg_n`` alone the bench accepted either the old or the
       reset state until ``STATUS.UPDATE_BUSY`` read 0, because the
       interface notes gave no cycle rule. A core that switched state one
       edge early or late passed.
     - medium
     - The interface notes give the state of each footprint by its edge
       after the release, and when ``req_ready`` falls and rises.
     - bench: the six timed configuration releases in ``test=resets``
   * - 19
     - Hold repair aimed at 10 ps on the global-route estimate, which
       reads short wires slower than extraction. The extracted layout kept
       +2.9 ps at FF, and a flat timing of the top reads a block's hold
       some ps worse, so the top would have had to repair inside the
       block.
     - medium
     - The block keeps 8 ps of hold of its own, and hold is repaired once
       more on the extracted routed layout (specification, Timing
       budgets).
     - runs 10 to 12: +9.1 ps at FF in both modes

Review of the 1.1 GHz grade plan
--------------------------------

The plan for the 1.1 GHz grade (specification, Speed grade 1.1 GHz) was
read against the requirements and the grade's limits by a reviewer who
had no part in it, hunting faults against the budgets. The plan and
limits were fixed as below before any layout of the grade.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - At 909 ps the setup unit's divider steps reach about -54 ps and the
       accumulator's steps about -49 ps, worse than the walker loop
       (-46 ps), yet the plan named only the loop's add.
     - high
     - List every failing endpoint of the released layout by unit first.
       Synthesis margin on the walker, setup and accumulator units, whose
       adds, subtracts and products fail.
     - run 14: 751 failing endpoints by unit and register; the grade's
       whole sign-offs (runs 18 and 21)
   * - G2
     - A design-wide adder remap can add about 20% of cell area. In the
       fixed core that puts starting utilization past 60%, far from 54%.
     - medium
     - The margin only on the three units, and the grade's synthesized
       cell area within about 5% of 1.0's, checked before layout.
     - runs 15 to 17: +1.5% of cells (13,462.9 um2 with banks); the
       utilization check, which failed run 15 at 60.2% and passes the
       grade at 59.8%
   * - G3
     - The limits capped only the die area, so a 200 x 126.4 um die would
       pass at 25,280 um2 and no longer fit the 1.0 slot.
     - medium
     - Die width and height goals at the released die. The grade's
       abstract, DEF pins, banks and supply pins are compared with 1.0's.
     - sign-off goals of the grade; ``make footprint-check``, which fails
       on a pin moved by one track (``make footprint-check-self``)
   * - G4
     - The reset pins stayed bounded by 1000 and 2000 ps, so a 950 ps
       reset path reaches the port gates after the next 909 ps edge and a
       transfer can complete as reset falls.
     - medium
     - The reset bounds follow the grade's periods, 909 and 1818 ps, in
       the functional constraints and the integration notes.
     - the grade's sign-off checks sdc, constrained and exceptions; the
       integration notes, Speed grades
   * - G5
     - The limits scaled the shift mode's port budgets too, below the
       released ones, although shift stays at 100 MHz.
     - low
     - Shift mode keeps the released budgets; its constraints have no
       grade.
     - the grade's sign-off check sdc in mode ``shift``

Review of the minimum-level ECO plan
------------------------------------

The plan for the minimum-level ECO (specification, Mip level; interface,
``MIN_LOD``) was read against the requirements, the released interface and
specification and the ECO's limits by a reviewer who had no part in it,
working concrete cases through the change. The register decode, the clamp,
the results at ``MIN_LOD`` = 0, the floor between setup stages 17 and 18,
the update sequence under each reset and the cell goal held. The plan and
limits were fixed as below before the ECO layouts.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Hold repaired before routing to 8 ps can land near +0.3 ps at FF on
       the new ``min_lod`` to shadow transfer: in the released runs a
       repair to 10 ps after global routing read +10.0 ps and sign-off
       +2.9 ps on the same end.
     - medium
     - The released hold stage runs after the ECO's detailed routing, on
       the extracted wires, at the released 12 ps, with every placed cell
       locked. The block's own 8 ps at SS and FF in both modes is an own
       check of each ECO level.
     - the hold stage's report and the hold margin check
       (scripts/check_hold_margin.py) on runs 25 and 26; the release runs
   * - E2
     - A new ``clk_cfg`` flop put in the nearest chain can land in a
       ``clk_core`` run, giving two clock changes in one chain and either
       two lockup latches outside the excepted cells or shift hops across
       two trees.
     - medium
     - The four ``clk_cfg`` flops are spliced between two ``clk_cfg``
       flops of chain 7's segment, the four shadow flops between two
       ``clk_core`` flops. No lockup latch is added; the eight chains stay.
     - scan shift simulation of each ECO layout through every chain; the
       frozen clock tree check of both ECO levels
   * - E3
     - More released tests depend on 0x018 than the register case: the
       configuration unit's vectors, the model's test of ``SLVERR`` there,
       the setup unit's bench (new input left open) and the register case,
       whose random write to 0x018 now sets a floor.
     - low
     - Each is generated again from the new model or drives the new input,
       in the ECO's patch.
     - ``make eco-test`` (model test and the six unit benches on the
       patched copy) and the bench of both ECO levels, in CI
   * - E4
     - The plan said the top keeps the released timing models, but the
       cones from ``axi_araddr`` to the read data and response registers
       change, so the Liberty arcs at that port change.
     - low
     - The top keeps abstract, pins, placement and clock trees and takes a
       new netlist, Liberty and SPEF. The ECO's AXI4-Lite arcs are
       compared with the release's (``make eco-arcs``), and the
       differences stand in the integration notes.
     - read-in check of each ECO level; integration notes, Minimum-level
       ECO
   * - E5
     - The plan asked for a reason with each excepted cell, but the frozen
       table takes one reason, set in the locked limits.
     - low
     - The locked reason names the three excepted classes; the
       configuration lists names only.
     - ``signoff validate`` of both limits files; the frozen check of
       both ECO levels


Review of the compact derivative plan
-------------------------------------

The plan for the compact derivative (specification, Compact derivative)
was read against the requirements, the released floorplan and the
derivative's limits by a reviewer who had no part in it, working the area,
pin counts, spare cells and checks through at the planned outline. The
one-row bank test (180.24 um), the pin counts per edge, the 20 um reach of
the spare grid and the margins of insertion delay, skew, IR drop and SLVT
share held. The plan and limits were fixed as below before the layout.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Spare flops present at global placement reach the released scan
       stitch, which visits every sequential cell: a plain flop stops it as
       neither scan flop nor synchronizer stage, a scan flop with a tied
       scan input reads as stitched already, and the floorplan and scan
       shift checks then count 72 flops outside the chains.
     - high
     - Spare cells are created after global placement and the stitch, and
       legalized with the design's cells in place. The flops are scan
       flops with clock, scan enable and scan input tied low, outside the
       chains. The stitch, the floorplan check, the scan shift simulation
       and the clock tree check skip ``spare_`` names and say so.
     - the derivative's flow through global placement with its floorplan
       check, in CI (8 chains of 1,499, 896 spare cells skipped); its scan
       shift simulation on run 30 (11,992 flops, 88 spare flops skipped)
   * - C2
     - At 22,500 um2 the rows under the banks are 283 rows (13,830 um2) and
       the channels hold none, so cells fill 65.5% of the rows at global
       placement and 68% at the end, above the released density setting of
       0.65.
     - medium
     - The density is budgeted on the rows under the banks alone. The die
       ceiling is 23,000 um2, and the outline was chosen after one
       placement trial: 185.166 x 124.2 um, 63.9% of the rows at global
       placement with the spare cells, density setting 0.70.
     - placement trial, run 29; the die area goal of the derivative's
       sign-off
   * - C3
     - The grid of 9-cell groups leaves about 36 logic cells and 8 flops
       within 20 um of the configuration slave, where 101 of release 1.2's
       130 logic cells went, all x1 of six kinds, with no hold cell and no
       clock gate.
     - medium
     - A pool beside each of four control areas carries about half of
       release 1.2's change (4 flops, 75 logic cells with AO22, OA22 and
       XOR2, 5 hold cells, a clock gate); the grid groups gain a hold cell.
       896 cells in all, counted in the density. The specification gives
       what each pool carries.
     - the spare cell check (counts by kind and pool, ties, open outputs,
       reach) on the derivative's layouts, with its self-check
   * - C4
     - A die of at most 22,500 um2 forces a starting utilization of at
       least 60.8%, and the project's floorplan check (54 +/- 2%) and
       utilization check (54% to 60% at global placement) fail the
       derivative.
     - medium
     - The derivative's starting utilization (60%) is its own figure in
       its specification. Both checks take each level's window (60 +/- 2%
       and 60% to 67% for the derivative), and the released levels keep
       theirs.
     - both checks on both levels, each seen to fail with the other
       level's window (record of runs 29 and 30)


Review of the idle-status ECO plan
----------------------------------

The plan for the idle-status ECO (specification, Idle status and
Idle-status ECO) was read against the requirements, the whole plan and the
ECO's locked limits by a reviewer who had no part in it, working cases
through the change in ordinary operation, at resets and mode changes, and
against the budgets. The locked ``[frozen]`` table and the goal of 0 added
cells, the spare kinds within reach, the synchronous ``clk_core`` to
``clk_cfg`` read path and one new sink on an ungated leaf held. The plan
was fixed as below, and the limits needed no change. Runs 35 and 36 are
the ECO level's sign-off runs and run 39 its release run (runs, Runs 34 to
36, and Release 1.4).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - A state write accepted at ``clk_core`` edge 0 raises the slave's
       start request, but ``core_busy`` rises only after edge 1. The flop
       samples 1 at edge 1, so a ``STATUS`` read at the next ``clk_cfg``
       edge returns ``IDLE`` = 1 with ``UPDATE_BUSY`` = 1, and a power
       manager stops ``clk_core`` with an update pending.
     - medium
     - The slave's start request (``request_q``) is in the ``IDLE`` cone,
       and bit 1 at the read mux is ``status_idle_q`` and not bit 0's
       source.
     - bench case ``idle``: ``STATUS`` read at each ``clk_cfg`` offset
       around a state write and an invalidate, passing in runs 35, 36 and 39;
       it fails on a copy without the ``request_q`` term and the read mask
       (verification notes, Idle-status ECO)
   * - I2
     - The used spare flop keeps its ``spare_`` name, and the scan stitch,
       the floorplan check and the scan shift check skip every ``spare_``
       cell, so the chain through the new flop either fails the shift
       check by one bit or leaves the flop unchecked.
     - medium
     - One committed list of used spares, read by the stitch, the
       floorplan check, the scan shift check and the spare-cell check,
       which skip only the unused spares.
     - scan shift simulation of the ECO layout with the new flop (11,993
       flops, run 35); the floorplan check and the clock tree check of the
       ECO layout; the spare-cell check, which reads the list and fails
       with ``spare_grid_3_1_nand2x1_0`` left off it (run 35)
   * - I3
     - Both flow variants wrote under build/compact, so the ECO's views
       and saved databases land where release 1.3's derivative views were,
       and the ECO's start no longer has its MD5.
     - medium
     - The ECO's results and views go under build/compact_idle, and the
       start is read from build/compact.
     - the derivative's final DEF MD5 in release 1.4 (run 39),
       c746f8a023ea8860ed8a76351ee6fd15
   * - I4
     - The plan gave the new flop no reset and argued from asynchronous
       resets, but every flop of the block takes the synchronized reset
       synchronously. With ``IDLE`` at 1 when ``rst_core_n`` falls, the
       flop keeps 1 for one more edge, and the stated behaviour and the
       four-state check disagree.
     - low
     - ``status_idle_q`` takes the synchronized core reset synchronously,
       as a gate in its D cone, so ``IDLE`` reads 0 from the first edge of
       a core reset plus the read latency. ``clk_core`` runs during reset.
     - bench case ``idle`` across ``rst_core_n`` alone and in the first
       read after it, where ``UPDATE_BUSY`` masks the flop, so only the
       four-state reset check sees it: it passes on the reference and on
       the ECO netlist (run 35)
   * - I5
     - Found while fixing I1: ``IDLE`` reports the pipeline only, and a
       request presented after the read is accepted, so a power manager
       that stops ``clk_core`` on ``IDLE`` alone can cut a footprint in
       flight.
     - low
     - The power manager holds requests off before it reads ``IDLE`` and
       until it has stopped ``clk_core``, as the integration notes state.
     - integration notes, Idle-status ECO; bench case ``idle`` with a
       request in the cycle after ``IDLE`` reads 1


Review of the 32 KB derivative plan
-----------------------------------

The plan for the 32 KB derivative (specification, 32 KB derivative) was
read against the requirements, the whole plan, the derivative's locked
limits and the kit's views of the 128-bit bank by two reviewers who had
no part in it, one working ordinary operation, limits and mode changes,
and both the budgets. Both found D1 and D2. The bank mapping and quad
reads (tile corners and clamped taps included), the four-beat group write
and its pending rule, grants with four misses and a full miss queue,
resets of either domain with beats held, the outline arithmetic, the
channel's pin count and tracks, insertion delay, IR drop with 8 mW banks
and the copied limits held. The plan and limits were fixed as below. D6
was found while the set function of D2 was being chosen.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The tag bank is ``{ty[0], tx[0]}``, so 16:1 footprints along u in
       one tile row use two tag banks, 64 lines. 80 tiles of tile row 5
       (20 KB, inside the claimed 16 to 32 KB) put 40 lines on the 32 ways
       of each of those banks, and round robin on a cyclic pass then
       misses every line on every pass.
     - medium
     - A band one tile row high sees 16 KB, as the quad's tag-bank
       property requires, and the specification says so. The ``reuse``
       working set is an aligned rectangle of whole tiles with even sides,
       at most 32 lines a tag bank and 4 a set. A ``reuse_row`` case
       records the one-row figure with no limit, and the limits' comment
       states the working set.
     - bench cases ``reuse`` (1.0 probes a cycle, goal 1.0) and
       ``reuse_row`` (0.188, exactly the failing case) on the patched
       copy; ``reuse`` gives 0.184 on release 1.4's 16 KB function
       (verification notes, 32 KB derivative)
   * - D2
     - Kept as released, ``set[1:0]`` folds only ``tx[3:1]`` and
       ``ty[3:1]``. Of a stride-8 run (``tx`` = t, t + 8, ..., t + 56) only
       ``tx[3]`` changes, so with one new ``set[2]`` bit the run reaches
       at most four of eight sets, and 20 such tiles (5 KB) thrash.
     - medium
     - The derivative's own 3-bit set function folds tile bits up to
       ``tx[5]`` and ``ty[5]``, in different orders for x and y, with face
       and level bits, to the stride table of the specification.
     - scripts/check_set_strides.py on the model's set function: passes
       on the derivative's, fails on the released 2-bit function (23,000
       runs); the cache case's fully referenced set in each of the 32 sets
   * - D3
     - The bank clock pin is at the top of the 84 um edge in the
       released orientation and the channel has no rows, so the bank
       clock wire runs about 84 um unbuffered into 25 fF. An RC estimate
       gives about 76 ps of slew on M5, over the 60 ps limit that the
       released 42 um wire already needed a BUFx16f to meet.
     - medium
     - We chose from a placement and clock-tree trial at SS between
       turning the pairs (R180 beside MX) and a strip of tapped rows along
       the north edge. The pairs are turned; the figures of both are in
       the specification.
     - the trial of runs 43 and 44 (bank clock slew 25.0 to 27.8 ps turned,
       26.1 to 30.6 ps with the strip, at SS); the project's clock tree
       check at every register and bank clock pin at SS and FF in run 47
       (worst clock slew 48.6 ps, limit 60 ps)
   * - D4
     - The released bank script falls back to two rows when one row is
       too wide. Two rows of 84 um banks need more than 168 um of a
       158 um core, so a wide channel would give an illegal placement.
     - low
     - No two-row fallback for a level that sets its channel: the bank
       script stops with an error, and the core would widen within about
       1.5:1 instead.
     - the bank script stops on a core of 187.92 um (``one bank row needs
       a core of 188.240 um``, runs 42 to 47); the derivative's floorplan
       check in CI, which fails run 44's placement on the orientation of
       all eight banks
   * - D5
     - The released block placed 12.9% more cells than it synthesized,
       and the banks' hold-repaired input pins grow from 592 to 1,104,
       so 57,000 synthesized cells give about 66,000 placed with the
       spares, not 60,500, and the spare count and the cell ceiling's
       comment rest on the low figure.
     - low
     - About 66,000 placed cells and about 1,000 spares in the plan. The
       limits' cell ceiling is 132,000, twice the corrected estimate.
     - run 47: 68,632 placed cells with 1,064 spares (59,451
       synthesized), under the ceiling; ``signoff validate`` of the limits
   * - D6
     - The plan asked that runs of eight tiles at strides 2, 4 and 8 from
       any start fall in eight sets. No set function can do so: one that
       puts every run of 8 tiles at stride 2 into 8 sets must repeat every
       16 tiles, and then a run at stride 4 visits only 4 of its values.
     - low
     - The stride table asks for eight sets from starts aligned to the
       run's span and bounds the rest (at most 2 tiles a set along x or
       y, at most 3 along a diagonal).
     - scripts/check_set_strides.py, which checks all three rows of the
       table
