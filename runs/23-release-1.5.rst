Runs 48 to 51: release 1.5 from clean checkouts
===============================================

Four clean clones, each with build/ linked to an empty folder, built
every level from RTL at 8 threads and ran its release commands:

- run 48, the 1.0 GHz block and its minimum-level ECO, on 8af5dc3:
  ``make signoff SIGNOFF_ARGS=--release``, then ``make handoff
  handoff-check eco-handoff-check eco-footprint-check eco-arcs``;
- run 49, the 1.1 GHz grade and its ECO, on 7dd2fda: ``make signoff
  SPEED_GRADE=1g1 SIGNOFF_ARGS=--release``, the grade's hand-off steps and
  ``make footprint-check`` against run 48's views;
- run 50, the compact derivative and its idle-status ECO, on 0872953:
  ``make signoff DERIVATIVE=compact SIGNOFF_ARGS=--release``, then ``make
  handoff handoff-check DERIVATIVE=compact``, ``make
  footprint-compare-compact`` against run 48's views, ``make
  idle-handoff-check idle-footprint-check idle-arcs DERIVATIVE=compact``
  and ``make idle-spare-cells-self-check DERIVATIVE=compact``;
- run 51, the 32 KB derivative, on f4792d0: ``make signoff
  DERIVATIVE=32kb SIGNOFF_ARGS=--release``, then, after a pull to
  d108661, ``make handoff handoff-check DERIVATIVE=32kb``, ``make
  footprint-compare-32kb footprint-compare-32kb-self DERIVATIVE=32kb``
  against run 48's views and ``make power-corners DERIVATIVE=32kb``.

The runs were started while the derivative's flow was being finished, so
they stand on four commits. Between 8af5dc3 and f4792d0 the commits
change the global placement hook, the routed hold stage and the flow's
configuration, each in a branch that only the 32 KB derivative's
settings select. A clean clone of f4792d0 rebuilt the final DEFs of the
1.0 GHz, 1.1 GHz and compact levels byte for byte. From f4792d0 to
d108661 the commits change documents, the footprint comparison, the
power target and signoff/pending, none of them a layout input. Two
earlier clean clones of 2987aec, before the derivative's flow, gave the
1.0 GHz and 1.1 GHz levels and their ECOs ``SIGNOFF PASS`` with the
release bars and the same checksums.

Final DEF checksums
-------------------

.. list-table::
   :header-rows: 1

   * - level
     - final DEF MD5
   * - ``amravati_tex`` (release 1.0 layout)
     - 3998f039c76ae3c9f256cf90aeec887c, as released
   * - ``amravati_tex_minlod``
     - 00d9aee1afd0de0053468453e3287964, as in release 1.2
   * - ``amravati_tex_1g1`` (release 1.1 grade layout)
     - 51ff4f4c4b4653f01e7aed2041e81b4a, as released
   * - ``amravati_tex_1g1_minlod``
     - a848dfa68671a3ac78ba20dc13202288, as in release 1.2
   * - ``amravati_tex_compact``
     - c746f8a023ea8860ed8a76351ee6fd15, as in release 1.3
   * - ``amravati_tex_compact_idle``
     - 0c16a62c790a09fdb6aab23327f244f8, as in release 1.4
   * - ``amravati_tex_32kb``
     - d59b1f241105984cd3b7b3e36ba0cc05, equal to run 47

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - sign-off with ``--release``
     - own checks
     - hand-off
   * - ``amravati_tex`` (run 48)
     - ``SIGNOFF PASS amravati_tex: 29 passed``
     - all pass (setup +37.4 ps SS, hold +9.1 ps FF)
     - views built, read-in check passes
   * - ``amravati_tex_minlod`` (run 48)
     - ``SIGNOFF PASS amravati_tex_minlod: 29 passed``
     - all pass, both proofs ``EQUIVALENT``
     - read-in check passes, footprint equal, arcs as in release 1.2
   * - ``amravati_tex_1g1`` (run 49)
     - ``SIGNOFF PASS amravati_tex_1g1: 29 passed``
     - all pass (setup +37.3 ps, hold +8.7 ps)
     - read-in check fails at ``fill_req_ready`` alone (model 129.5 ps,
       flat 136.1 ps, the pending row); footprint equal to run 48's
   * - ``amravati_tex_1g1_minlod`` (run 49)
     - ``SIGNOFF PASS amravati_tex_1g1_minlod: 29 passed``
     - all pass
     - read-in check fails at ``fill_req_ready`` alone; footprint equal
   * - ``amravati_tex_compact`` (run 50)
     - ``SIGNOFF PASS amravati_tex_compact: 28 passed``
     - all pass (setup +40.4 ps, hold +10.3 ps)
     - views built, read-in check passes; the comparison with run 48's
       abstract passes with die, pin and bank places listed
   * - ``amravati_tex_compact_idle`` (run 50)
     - ``SIGNOFF PASS amravati_tex_compact_idle: 29 passed``
     - all pass (hold +10.6 ps)
     - read-in check passes, footprint equal to the derivative's, arcs as
       in release 1.4; the spare cell check fails on each damaged copy
   * - ``amravati_tex_32kb`` (run 51)
     - ``SIGNOFF PASS amravati_tex_32kb: 28 passed``
     - all pass (setup +44.1 ps SS, hold +9.5 ps FF, clock tree, SLVT,
       utilization, walker loop, scan shift, spare cells, four-state check
       on both netlists)
     - views built; the read-in check fails at the 35 pending items alone
       (hold at 29 ``fill_data_beat`` bits at SS, 5 of them at FF, and
       setup at ``fill_req_ready`` at SS); flat timing within 0.6 ps of the
       sign-off; the comparison with run 48's abstract passes (11 of 11
       required groups equal, die, pin places, banks and supply shapes
       listed as changed) and fails on each of its four damaged copies

Power of the 32 KB derivative on the sustained workload (``make
power-corners DERIVATIVE=32kb`` on run 51's layout, estimates, each bank
at 8 mW) is 74.2, 75.0 and 78.3 mW at SS, TT and FF, equal to the
figures from run 47's layout:

.. code-block:: text

   corner internal_mw switching_mw leakage_mw    cells_mw banks_liberty_mw     total_mw   total_w
   SS           5.893        2.997      1.300      10.190          22.912       74.190     7.122
   TT           6.911        3.884      0.161      10.957          22.913       74.957     7.196
   FF           9.155        5.051      0.095      14.301          22.914       78.301     7.517

The lock check reads N/A from a patched copy's root, where no locked set
lies beside the project, as on every patched level; from the project's
root it passes. Every sign-off here ran with nothing open, so the
pending rows of the read-in checks are the project's own misses, not the
command's.
