Runs 29 to 31: the compact derivative
=====================================

The compact derivative (specification, Compact derivative) is release
1.2's function laid out afresh at 1.0 GHz in a die of at most 23,000 um2,
with spare cells. Make's ``DERIVATIVE=compact`` builds it under
build/compact from the minimum-level ECO's patched copy. The synthesis
(``make DERIVATIVE=compact synth``, the released 1.0 GHz settings) gave
51,323 cells, 11,996 of them registers, and 13,370.7 um2 of cells and
banks, with 0 ps to spare at 1000 ps by its own estimate. The netlist is
byte for byte the one that the minimum-level ECO's synthesis wrote.

Run 29: placement trial at the planned outline (55ab6db)
--------------------------------------------------------

The outline was set from the bank row and the die limit: a core of
183.006 x 122.04 um in a die of 185.166 x 124.2 um (22,997.6 um2), the
starting utilization 60.4% by the floorplan check, and the placement
density setting raised from 0.65 to 0.70 for the rows under the banks.
The trial ran the flow through global routing without spare cells (``make
DERIVATIVE=compact place check-floorplan global-route``), with scan, the
clock gates, the tree, 5% OCV and the 30 ps uncertainty in, on 8 threads
in about 7 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - released block (run 12's build)
     - trial (run 29)
   * - setup at global placement, SS, ideal clocks
     - -2.3 ps
     - +16.9 ps (``u_setup.face_product_high[27]``)
   * - setup at global routing after the tree and repair, SS
     - +25.8 ps
     - +27.0 ps
   * - hold at global routing after repair, FF
     - +10.0 ps
     - +10.0 ps
   * - overflow of the first global routes
     - 4,533 tracks on 2,719 gcell edges
     - 4,804 tracks on 3,054 gcell edges
   * - overflow at the end of global routing
     - 0
     - 0 (20.5% of the tracks used; M4 27.0%, M6 25.7%)
   * - cells and banks at global routing, share of the core
     - 14,984 um2, 61%
     - 15,010 um2, 67%

Global routing ended clean on every layer. The congestion map
(congestion_compact_trial.png: the viewer's RUDY estimate over the
global-routed placement, drawn by flow/scripts/picture_congestion.tcl from
a DEF of run 29's global-routed database, as ``make congestion-picture
DERIVATIVE=compact`` does for the current layout) shows the rows under 40% but for one
band along the bottom of the bank row, where the crossbar and the fill
writes reach the bank pins, at 60% to 80% over a few um; the channels
are free of cells and carry only the bank pin wiring. Placed timing came
out as in the released block, not better, so a die smaller than 23,000
um2, which would fill the rows under the banks to over 65% at global
placement (design review, C2), was not tried, and the planned outline was
kept.

Run 30: first full layout with the spare cells (803d869)
--------------------------------------------------------

``make DERIVATIVE=compact layout`` took the trial's outline and added the
spare cells after global placement and the stitch
(flow/scripts/spare_cells.tcl): 36 grid groups of 12 cells 20.3 x 19.5 um
apart and four pools of 85 at the centroids of the configuration slave and
update sequence (126.8, 7.8 um), tags and fill control (150.9, 41.7 um),
walker (116.9, 34.0 um) and setup's level and count stages (98.3, 8.7 um),
896 cells with their 124 tie cells, 101.7 um2. Detailed placement
legalized them with the design's cells in place. The layout took 3 minutes from global placement to GDS at 8
threads, and the router left no marker.

While the first sign-off ran, the layout was built a second time from the
floorplan, because a change to the flow's make file made it look stale.
The second build gave the same layout: OpenROAD wrote the same DEF from
both (MD5 b83b832875c25cb8355db18c6eada1c6 after its own export), and
the flow's final DEF is c746f8a023ea8860ed8a76351ee6fd15. That first
sign-off was then stopped by the machine's out-of-memory killer after its
equivalence group, with three other long jobs running, and gave no
verdict. It was run again alone beside one other sign-off.

Sign-off, ``make DERIVATIVE=compact signoff`` from the patched copy's root:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        4 of 4 items passed
   ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for amravati_tex_compact: run once with --record, and commit it
   SIGNOFF FAIL amravati_tex_compact (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every group but the record passed at the first full run, so no closure
step was needed. The record item asks for the level's rows in
runs/signoff.csv, which the ``--record`` run then wrote. The sign-off's
equivalence group proved the routed netlist, spare cells included, equal
to the patched copy's synthesis, and the project's proof of the placed
netlist gave ``Verdict: EQUIVALENT`` for both steps (1,596 instances
dropped from the placed netlist, the spare and tie cells among them). The
lock item reads N/A from the copy's root, as on the ECO levels.

The project's own checks on run 30 (``make DERIVATIVE=compact signoff``,
after the command):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock tree, both modes
     - ``clk_core`` 228.1 ps insertion, 28.2 ps skew at SS (131.9 and
       20.0 at FF); ``clk_cfg`` 137.1 and 5.2 ps at SS; 88 spare flop
       clock pins skipped (tied low)
   * - SLVT share
     - 12.75% of 58,978 cells
   * - utilization and aspect
     - 60.4% at the start, 66.0% at global placement (window 60% to
       67%), 67.9% final, 1.500:1
   * - walker loop, no exception
     - +52.6 ps at SS over 120 registers
   * - scan shift
     - 11,992 flops through 8 chains of 1,499; 88 spare flops skipped
   * - spare cells
     - pass: 896 cells, 1,840 inputs on 124 tie nets, 772 outputs open,
       every placed cell within 14.36 um of a grid group; the self-check
       failed each of its three damaged copies
   * - four-state reset check
     - pass on the synthesized and the routed netlist
   * - own hold margin (8 ps)
     - +10.3 ps at FF, +26.3 ps at SS, both modes
   * - equivalence proof of the placed netlist
     - ``Verdict: EQUIVALENT`` (RTL to synthesis, synthesis to placement)
   * - floorplan and scan check
     - pass: 8 chains of 1,499, 190 clock gates, pins on their edges,
       896 spare cells skipped

Each level's utilization window was seen to fail outside it: the
derivative's layout against the released windows (start 60.4% against
54 +/- 2%, global placement 66.0% against 54% to 60%) and the released
layout against the derivative's (54.8% against 60 +/- 2%, 59.5% against
60% to 67%). The derivative's placed window was first set at 60% to 66%
and run 30 read 66.0% against it; the spare cells, which the window had
left out, add 0.5 points, and the window became 60% to 67%.

Hand-off (``make handoff handoff-check footprint-compare-compact
DERIVATIVE=compact``): flat timing equals the sign-off's within 0.1 ps in
both modes at SS and FF. The models lie within the tolerance but at the
reset pins, ``axi_araddr`` setup (9.5 to 10.1 ps at SS, 7.3 to 8.3 ps at
FF) and ``fill_data_valid`` hold at SS (5.5 ps), all pessimistic and
listed in the integration notes. The fill pins over the bank row lie
within 2.7 ps of flat timing. The comparison with release 1.0 passed: pin
edges, layers and order equal on every edge, die, pins (774 of 776 moved)
and banks listed as changed.

Power on the sustained workload (``make power-corners
DERIVATIVE=compact``, banks at 4 mW, estimates): 41.1, 41.8 and 44.8 mW at
SS, TT and FF, against release 1.0's 40.8, 41.5 and 44.4 mW (run 12). The
cells take 9.12 mW at SS against 8.79, with 1.16 mW of leakage against
1.08; the ECO's logic and the spare cells are in it.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 12)
     - trial (run 29)
     - compact (run 30)
   * - die
     - 25,250.0 um2
     - 22,997.6 um2
     - 22,997.6 um2
   * - setup at SS, hold at FF (sign-off)
     - +37.4 ps, +9.1 ps
     - +27.0 ps, +10.0 ps (global routing)
     - +40.4 ps, +10.3 ps
   * - placed cells, hold cells, spare cells
     - 57,793, 3,565, none
     - 
     - 58,978, 3,363, 896
   * - cells and banks, final (sign-off)
     - 14,977.3 um2
     - 
     - 15,116.6 um2
   * - IR drop per rail
     - 0.82% (5.75 mV)
     - 
     - 1.42% (9.91 mV)
   * - SLVT share
     - 10.53%
     - 
     - 12.75%
   * - ``clk_core`` insertion, skew at SS
     - 239.3, 52.9 ps
     - 
     - 228.1, 28.2 ps
   * - DRC markers, overflow
     - 0, 0
     - -, 0
     - 0, 0

The IR drop rises because the same eight banks and about the same cells
draw through a smaller grid with 17 supply shapes a net on M9 in place of
18. Hold repair placed 202 fewer hold cells than in the released block.
