Runs 31 to 33: release 1.3 from clean checkouts
===============================================

Three clean clones, each with build/ linked to an empty folder, ran the
README's release commands at 8 threads, at most two sign-offs at a time:

- run 31, the compact derivative, on commit a2e83d3: ``make signoff
  DERIVATIVE=compact SIGNOFF_ARGS=--release``, then ``make handoff
  handoff-check DERIVATIVE=compact`` and ``make
  check-spare-cells-self-check DERIVATIVE=compact``;
- run 32, the 1.0 GHz block and its minimum-level ECO, on commit 4987821:
  ``make signoff SIGNOFF_ARGS=--release``, then ``make handoff
  handoff-check eco-handoff-check eco-footprint-check eco-arcs``, and
  ``make footprint-compare-compact footprint-compare-compact-self`` with
  run 31's DEF and abstract named on the command line;
- run 33, the 1.1 GHz grade and its ECO, on commit 073417a: ``make
  signoff SPEED_GRADE=1g1 SIGNOFF_ARGS=--release``, then the grade's
  hand-off steps and ``make footprint-check`` against run 32's views.

The commits between 4987821 and a2e83d3 change documents, the hand-off
make file's window target (added and taken out again) and the
derivative's rows of runs/signoff.csv, and no input of the released or
ECO levels; the ones after a2e83d3 change documents only.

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
     - c746f8a023ea8860ed8a76351ee6fd15, equal to run 30's

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - sign-off with ``--release``
     - own checks
     - hand-off
   * - ``amravati_tex_compact`` (run 31)
     - ``SIGNOFF PASS amravati_tex_compact: 28 passed``
     - all pass: clock tree both modes (``clk_core`` 228.1 ps, 28.2 ps
       skew at SS), SLVT 12.75% of 58,978 cells, utilization, walker loop
       +52.6 ps, scan shift of 11,992 flops on 8 chains, spare cells (and
       their self-check), four-state check on both netlists, hold margin
       +10.3 ps at FF
     - views built; ``handoff-check`` PASS (0 failures, the listed ports
       only); comparison with release 1.0 passes (pin edges and order
       equal, die, 774 pin places and 8 bank places changed) and its
       self-check fails all four damaged copies
   * - ``amravati_tex`` (run 32)
     - ``SIGNOFF PASS amravati_tex: 29 passed``
     - all pass; hold margin +9.1 ps at FF
     - ``handoff-check`` PASS
   * - ``amravati_tex_minlod`` (run 32)
     - ``SIGNOFF FAIL amravati_tex_minlod: 28 passed; failed: equiv``
     - all pass, equivalence proof ``Verdict: EQUIVALENT`` twice, hold
       margin +10.0 ps at FF
     - ``eco-handoff-check`` PASS, ``eco-footprint-check`` pass (6 of 6
       item groups equal), ``eco-arcs`` 350 and 332 differences, as in
       release 1.2
   * - ``amravati_tex_1g1`` (run 33)
     - ``SIGNOFF PASS amravati_tex_1g1: 29 passed``
     - all pass; hold margin +8.7 ps at FF
     - ``handoff-check`` FAIL at ``fill_req_ready`` only (SS setup, model
       129.5 ps, flat 136.1 ps), the open item; ``footprint-check``
       against run 32's views pass (6 of 6 item groups equal)
   * - ``amravati_tex_1g1_minlod`` (run 33)
     - ``SIGNOFF FAIL amravati_tex_1g1_minlod: 28 passed; failed: equiv``
     - all pass, equivalence proof ``Verdict: EQUIVALENT`` twice, hold
       margin +9.8 ps at FF
     - ``eco-handoff-check`` FAIL at ``fill_req_ready`` only, the open
       item; ``eco-footprint-check`` pass; ``eco-arcs`` 267 and 200
       differences, as in release 1.2

The wall time of ``make signoff`` was 49 minutes for the derivative (one
sign-off), 1 h 50 min for the 1.0 GHz levels and 1 h 37 min for the
1.1 GHz levels, two of the three running at a time.

The ECO levels fail only at the command's equivalence item, which leaves
67 registers of setup's face multipliers undecided, as in release 1.2; it
stands as a ``tool:`` row in signoff/pending, and the project's proof
stands in. Their record item now passes: the ``--record`` runs of both ECO
levels on release 1.2's build (SIGNOFF OPEN, the equivalence row only)
wrote their rows into runs/signoff.csv, and the two ``:record`` rows left
signoff/pending.

The derivative's ``--release`` run passed every item with nothing open,
its record item included, against the rows that the ``--record`` run on
run 30 wrote. Its lock item reads N/A from the patched copy's root, where
no lock folder stands beside the project, as on the ECO levels; ``signoff
lock`` from the checkout's root passes (``LOCK PASS``, also in CI's lock
check on commit 514239f).
