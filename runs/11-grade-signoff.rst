Run 18: sign-off of the 1.1 GHz grade
=====================================

Run 18 is ``make signoff SPEED_GRADE=1g1`` on commit d527782 (synthesis of
run 17 from the committed script), at 8 threads, in 41 min: layout 4 min,
sign-off 28 min, own checks 9 min. The sign-off passed every check but
``record``, because runs/signoff.csv had no row for the new level. A
second sign-off run on the same layout with ``--record`` wrote the grade's
rows (commit 517031a) and gave::

    SIGNOFF PASS amravati_tex_1g1: 28 passed; not applicable: frozen,
      antenna, rebuilt, levels, faults, record

The project's own checks on the same layout::

    PASS  mode func / PASS  mode shift        (clock tree at every register and bank pin)
    PASS  SLVT 17.54% of 59521 cells, limit 25%
    PASS  utilization and aspect ratio        (59.8% at global placement)
    PASS  walker loop: 120 registers, worst setup slack 60.8 ps at SS
    scan shift: PASS, 11984 flops on 8 chains
    xcheck: pass (synthesized netlist), xcheck: pass (routed netlist)

Figures against 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz (run 12)
     - 1.1 GHz (run 18)
   * - setup at SS, FF
     - +37.4, +238.3 ps
     - +36.8, +202.5 ps
   * - hold at FF, SS (both modes)
     - +9.1, +27.5 ps
     - +9.3, +25.1 ps
   * - walker loop at SS (own check)
     - +45.2 ps
     - +60.8 ps
   * - ``clk_core`` insertion, skew at SS (own check)
     - 239.3, 52.9 ps
     - 221.7, 26.9 ps
   * - ``clk_core`` insertion, skew at FF (own check)
     - 
     - 138.7, 30.7 ps
   * - ``clk_cfg`` insertion, skew at SS (own check)
     - 133.6, 5.8 ps
     - 140.1, 2.9 ps
   * - synthesized cells, placed cells
     - 50,948, 57,793
     - 52,166, 59,521
   * - cell area (sign-off)
     - 9,359.4 um2
     - 9,495.7 um2
   * - SLVT share
     - 10.53%
     - 17.54%
   * - utilization at global placement, routed
     - 59.5%, 61.2%
     - 59.8%, 61.8%
   * - IR drop (banks at Liberty power plus full rate)
     - 5.75 mV
     - 6.28 mV, 0.90% of 0.7 V, 1.00% of 0.63 V
   * - power at TT as the sign-off counts it
     - 63.2 mW
     - 69.5 mW
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers, clean

Setup at SS is now set by paths in the setup unit's products and count
(``u_setup.s16_count_partial``, ``*_product_*``), which the synthesis margin
covered. The tree builder gave the grade a flatter tree than the released
layout, so skew halved. Hold at FF is 1.3 ps above the block's own 8 ps,
as at 1.0 GHz.

Power of the grade
------------------

``make power-corners SPEED_GRADE=1g1`` on the routed netlist with the
sustained workload's activity, each bank at 4.4 mW (the full rate at
1.1 GHz), against the same run on the released layout with banks at
4 mW:

.. list-table::
   :header-rows: 1

   * - corner
     - 1.0 GHz cells (leakage), total
     - 1.1 GHz cells (leakage), total
   * - SS
     - 8.79 (1.08), 40.8 mW
     - 9.27 (1.36), 44.5 mW
   * - TT
     - 9.49 (0.14), 41.5 mW
     - 9.74 (0.18), 44.9 mW
   * - FF
     - 12.39 (0.08), 44.4 mW
     - 12.69 (0.11), 47.9 mW

The bench runs the same cycles at both grades, so these are powers at the
same activity per cycle, each at its own clock. The grade costs 3.7 mW at
SS, 3.2 mW of it in the banks' faster rate. Leakage at SS rises by 25%
(14.6% of the cells' power against 12.3%) with the SLVT share. For 96
copies the grade draws 4.27 to 4.60 W against 3.92 to 4.26 W.

Hand-off views
--------------

``make handoff handoff-check SPEED_GRADE=1g1`` built the grade's views.
Flat timing of the netlist, SPEF and constraints agrees with the sign-off
within 0.2 ps at SS and FF in both modes. The models agree with flat
timing at every port within 5 ps or 2% except the reset pins (listed, as
at 1.0 GHz) and three unlisted figures, which fail the check::

    FAIL   model SS setup fill_req_ready: model 129.4 ps, flat 136.1 ps (-6.6, allowed 5.0)
    FAIL   model SS setup req_valid: model 120.6 ps, flat 113.3 ps (+7.3, allowed 5.0)
    FAIL   model SS hold req_valid: model 112.4 ps, flat 119.4 ps (-7.0, allowed 5.0)
    FAIL   model FF setup req_valid: model 63.4 ps, flat 57.1 ps (+6.3, allowed 5.0)
    FAIL   model FF hold req_valid: model 68.5 ps, flat 73.9 ps (-5.4, allowed 5.0)

At ``req_valid`` the model is optimistic, so the top must keep 7.3 ps of
setup and 7.0 ps of hold margin at that port. The cause was not found in
this job, and the item stays open (integration notes, Speed grades).

Not run
-------

- No ECO was needed: the grade met every target from the flow.
- ``make model`` was not run, because the cache RTL did not change.
