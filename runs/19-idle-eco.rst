Runs 34 to 36: the idle-status ECO on the compact derivative
============================================================

``amravati_tex_compact_idle`` adds ``STATUS.IDLE`` (specification, Idle
status) to the compact derivative as a metal-only change on its routed
database (specification, Idle-status ECO). The start is the derivative's
final database as ``make DERIVATIVE=compact layout`` rebuilt it on this
machine from 36c5579, final DEF MD5 c746f8a023ea8860ed8a76351ee6fd15, as
in release 1.3.

Reference netlist
-----------------

The patched copy (eco/minlod.patch, then eco/status_idle.patch) was
synthesized with the derivative's settings (``make DERIVATIVE=compact
idle-resynth``): 52,008 cells, 11,997 of them registers, against the
derivative's 51,323 and 11,996. One flop and a few gates cost 685 cells,
because synthesis built most units again with other intermediate functions
(setup +408 cone cells, address +74, accumulator +73, filter +62, banks'
wrapper +37, tags +22, crossbar -25; 2,785 of the derivative's logic nets
have no twin in the resynthesis). The command's equivalence check left 67
face-multiplier registers undecided at release 1.2 for that reason. So the
reference (``idle-reference``, scripts/eco_reference.py) keeps every gate
of the derivative's synthesis and takes from the resynthesis only the cones
of the two registers whose next state changed, which a simulation of both
netlists on 8,192 random words finds:

::

   cells: 51400 (51317 kept, 83 copied, 6 removed of 51323)
   registers changed: 2
     u_cfg.u_slave.rdata_q[1]$_DFF_P_: rewired, 51 cells copied
     u_cfg.u_update.status_idle_q$_SDFF_PP0_: new, 32 cells copied

``make DERIVATIVE=compact idle-reference-eqcheck`` proves it equal to the
patched RTL in two links, the RTL against the resynthesis guided by its
stages and the resynthesis against the reference; both end ``Verdict:
EQUIVALENT`` (Lean certificate), in 72 s on 4 threads. The layout proof
(``idle-eqcheck``) was seen failing on the derivative's own final netlist,
at exactly ``rdata_q[1]`` and the unpartnered ``status_idle_q``.

Run 34: the metal-only change and its routing (6316028)
-------------------------------------------------------

``make DERIVATIVE=compact idle-apply`` (flow/scripts/eco_idle.tcl) found
772 free spares and took 21 (eco/status_idle.spares). ``pipeline_idle`` is
no net of the derivative: synthesis merged it into the shadow copy's
clock gate enable with the sequence state and settle count. The cone is
therefore built from 13 nets of that enable's AND tree that carry pipeline
terms alone, and takes 20 gates against the plan's 3 to 12. The stage
report:

::

   idle_setup_a     NAND2x1  spare_grid_5_1_nand2x1_1   at  112.4   30.4
   ...
   idle_next        OA22x2   spare_pool_walker_oa22x2_0 at  115.7   35.5
   status_read      AO22x1   spare_pool_cfg_ao22x1_2    at  124.5    9.0
   status_idle_q    SDFHx1   spare_pool_cfg_sdfhx1_2    at  125.1    5.8
   clock: clknet_leaf_49_clk_core, leaf buffer 15.5 um away
   scan: u_cfg.u_update.link_q$_SDFFE_PP0P_ -> spare_pool_cfg_sdfhx1_2 ->
         u_cfg.u_update.done_q$_SDFFE_PP0P_, detour 25.8 um, scan enable net2470
   nets routed again: 41, nets that keep their wires and gain a branch: 24

The aim for the routing was M1 to M5 and their vias, with M6 and above
unchanged. Four ways of routing the same connections were tried, each a
stage run of 3 to 4 minutes on 8 threads, judged by
scripts/compare_layers.py against the derivative's final DEF:

.. list-table::
   :header-rows: 1

   * - attempt
     - routing of the rewired nets
     - M6 shapes removed / added, nets
     - M7
     - router's DRC
   * - 1
     - every net that gains or loses a pin loses its wires (63 nets)
     - 22 / 40, 16 nets
     - 7 / 9, 5 nets
     - 0
   * - 2
     - a net that only gains a pin keeps its wires and gets the branch (41
       routed again, 24 kept)
     - 9 / 16, 10 nets
     - 6 / 4, 1 net
     - 0
   * - 3
     - as 2, with no global-routing capacity on M6 and M7
     - 9 / 20, 9 nets
     - 6 / 4, 1 net
     - 0
   * - 4
     - as 3, with the detailed router limited to M2 to M5
     - stopped
     - stopped
     - 34,349 at first, 5,939 left

Attempt 4 breaks the routed database: the existing M6 and M7 wires and
their guides lie outside the router's layers. Attempt 3 is the stage as
committed, and run 34's layout. Its table (``make DERIVATIVE=compact
idle-layers``):

::

   layer         start   removed     added   nets
   M1              290         0         0      0
   M2           251503       148       180     63
   M3           202566        79       128     59
   M4            66273        16        82     38
   M5            33055        15        75     23
   M6            10262         9        20      9
   M7             3166         6         4      1
   M8               22         0         0      0
   M9               34         0         0      0
   V1           202414        96       116     62
   V2           252223        81       127     59
   V3            80736        13        68     38
   V4            34639         6        59     23
   V5            12796         4        26      9
   V6             5851         8         5      1
   V7              390         0         0      0
   V8              374         0         0      0
   nets rewired: 63; nets with changed shapes: 63; neighbours moved (shapes changed, pins not): 0

The aim was missed on M6 and M7. No neighbouring net moved, so holding
neighbours' wires would change nothing. The M6 shapes belong to four new
nets of 8 to 40 um (``idle_fill``, ``idle_next``, ``idle_slave``,
``status_read``), which the detailed router routed partly on M6, and to
five nets that gained or lost a pin and whose trees run on M6 (``_002363_``, ``_011985_`` (the chain net that lost
``done_q``), ``_031247_``, ``clknet_leaf_49_clk_core``, ``net3188``, the
core reset's buffer net). ``net3188`` also changes on M7, where its tree
runs. The global router kept its new routes off M6 and M7 (attempt 3), so
these come from the detailed router, which we did not find a way to limit
per net. M8, V8 and M9 are unchanged, as the limits ask. No hold delay
cell was needed, and no repair ran.

A first sign-off of the physical groups on this layout (``--only``, with
the resynthesis standing in as files.synth) passed placement, grid,
macros, structure, frozen (10 of 10), crossings, electrical, parasitics,
corners, slack (42 of 42) and routing; DRC and LVS had no GDS yet.

Run 35: sign-off of the ECO level (66ae807)
-------------------------------------------

``make DERIVATIVE=compact idle-signoff SIGNOFF_ARGS=--record`` in the
working checkout, on run 34's layout with its GDS:

::

   PASS  frozen       10 of 10 items passed, 368 s
   PASS  slack        42 of 42 items passed, 448 s
   PASS  equiv        6 of 6 items passed, 455 s
   PASS  lvs          7 of 7 items passed, 513 s
   SIGNOFF PASS amravati_tex_compact_idle: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The command's equivalence check decides every register of the ECO
netlist against the reference. Every own check of the derivative passed on
the ECO layout, with the list of used spares:

- hold margin: +26.3 ps SS, +10.6 ps FF in both modes (own 8 ps);
- clock tree: clk_core 228.1 ps, skew 28.3 ps at SS; the new sink
  ``spare_pool_cfg_sdfhx1_2/CLK`` at 181.5 to 213.3 ps (SS), 104.8 to
  122.5 ps (FF), slew 18.4 ps; clk_cfg 137.2 ps, 5.2 ps;
- SLVT 12.75% of 58,978 cells; utilization 67.9% final, 66.0% at global
  placement; walker loop +52.6 ps at SS;
- scan shift: ``PASS, 11993 flops on 8 chains`` (chain 7 holds 1,500 with
  the new flop, ``--added-flops=1``);
- floorplan check on the ECO layout: 21 used spares counted like the
  design's cells (1 flop, ungated), 8 chains of 1,499 and one of 1,500;
- spare cell check: ``PASS  used: 21 listed spares in use, every input
  off its tie net and every output loaded, no other spare in use``, the
  875 unused spares as before; its self-check fails on the layout with
  ``spare_grid_3_1_nand2x1_0`` left off the list, as it must;
- four-state reset check on the reference and on the ECO netlist: ``XCHECK
  PASS``, 0 unknown control bits in 1,483 cycles;
- ``idle-eqcheck``: the ECO netlist against the reference, ``Verdict:
  EQUIVALENT`` (Lean certificate).

The rows that ``--record`` wrote went into the patched copy's
runs/signoff.csv, and the checks that followed made the copy again,
because its stamp follows doc/, which had changed meanwhile, so the rows
were lost. The command refuses ``--record`` together with ``--release``
("CI and releases compare figures with the record; write it in a run of
your own"), so the record needed a run of its own.

Run 36: record run on a clean checkout (3ce5fca)
------------------------------------------------

A clean clone of 3ce5fca built the derivative and the ECO from RTL (``make
DERIVATIVE=compact signoff``, whose sign-off steps stopped at that refusal)
and gave the same final DEFs as the working checkout: the derivative's
c746f8a023ea8860ed8a76351ee6fd15 and the ECO's
0c16a62c790a09fdb6aab23327f244f8. ``make DERIVATIVE=compact idle-signoff
SIGNOFF_ARGS=--record`` then gave ``SIGNOFF PASS amravati_tex_compact_idle:
28 passed`` with the figures of run 35, and every own check passed again
(hold margin, clock tree, SLVT, utilization, walker loop, scan shift
11,993 flops, floorplan check, spare cell check, four-state check on both
netlists, ``Verdict: EQUIVALENT``). Its runs/signoff.csv, with the 23
rows of ``amravati_tex_compact_idle`` and the other levels' rows unchanged,
is committed as written.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - derivative (run 30)
     - idle ECO (run 35)
   * - setup, SS / FF
     - +40.4 / +230.5 ps
     - +40.4 / +230.8 ps
   * - hold, FF / SS
     - +10.3 / +26.3 ps
     - +10.6 / +26.3 ps
   * - cells added, removed, resized, moved
     - (start)
     - 0, 0, 0, 0
   * - nets routed again
     - (start)
     - 63
   * - placed cells, SLVT share
     - 58,978, 12.75%
     - 58,978, 12.75%
   * - clk_core insertion, skew (SS)
     - 228.1 ps, 28.2 ps
     - 228.1 ps, 28.3 ps
   * - wire length
     - 313,986 um
     - 314,428 um
   * - IR drop
     - 1.42%
     - 1.42%
   * - DRC
     - 0
     - 0

.. image:: idle_layout_compact.png
   :width: 600
   :alt: the idle-status ECO layout with its used spares and their nets

idle_layout_compact.png shows run 34's layout (``make DERIVATIVE=compact
idle-picture``), with the spare flop, the 20 spare gates and the 44 signal
nets of the change marked.

Not done: a routing that holds M6 and above by making the detailed router
route the changed nets in a session of their own (the changed nets are
the only ones that moved, so held neighbours would not help), and power
corners on the ECO layout.
