Runs 37 to 39: release 1.4 from clean checkouts
===============================================

Three clean clones, each with build/ linked to an empty folder on a new
machine, built every level from RTL at 8 threads:

- run 37, the 1.0 GHz block and its minimum-level ECO: layouts built on a
  clone of 4593388, sign-off after a pull to 6316028, ``make signoff
  SIGNOFF_ARGS=--release``, then ``make handoff handoff-check
  eco-handoff-check eco-footprint-check eco-arcs``;
- run 38, the 1.1 GHz grade and its ECO: layouts built on a clone of
  4593388, sign-off after a pull to 6316028, ``make signoff
  SPEED_GRADE=1g1 SIGNOFF_ARGS=--release``, then the grade's hand-off
  steps and ``make footprint-check`` against run 37's views;
- run 39, the compact derivative and its idle-status ECO: layouts built on
  a clone of 3ce5fca (run 36), sign-off after a pull to c6501e7, which adds
  the idle level's record rows, ``make signoff DERIVATIVE=compact
  SIGNOFF_ARGS=--release``, then ``make handoff handoff-check
  DERIVATIVE=compact``, ``make idle-handoff-check idle-footprint-check
  idle-arcs DERIVATIVE=compact`` and ``make idle-spare-cells-self-check
  DERIVATIVE=compact``.

The first sign-offs of runs 37 and 38 on 4593388 ended unfinished, with
other jobs of the machine, for a cause we did not trace, and run 38's next
one was stopped by hand to free memory; both were started again after the
pull, on the layouts already built. The commits from 4593388 to 6316028 change the checks'
reading of the used-spares list (no report of these levels changes without
it, run 34's comparison), make files, tools/ and documents; from 3ce5fca to
c6501e7 documents and runs/signoff.csv; none changes a layout input of the
levels run, and every final DEF is as released.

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
     - 0c16a62c790a09fdb6aab23327f244f8, equal to runs 34 to 36

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - sign-off with ``--release``
     - own checks
     - hand-off
   * - ``amravati_tex`` (run 37)
     - ``SIGNOFF PASS amravati_tex: 29 passed``
     - all pass (setup +37.4 ps SS, hold +9.1 ps FF, SLVT 10.53%, walker
       loop +45.2 ps, scan shift 11,984 flops, four-state check on both
       netlists)
     - views built, read-in check passes
   * - ``amravati_tex_minlod`` (run 37)
     - ``SIGNOFF FAIL``, 28 passed, failed: equiv (67 face-multiplier
       registers undecided, the ``tool:`` row)
     - all pass, ``Verdict: EQUIVALENT`` for the project's proof
     - read-in check passes, footprint equal, 350 and 332 arc differences
       at SS and FF as in release 1.2
   * - ``amravati_tex_1g1`` (run 38)
     - ``SIGNOFF PASS amravati_tex_1g1: 29 passed``
     - all pass (setup +37.3 ps, hold +8.7 ps, SLVT 17.54%, walker loop
       +58.7 ps)
     - read-in check fails at ``fill_req_ready`` alone (model 129.5 ps,
       flat 136.1 ps, the pending row); footprint equal to run 37's
   * - ``amravati_tex_1g1_minlod`` (run 38)
     - ``SIGNOFF FAIL``, 28 passed, failed: equiv (the ``tool:`` row)
     - all pass, ``Verdict: EQUIVALENT``
     - read-in check fails at ``fill_req_ready`` alone, so make stopped
       before its footprint and arcs steps
   * - ``amravati_tex_compact`` (run 39)
     - ``SIGNOFF PASS amravati_tex_compact: 28 passed``
     - all pass (hold margin, scan shift 11,992 flops, spare cell check)
     - views built, read-in check passes (the derivative's listed ports)
   * - ``amravati_tex_compact_idle`` (run 39)
     - ``SIGNOFF PASS amravati_tex_compact_idle: 29 passed``, the record
       item within 2% of run 36's rows
     - all pass: hold +10.6 ps FF (own 8 ps), clock tree with the new sink
       (213.3 ps late at SS, slew 18.4 ps), SLVT 12.75% of 58,978 cells,
       utilization 67.9%, walker loop +52.6 ps, scan shift 11,993 flops,
       floorplan check, spare cell check with the list, four-state check on
       the reference and the ECO netlist, ``Verdict: EQUIVALENT`` against
       the reference; the layer table as in run 34 (aim missed on M6 and M7)
     - views built, read-in check passes with the idle level's list;
       footprint equal to the derivative's (die, 778 pins in order, 8
       banks, abstract); 27 and 9 AXI4-Lite arc differences at SS and FF,
       as listed in the integration notes; the spare cell self-check fails
       each damaged copy, the used spare left off the list among them

The retried ``tool:`` rows still stand: the command (signoff 1.6d) leaves
the same 67 registers undecided on both minimum-level ECO levels.

Wall times: run 39's ``make signoff DERIVATIVE=compact`` took 36 minutes
after the pull (layouts built), its hand-off steps 9 minutes and the
spare cell self-check 10; the clean clone built both layouts from RTL in
8 minutes (run 36).
``.ci/run`` on a clean clone of c6501e7 with an empty HOME passed in 9
minutes 15 seconds, beside two release runs.
