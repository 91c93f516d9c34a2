Runs 27 and 28: release 1.2 from clean checkouts
================================================

Two clean clones of commit cc244e7, each with build/ linked to an empty
folder, ran ``make signoff SIGNOFF_ARGS=--release`` at 8 threads side by
side: run 27 for the 1.0 GHz block and its ECO, run 28 for the 1.1 GHz
grade and its ECO. Each rebuilt the released layout from the RTL, then the
ECO from the patch, and ran the sign-off with the release bars and the own
checks on both levels. The clones were then brought to commit 2f2e0da,
whose changes after cc244e7 touch no build input (documents, the ECO
levels' pending rows and ``[[retimed]]`` entry, the picture's
resolution), and ran the hand-off steps: ``make handoff handoff-check
eco-handoff-check eco-footprint-check eco-arcs`` (with ``SPEED_GRADE=1g1``
and ``-k`` for the grade). make rebuilt no layout there.

Final DEF checksums
-------------------

.. list-table::
   :header-rows: 1

   * - level
     - final DEF MD5
   * - ``amravati_tex`` (release 1.0 layout)
     - 3998f039c76ae3c9f256cf90aeec887c, as released
   * - ``amravati_tex_minlod``
     - 00d9aee1afd0de0053468453e3287964, equal to run 26's
   * - ``amravati_tex_1g1`` (release 1.1 grade layout)
     - 51ff4f4c4b4653f01e7aed2041e81b4a, as released
   * - ``amravati_tex_1g1_minlod``
     - a848dfa68671a3ac78ba20dc13202288, equal to run 26's

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - run 27, 1.0 GHz
     - run 28, 1.1 GHz
   * - released level, ``--release``
     - ``SIGNOFF PASS amravati_tex: 29 passed``
     - ``SIGNOFF PASS amravati_tex_1g1: 29 passed``
   * - released level, own checks
     - all pass; hold margin +9.1 ps at FF
     - all pass; hold margin +8.7 ps at FF
   * - ECO level, ``--release``
     - ``SIGNOFF FAIL amravati_tex_minlod: 27 passed; failed: equiv,
       record``
     - ``SIGNOFF FAIL amravati_tex_1g1_minlod: 27 passed; failed: equiv,
       record``
   * - ECO level, own checks
     - all pass: clock tree both modes, SLVT 10.49% of 57,896 cells,
       utilization, walker loop +45.2 ps, scan shift of 11,992 flops on 8
       chains, four-state check on both netlists, equivalence proof
       (``Verdict: EQUIVALENT`` twice), hold margin +10.0 ps at FF
     - all pass: SLVT 17.50% of 59,636 cells, walker loop +58.7 ps, scan
       shift of 11,992 flops, four-state checks, equivalence proof, hold
       margin +9.8 ps at FF
   * - wall time of ``make signoff``
     - 1 h 52 min
     - 1 h 57 min
   * - hand-off steps
     - views built; ``handoff-check`` PASS, ``eco-handoff-check`` PASS (0 failures, the listed ports only), ``eco-footprint-check`` pass (6 of 6 item groups equal), ``eco-arcs`` 350 and 332 differences at SS and FF
     - views built; ``handoff-check`` and ``eco-handoff-check`` FAIL, 1 failure each: ``fill_req_ready`` at SS, the open item; ``eco-footprint-check`` pass; ``eco-arcs`` 267 and 200 differences

The two failed groups of the ECO levels:

.. code-block:: text

   ERROR equiv        5 of 6 items passed
        error registers: 67 of 11997 registers' next states are undecided: u_setup.face_product_high[10], ...
   ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for amravati_tex_minlod: run once with --record, and commit it

The equivalence item is the command's, as in runs 25 and 26, and stands as
a ``tool:`` row in signoff/pending from commit 437ea00 on, the project's
proof standing in. The record item asked for the ECO levels' rows in
runs/signoff.csv: a ``--record`` run of each ECO level was started on the release build after the release runs and had not ended when this record was written, so the item stands in signoff/pending.

ECO figures of the sign-off
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``amravati_tex_minlod``
     - ``amravati_tex_1g1_minlod``
   * - cells added, removed, resized, moved (goal: at most 600 added)
     - 141, 38, 0, 0
     - 150, 34, 0, 0
   * - nets routed again
     - 364
     - 361
   * - setup at SS, FF
     - +37.4 ps, +239.2 ps
     - +37.3 ps, +186.0 ps
   * - hold at FF, SS
     - +10.0 ps, +27.5 ps
     - +9.8 ps, +25.0 ps
   * - placed cells, cell area
     - 57,896, 9,371.7 um2 (release: 57,793, 9,359.4)
     - 59,636, 9,508.8 um2 (release: 59,520, 9,495.7)
   * - IR drop, power as the sign-off counts it
     - 5.75 mV (0.82%), 63.25 mW (release 63.25 mW)
     - 6.29 mV (0.90%), 69.51 mW (release 69.50 mW)
   * - DRC, LVS, mutants
     - 0 markers beyond a stock block's, clean, 96.7%
     - 0, clean, 96.7%

What was not run: ``make footprint-check`` between the two grades (their
layouts are release 1.1's, checked in run 23), ``make model`` and ``make
power-corners`` on the ECO layouts.
