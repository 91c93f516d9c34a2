Runs 59 to 62: release 1.6 from clean checkouts
===============================================

Four clean clones of deb363e, each with build/ linked to an empty folder,
built every level from RTL at 8 threads and ran its release commands:

- run 59, the 1.0 GHz block and its minimum-level ECO: ``make signoff
  SIGNOFF_ARGS=--release``, then ``make handoff handoff-check
  eco-handoff-check eco-footprint-check eco-arcs``;
- run 60, the 1.1 GHz grade and its ECO: ``make signoff SPEED_GRADE=1g1
  SIGNOFF_ARGS=--release``, the grade's hand-off steps and ``make
  footprint-check`` against run 59's views;
- run 61, the compact derivative and its idle-status ECO: ``make signoff
  DERIVATIVE=compact SIGNOFF_ARGS=--release``, then ``make handoff
  handoff-check DERIVATIVE=compact``, ``make footprint-compare-compact``
  against run 59's views and ``make idle-handoff-check
  idle-footprint-check idle-arcs DERIVATIVE=compact``;
- run 62, the 32 KB derivative: ``make signoff DERIVATIVE=32kb
  SIGNOFF_ARGS=--release``, then ``make handoff handoff-check
  DERIVATIVE=32kb``, ``make power-corners DERIVATIVE=32kb`` and ``make
  footprint-compare-32kb footprint-compare-32kb-self DERIVATIVE=32kb``
  against run 59's views.

All four started together, and three sign-offs beside one layout ran the
machine out of memory: the kernel killed the first sign-off of the 1.0
GHz, compact and 32 KB levels (``Killed`` in their logs, and ``Out of
memory: Killed process`` for the command's Python and two of its timing
sessions), and we stopped the 1.1 GHz run by hand. The ECO sign-offs
behind the killed ones ran on and passed. Each killed level's sign-off
then ran again in the same clone with the command and own checks of
``make signoff``, at most two sign-offs at a time, followed by the read-in
check that had failed for want of its report; the 1.1 GHz clone was made
again and ran from the start. No layout was built twice.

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
     - 81ee83374d6f500e0044bde4d0812c59, equal to run 58 (release 1.5:
       d59b1f241105984cd3b7b3e36ba0cc05)

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - sign-off with ``--release``
     - own checks
     - hand-off
   * - ``amravati_tex`` (run 59)
     - ``SIGNOFF PASS amravati_tex: 29 passed``, mutants 29 of 30 and 18
       of 20, coverage 99.9% of lines and 99.8% of branches
     - all pass (setup +37.4 ps SS, hold +9.1 ps FF)
     - views built, read-in check passes
   * - ``amravati_tex_minlod`` (run 59)
     - ``SIGNOFF PASS amravati_tex_minlod: 29 passed``
     - all pass, both proofs ``EQUIVALENT``
     - read-in check passes, footprint equal, arcs as in release 1.2
   * - ``amravati_tex_1g1`` (run 60)
     - ``SIGNOFF PASS amravati_tex_1g1: 29 passed``
     - all pass (setup +37.3 ps, hold +8.7 ps)
     - views built; read-in check fails at ``fill_req_ready`` alone
       (model 129.5 ps, flat 136.1 ps, the pending row); footprint equal
       to run 59's
   * - ``amravati_tex_1g1_minlod`` (run 60)
     - ``SIGNOFF PASS amravati_tex_1g1_minlod: 29 passed``
     - all pass
     - read-in check fails at ``fill_req_ready`` alone; footprint equal
       to the grade's; arcs reported
   * - ``amravati_tex_compact`` (run 61)
     - ``SIGNOFF PASS amravati_tex_compact: 28 passed``
     - all pass (setup +40.4 ps, hold +10.3 ps)
     - views built, read-in check passes; the comparison with run 59's
       abstract passes with die, pin and bank places listed
   * - ``amravati_tex_compact_idle`` (run 61)
     - ``SIGNOFF PASS amravati_tex_compact_idle: 29 passed``
     - all pass (hold +10.6 ps)
     - read-in check passes, footprint equal to the derivative's, arcs as
       in release 1.4
   * - ``amravati_tex_32kb`` (run 62)
     - ``SIGNOFF PASS amravati_tex_32kb: 28 passed``, mutants 29 of 30 and
       18 of 20, coverage 99.9% and 99.8%
     - all pass (setup +30.9 ps SS, hold +8.6 ps FF, clock tree, SLVT,
       utilization, walker loop, scan shift, spare cells, four-state check
       on both netlists)
     - views built; the read-in check passes with the release's list
       (resets and ``axi_araddr``, pessimistic), flat timing within 0.2 ps
       of the sign-off, every fill pin within 0.9 ps

Power of the 32 KB derivative on the sustained workload (``make
power-corners DERIVATIVE=32kb`` on run 62's layout, estimates, each bank
at 8 mW) is 74.5, 75.4 and 78.8 mW at SS, TT and FF, against release
1.5's 74.2, 75.0 and 78.3 mW; the port buffers and the adders' gates add
about 0.3 mW of cells:

.. code-block:: text

   corner internal_mw switching_mw leakage_mw    cells_mw banks_liberty_mw     total_mw   total_w
   SS           5.961        3.276      1.256      10.493          22.903       74.493     7.151
   TT           7.003        4.228      0.154      11.384          22.904       75.384     7.237
   FF           9.276        5.467      0.090      14.833          22.905       78.833     7.568

The derivative's bench gave ``reuse`` 1.0 probe per cycle and
``reuse_row`` 0.188, as in release 1.5 (release 1.4's 16 KB function
gives 0.184 on ``reuse``). The comparison with run 59's abstract passed:
778 pins with the same name, direction and use, every signal pin on the
reference's edge and layers in its order, with the die (+52.6%), 775 pin
places, the banks' master, orientation and places and the supply shapes
listed as changed, and it failed on each of its four damaged copies.

The lock check reads N/A from a patched copy's root, where no locked set
lies beside the project, as on every patched level; from the project's
root it passes.
