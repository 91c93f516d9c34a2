Runs 24 to 26: the minimum-level ECO on both released layouts
=============================================================

The ECO adds ``MIN_LOD`` (interface, Registers) to the routed layouts of
release 1.1. The patched copy of the RTL is synthesized with each grade's
released settings, and ``scripts/eco_netlist_change.py`` compares it with
the released layout's netlist. It simulates both on the same words from
their registers, macros and ports (even, sparse and dense random words, and
words that hold every bus below 64, so that the register decodes are hit)
and calls an endpoint changed where the words differ. Each changed cone is
copied from the patched netlist back to the nets that the layout already
has. ``flow/scripts/eco_apply.tcl`` then makes the change on the released
final database, and the released hold stage, fill, final report and GDS
follow.

Netlist change
--------------

Recorded before the layout work, from ``make eco-change`` (change.rpt):

.. list-table::
   :header-rows: 1

   * - unit
     - 1.0 GHz: new flops, new logic cells, changed endpoints
     - 1.1 GHz
   * - AXI4-Lite slave (``u_cfg.u_slave``)
     - 4, 101, 33
     - 4, 103, 33
   * - update sequence (``u_cfg.u_update``)
     - 4, 4, 0
     - 4, 4, 0
   * - setup (``u_setup``)
     - 0, 22, 4
     - 0, 24, 4
   * - total
     - 8, 127 (10 of them inverters on released nets), 37
     - 8, 131 (10 inverters), 37

The changed endpoints are the data inputs of ``rdata_q[3:0]``,
``rresp_q[1]``, ``bresp_q[1]``, ``request_q``, ``bvalid_q``, the low four
bits of the six face bases (whose merged write value now sees
``MIN_LOD`` at 0x018), the state group's clock gate enable and
``s18_level[3:0]``. The other state registers' write values change only
when their own write enable is low, so they keep their cones. The new
cells were planned next to their loads: the slave's in the configuration
area by the south edge, the setup floor beside ``s18_level``, and the
shadow flops beside the update sequence's shadow group.

Run 24: first ECO layouts (fd502bf)
-----------------------------------

Both grades' ECO layouts were built in about 6 minutes each. The ECO stage
took out the fill, added the new cells, swept 38 (1.0 GHz) and 34
(1.1 GHz) cells that fed only the old cones, and placed the new cells with
every released cell locked (largest move from the planned place 2.9 and
3.3 um; no released cell moved, which the stage checks). Each new flop
took the leaf net of its group's gated clock whose flops lie nearest. The
four ``clk_cfg`` flops went between two ``clk_cfg`` flops of chain 7's
segment and the shadow flops between two ``clk_core`` flops, and 304 and
299 nets were routed again, in seconds. The released hold stage then
read, on the router's extraction:

.. code-block:: text

   before  slow  setup    29.41 ps  hold    -6.36 ps
   before  fast  setup   238.67 ps  hold   -17.00 ps
   repair: 7 cells added, 0 moved, 14 nets routed again
   after   slow  setup    29.41 ps  hold    29.09 ps
   after   fast  setup   238.67 ps  hold    12.06 ps

A first sign-off of the 1.0 GHz ECO level (``--only frozen,equiv,rtl``)
stopped at reading the netlist: the stage had named an inverter and its
output net alike, which the sign-off's netlist reader refuses. The net
now takes the suffix ``_out``.

Run 25: the 1.0 GHz ECO level, whole sign-off (25ee0db)
-------------------------------------------------------

The bench first read the released cases from the project's root, so the
ECO levels are now signed off from the patched copy's root. The whole
sign-off then passed placement, grid, macros, size, structure, design,
bench, crossings, coverage, parasitics, slack, corners, LVS, routing,
gatesim, power, IR, DRC, mutants and rtl, and failed three items:

.. code-block:: text

   FAIL  frozen       9 of 10 items passed
        fail listed: 222 frozen.except names that match no change: FILLER_0_2322, ...
   FAIL  electrical   12 of 13 items passed
        fail port_buffers: 11 ports meet logic with no buffer or pad between: axi_araddr[0], ...
   ERROR equiv        5 of 6 items passed
        error registers: 67 of 11997 registers' next states are undecided: u_setup.face_product_high[10], ...

- The frozen check leaves fill out, so the fill cells that new cells
  replaced are not listed any more.
- The new read cones took ``axi_araddr`` and ``axi_wstrb`` straight from
  their ports. They now read the nets behind the released input buffers,
  as the released logic does.
- The face multipliers in setup stay as the released synthesis built them,
  and the patched copy's synthesis built them with other gates (a changed
  text draws the cells anew). The command's check leaves their 67 product
  registers undecided. ``make eco-eqcheck`` proves the ECO layout's netlist
  equal to the patched copy's synthesis, these registers included
  (``Verdict: EQUIVALENT``, Lean certificate), and they are listed under
  ``[[retimed]]`` with that reason, so that the command falls back to its
  random runs for them.

The project's own checks on run 25's layout passed: clock tree in both
modes, SLVT 10.49% of 57,897 cells, utilization and aspect, walker loop
+45.2 ps, the four-state reset check on the patched copy's synthesized
netlist and on the ECO layout's netlist, and the equivalence proof. The
scan shift simulation first failed on the chains' balance only (six chains
of 1498 flops and two of 1502, because the new flops join chains of their
own clock). The check now takes an ECO's new flops outside the released
balance and passes with 11,992 flops on 8 chains, each shifting as
stitched.

Run 26: both ECO layouts after the fixes (cc244e7)
--------------------------------------------------

The ECO stage now adds 135 cells (1.0 GHz) and 139 (1.1 GHz), and the
hold stage 6 and 11:

.. code-block:: text

   1.0 GHz  after   slow  setup    29.41 ps  hold    29.09 ps
            after   fast  setup   238.67 ps  hold    12.06 ps
   1.1 GHz  after   slow  setup    25.79 ps  hold    25.08 ps
            after   fast  setup   186.08 ps  hold    12.07 ps

``signoff run --only frozen,equiv,electrical,slack`` on both levels:

.. code-block:: text

   PASS  frozen       10 of 10 items passed
        note: placement: frozen.except allows 38 changes
        note: clock_tree: frozen.except allows 8 changes
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed

The equivalence check still left the same 67 registers undecided with the
``[[retimed]]`` entry in place, so that entry was taken out again. The
item stands in signoff/pending as a fault of the command (``tool:``), with
the project's proof standing in; the ECO levels are therefore not signed
off by the command (``SIGNOFF OPEN`` at best).

Sign-off's figures on the run 26 layouts: setup +37.4 ps at SS and hold
+10.0 ps at FF (1.0 GHz ECO), +37.3 ps and +9.8 ps (1.1 GHz ECO).

The read-in checks of the ECO views (``make eco-handoff-check``): flat
timing within 0.5 ps of the sign-off in both modes and corners on both
levels. Outside the models' tolerance besides the reset pins, at 1.0 GHz
every ``axi_araddr`` bit but one for setup (the model 5.5 to 7.6 ps
pessimistic), and at 1.1 GHz ``axi_araddr[3]`` for hold at FF (6.2 ps
pessimistic) and ``fill_req_ready`` as on the grade. The pessimistic ones
are listed in the integration notes; ``fill_req_ready`` stays open.
``make eco-footprint-check`` passed on both:

.. code-block:: text

   pass die area: ( 0 0 ) ( 194022 130140 ) at 1000 per micron, equal
   pass pins: 778 of 778 equal in order
   pass macros: 8 of 8 fakeram_256x64 equal
   pass abstract pins: 778 of 778 equal in order
   pass abstract obstructions: 31 of 31 shapes on 13 layers equal
   pass footprint: 6 of 6 item groups equal

The pictures ``eco_layout.png`` and ``eco_layout_1g1.png`` (``make
eco-picture``) show each ECO layout with its added cells marked: the new
flops in red, new logic and hold cells in yellow. Every added cell lies in
the configuration area at the south edge or beside the setup unit's level
registers, next to it.

.. image:: eco_layout.png
   :width: 480
