Runs 19 and 20: release runs for 1.1 from clean checkouts
=========================================================

Two clean clones of commit 517031a, each with build/ linked to an empty
folder, ran the README's release commands side by side at 8 threads, one
for each grade: run 19 for the 1.0 GHz block and run 20 for the 1.1 GHz
grade. Commits after 517031a change only documents, the read-in check's
list of known exceptions per grade, and the picture names; the grade's
clone took them (e53fab0) before its hand-off check.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - run 19, 1.0 GHz
     - run 20, 1.1 GHz
   * - ``make signoff``
     - ``SIGNOFF PASS amravati_tex: 29 passed``, every own check passed,
       56 min
     - ``SIGNOFF PASS amravati_tex_1g1: 29 passed``, every own check
       passed, 66 min
   * - final DEF MD5
     - 3998f039c76ae3c9f256cf90aeec887c, the released layout
     - 93c4fdcec7512f93488e871da9f91736, run 18's layout
   * - own checks
     - walker loop +45.2 ps, SLVT 10.53%, scan shift of 11,984 flops,
       four-state check on both netlists
     - walker loop +60.8 ps, SLVT 17.54%, scan shift of 11,984 flops,
       four-state check on both netlists
   * - ``make handoff handoff-check``
     - PASS, 0 failures, flat within 0.4 ps
     - views built; read-in check FAIL, 5 failures at ``req_valid`` and ``fill_req_ready`` (as run 18); flat within 0.2 ps
   * - ``signoff run ... --release``
     - ``SIGNOFF PASS amravati_tex: 29 passed``, nothing open, 36 min
     - ``SIGNOFF PASS amravati_tex_1g1: 29 passed``, nothing open, 36 min

``make footprint-check`` on run 18's and the released layout's views
passed: die, 778 pins in order, 8 banks, the abstract's macro, 778 pins and
31 obstruction shapes are equal.

The side-by-side runs took longer than one alone (run 13 took 34 min for
``make signoff``).

Release 1.1 is therefore not declared: the grade's read-in check fails at
three ports. Everything else of the release passed for both grades.
