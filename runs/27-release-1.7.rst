Runs 63 to 70: every level laid out again with the mended update sequence (release 1.7)
=========================================================================================

The update sequence dropped a configuration release that the core had
seen when a second ``rst_cfg_n`` pulse pulled ``cfg_live`` low before the
release's sequence could start, for example while a write's sequence
drained. The unit then went back to IDLE at FINISH, ``req_ready`` rose
with the cache uncleared, and footprints hit lines filled before the
reset. ``tex_cfg_update`` now keeps the seen release owed in
``release_seen`` (fe38beb). The bench's ``test=resets`` gained the case
that fails on the earlier RTL (ca17540). The change reaches every level's
RTL, so every level was laid out again.

Runs 63 to 66: layouts and record runs (fe38beb to d3ebe5b)
-----------------------------------------------------------

Four clean clones of fe38beb, each with build/ linked to an empty folder,
built the layouts at 8 threads: run 63 the 1.0 GHz block and its
minimum-level ECO, run 64 the 1.1 GHz grade and its ECO, run 65 the
compact derivative and its idle-status ECO, run 66 the 32 KB derivative.
Two of the first attempts stopped, and each got a fix of its own before
every layout was built again:

- The 1.1 GHz grade stopped at the scan stitch after global placement
  (``FLW-0064 u_cache.u_tags.skid_valid$_SDFFE_PP0P_ is stitched
  already``). Repair had put a ``CKINVDCx16`` on that flop's output, which
  drives 40 loads, and the trace from a scan input back to its flop took
  only ``INV*`` masters as inverters. The trace and the pruning now take
  the kit's clock inverters too (94d2152). All four layouts were then
  built again on 94d2152.
- The idle-status ECO stopped at ``FLW-0200 idle ECO: no instance
  rebuffer2985``. Its terms name cells that synthesis and repair named, and
  those names change with every new layout of the derivative.
  scripts/idle_terms.py simulates release 1.6's routed netlist of the
  derivative (rebuilt from aefd019, final DEF MD5 c746f8a0 as released)
  and the new one on the same random words and takes the new net with
  each term's word: all 21 terms and the read load were found, 10 of them
  renamed.
- With the new terms the ECO closed, but the new flop's nearest
  ``clk_core`` leaf clocked only clock gates, 44 ps earlier than the
  registers, and the scan link to its neighbour missed hold by 9.2 ps at
  FF (flow estimate). The flop now takes the nearest leaf that clocks
  registers. The path from the slave's ``aw_held`` (``clk_cfg``) into the
  flop then kept 6.0 ps at FF against the block's 8 ps, so a spare
  ``HB1xp67`` stands ahead of its D (9ad0192). The ECO uses 22 spares
  (one flop, 20 gates, one hold buffer), routes 43 nets again and adds a
  branch to 24.

The first sign-off of the 1.0 GHz ECO level failed at ``frozen`` only:
the level's except list named the cells that the ECO had removed from
release 1.6's layout, and on the new layout it removes others (30 logic
cells against 38). ``make eco-except`` wrote both grades' lists again
(834bc38), and the level's sign-off passed. The first 32 KB sign-off was
killed when the machine ran out of memory, with two sign-offs and a
mutant run beside it (``Killed`` in its log), and ran again.

Each level's sign-off ran with ``--record`` and the project's own checks
(``make signoff``), and every level gave ``SIGNOFF PASS``. One own check
failed, at the 1.1 GHz grade: the utilization at global placement was
60.5% against the floorplan's 54% to 60%, on both of its levels, and the
floorplan check that CI runs gave a starting utilization of 56.0%
against 54 +/- 2%. Synthesis of the mended RTL at the grade had built
54,235 cells against release 1.6's 52,174 (13,637.5 against 13,462.9
um2), meeting 909 ps with 16 ps to spare against 2 ps, under the same 40
ps of extra margin on the walker, setup and accumulator units. The
overshoot said the margin bought more than the clock needed, so it went
down to 30 ps (bf32a38): synthesis then gives 51,808 cells and 13,446.9
um2 and meets the clock with 0 ps to spare by its estimate. The grade and
its ECO were laid out again on a clean clone of bf32a38 (run 64 is that
layout): starting utilization 55.2%, 59.9% at global placement and 61.8%
routed. The first layout's other own checks had passed (walker loop
+61.2 ps, 11,985 flops on 8 chains, four-state check) and its read-in
check had found ``fill_req_ready`` within the tolerance.

.. list-table:: Release 1.6 (runs 12, 21, 26, 30, 35, 58) against release 1.7 (runs 63 to 66)
   :header-rows: 1

   * - level
     - setup SS (ps)
     - hold FF (ps)
     - placed cells
     - SLVT
     - ``clk_core`` insertion, skew SS (ps)
     - IR drop
   * - ``amravati_tex``
     - +37.4, +47.1
     - +9.1, +10.6
     - 57,793, 58,337
     - 10.53%, 10.57%
     - 239.3 and 52.9, 238.3 and 40.9
     - 0.82%, 0.79%
   * - ``amravati_tex_minlod``
     - +37.4, +47.1
     - +10.0, +10.2
     - 57,896, 58,448
     - 10.49%, 10.54%
     - 239.3 and 52.9, 238.3 and 40.9
     - 0.82%, 0.79%
   * - ``amravati_tex_1g1``
     - +37.3, +32.8
     - +8.7, +10.0
     - 59,520, 59,509
     - 17.54%, 17.48%
     - 221.4 and 26.4, 244.9 and 48.1
     - 0.90%, 0.89%
   * - ``amravati_tex_1g1_minlod``
     - +37.3, +32.8
     - +9.8, +10.6
     - 59,636, 59,617
     - 17.50%, 17.45%
     - 221.4 and 26.4, 244.9 and 48.1
     - 0.90%, 0.89%
   * - ``amravati_tex_compact``
     - +40.4, +38.3
     - +10.3, +10.3
     - 58,978, 59,123
     - 12.75%, 9.94%
     - 228.1 and 28.2, 235.2 and 34.5
     - 1.42%, 1.74%
   * - ``amravati_tex_compact_idle``
     - +40.4, +38.3
     - +10.6, +8.8
     - 58,978, 59,123
     - 12.75%, 9.94%
     - 228.1 and 28.3, 235.3 and 34.5
     - 1.42%, 1.74%
   * - ``amravati_tex_32kb``
     - +30.9, +39.5
     - +8.6, +10.8
     - 68,083, 67,909
     - 8.59%, 8.64%
     - 257.0 and 33.4, 232.0 and 35.8
     - 0.95%, 0.95%

The idle-status ECO's hold at FF is 8.8 ps against the block's 8 ps. Its
worst path is not its own: ``u_cache.u_tags.g_line[30].tag[14]`` into the
scan input of ``u_addr.skid_valid``, whose leaf now also carries the new
flop 35 um away, so that leaf's edge comes later. Global routing of each
new layout ended with 2 to 4 tracks of overflow (2 at both grades and the
32 KB derivative, 4 on the compact derivative), which detailed routing
closed with no violation.

Hand-off
--------

``make handoff handoff-check`` and the ECO levels' read-in, footprint and
arc targets ran on every level. The read-in checks fail at the reset
pins on every level, now that the integration notes state those pins as
misses rather than list them: at SS the 1.0 GHz block's model lets
``rst_core_n`` fall 141.5 ps after the ``clk_core`` edge where the bound
needs it 47.2 ps before (integration notes, Resets). At the 1.1 GHz
levels ``fill_req_ready``'s SS model is now within 0.2 ps of flat timing
(168.6 against 168.5 ps), on the grade's new synthesis; its path was not
traced again. The other ports outside the tolerance are pessimistic, and the
integration notes list them with run 63 to 66's figures. Power on the
sustained workload, from ``make power-corners`` (SS, TT, FF, estimates):
40.9, 41.7 and 44.6 mW for the 1.0 GHz block, 44.6, 45.2 and 48.2 mW for
the 1.1 GHz grade, 40.9, 41.6 and 44.6 mW for the compact derivative and
74.4, 75.3 and 78.7 mW for the 32 KB derivative (banks at 8 mW). The
comparisons of the abstracts passed: the 1.1 GHz grade's equals the
1.0 GHz block's, each ECO level's equals its base, and both derivatives
keep release 1.7's 1.0 GHz pin edges, layers and order.

Runs 67 to 70: release sign-offs
--------------------------------

The release sign-offs ran ``signoff run ... --release`` on the same
builds, after the record rows were committed, and the hold margin check
on each report. The layouts, the flow and the sign-off configurations of
these levels were unchanged from their record runs; the later commits
change the record rows, the 1.1 GHz grade's synthesis script and
configuration, and documents.

- Run 67, on bd00d93: ``SIGNOFF PASS amravati_tex: 29 passed`` and
  ``SIGNOFF PASS amravati_tex_minlod: 29 passed``.
- Run 68, on bd00d93: ``SIGNOFF PASS amravati_tex_compact: 28 passed`` and
  ``SIGNOFF PASS amravati_tex_compact_idle: 29 passed``.
- Run 69, on 5811d1f: ``SIGNOFF PASS amravati_tex_32kb: 28 passed``.
- Run 70, on 43c87b6: ``SIGNOFF PASS amravati_tex_1g1: 29 passed`` and
  ``SIGNOFF PASS amravati_tex_1g1_minlod: 29 passed``.

Each passed the record check against the rows of runs 63 to 66 and the
block's own 8 ps of hold. The mutant survivors in every run are the three
equivalent ones of the verification notes (Mutants).

Final DEF checksums
-------------------

.. list-table::
   :header-rows: 1

   * - level
     - final DEF MD5
   * - ``amravati_tex``
     - 6837aeeec66810cc3cf850a5802784c8
   * - ``amravati_tex_minlod``
     - c3f7ffea1ddb866beaaf9d1e20497eeb
   * - ``amravati_tex_1g1``
     - d086967046efed09dce03e58b0cd2f51
   * - ``amravati_tex_1g1_minlod``
     - b7dd7d2c8fd16337eeb99a6c38d732dd
   * - ``amravati_tex_compact``
     - 72228a899cb5c2d6c861f0d627299de6
   * - ``amravati_tex_compact_idle``
     - 904efd7ce376d6da5017784e8b475c5a
   * - ``amravati_tex_32kb``
     - 8d1b7fa58199c844dd63ea91160fd4b9
