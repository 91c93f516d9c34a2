Runs 15 to 18: synthesis and layout of the 1.1 GHz grade
========================================================

Run 14 (runs/09-grade-released-timing.rst) left the released layout up to
54 ps short at 909 ps, only inside the walker, setup and accumulator units
and by under 30 ps in the filter and address unit. Every layout below
kept the released floorplan, pins, banks, grid, clock tree and repair
settings; only synthesis changed. Each ran ``make layout SPEED_GRADE=1g1``
to GDS in about 4 min at 8 threads.

Synthesis trials
----------------

Synthesis has no option that picks an adder form: it widens a carry
network where the timing leaves no room. We therefore gave the registers
of the three units extra setup margin in synthesis only
(``set_path_margin``), so that their adds, subtracts and products get
wider carries, and compared the cell area with 1.0's 13,350.5 um2 (cells
and banks, 7,732.6 um2 of cells).

.. list-table::
   :header-rows: 1

   * - run
     - synthesis of the grade
     - cells
     - area (um2, with banks)
     - cells over 1.0
     - placed utilization
     - flow setup, SS (ps)
   * - trial
     - clock of 909 ps only
     - 52,327
     - 13,468.4
     - +1.5%
     - not laid out
     - 
   * - 15
     - 80 ps on every register of the three units
     - 52,999
     - 13,550.3
     - +2.6%
     - 60.2%
     - +22.7 (sign-off +29.2)
   * - 16a
     - 80 ps on the adder, divider and accumulator registers only
     - 52,165
     - 13,472.7
     - +1.6%
     - 60.02%
     - +28.8
   * - 16b
     - 40 ps on every register of the three units
     - 52,349
     - 13,470.2
     - +1.6%
     - 60.01%
     - +9.1
   * - 17, 18
     - 40 ps on the three units, longest effort
     - 52,174
     - 13,462.9
     - +1.5%
     - 59.8%
     - +29.6

Run 15 met every timing item of the sign-off (``--only timing``: setup
+29.2 ps at SS, hold +11.0 ps at FF, walker loop +71.1 ps), but the
floorplan check failed::

    global placement: cells 9157.5 um2, banks 5617.9 um2, utilization 60.2%
    FAIL  utilization at global placement 60.2%, expected 54% to 60%

The released block already stood at 59.5% there. The timing-driven global
placement sizes cells as it goes (+152.8 um2 in run 15), so the placed
area follows both the synthesized area and the timing pressure. Runs 16a
and 16b came within 0.02 points of the bound and still failed it. The
longest synthesis effort, which builds at three efforts and keeps the best
by its estimate, recovered 7 um2 against run 16b and brought placement to
59.8% (run 17). Run 18 is run 17's synthesis from the committed script
(the same netlist byte for byte) under ``make signoff``.

The walker loop
---------------

At 1.0 GHz the loop's worst path was 9 ``FAx1`` carries and 6 ``MAJx2``
carries. In runs 17 and 18 it is 7 ``FAx1`` carries, 2 ``MAJx2`` and two
carry-skip blocks (``AO331x1``), and the loop keeps +60.8 ps at 909 ps
(own check), against +45.2 ps at 1.0 GHz and -40.2 ps for the released
netlist at 909 ps. The carry is wider but not a full prefix tree, because
synthesis stops widening once the margin is met. With 80 ps (run 15) it
built a carry-lookahead of ``AO32``, ``OA222`` and ``OA332`` cells with
three full adders left, and the loop kept +71.1 ps, at the area that
failed placement.

Not done
--------

- No trial gave the walker alone a larger margin than the setup and
  accumulator units. The loop met its own check with 60 ps to spare, so
  the three units share one figure.
- Placement, sizing, Vt and clock tree settings were not changed for the
  grade: no path needed them once synthesis had changed.
