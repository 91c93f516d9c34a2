Runs 22 and 23: release 1.1 from clean checkouts
================================================

Two clean clones of commit 0e7bf21, each with build/ linked to an empty
folder, ran the README's release commands at 8 threads: run 22 for the
1.0 GHz block and run 23 for the 1.1 GHz grade. Run 23 started 32
minutes after run 22, so their sign-offs overlapped for 21 minutes. Each
ran ``make signoff``, then ``make handoff handoff-check``, then ``signoff
run ... --release``.
Commits after 0e7bf21 change only documents, run records and the grade's
pictures.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - run 22, 1.0 GHz
     - run 23, 1.1 GHz
   * - ``make signoff``
     - ``SIGNOFF PASS amravati_tex: 29 passed``, every own check passed,
       53 min
     - ``SIGNOFF PASS amravati_tex_1g1: 29 passed``, every own check
       passed, 48 min
   * - final DEF MD5
     - 3998f039c76ae3c9f256cf90aeec887c, the released layout
     - 51ff4f4c4b4653f01e7aed2041e81b4a, run 21's layout
   * - own checks
     - walker loop +45.2 ps, SLVT 10.53% of 57,793 cells, scan shift of
       11,984 flops on 8 chains, four-state check on both netlists
     - walker loop +58.7 ps, SLVT 17.54% of 59,520 cells, scan shift of
       11,984 flops on 8 chains, four-state check on both netlists
   * - ``make handoff handoff-check``
     - PASS, 0 failures, flat within 0.4 ps, 11 min
     - PASS, 0 failures, flat within 0.6 ps, ``fill_req_ready`` and the
       reset pins listed, 8 min
   * - ``signoff run ... --release``
     - ``SIGNOFF PASS amravati_tex: 29 passed``, nothing open, 29 min
     - ``SIGNOFF PASS amravati_tex_1g1: 29 passed``, nothing open, 35 min

``make footprint-check``, given run 22's final DEF and abstract as the
reference, passed on run 23's:

.. code-block:: text

   pass die area: ( 0 0 ) ( 194022 130140 ) at 1000 per micron, equal
   pass pins: 778 of 778 equal in order
   pass macros: 8 of 8 fakeram_256x64 equal
   pass abstract pins: 778 of 778 equal in order
   pass abstract obstructions: 31 of 31 shapes on 13 layers equal
   pass footprint: 6 of 6 item groups equal

The grade's read-in check passes with one port outside the models'
tolerance listed in the integration notes beyond the reset pins:
``fill_req_ready``, setup at SS, model 129.5 ps against flat 136.1 ps
(run 21's record gives what is known of it). ``req_valid`` is within
0.4 ps.

A clean clone of ec75c76 (the release commit with documents on top) ran
``.ci/run`` with an empty HOME beside run 23's ``--release``: ``make ci``
passed in 16 min.
