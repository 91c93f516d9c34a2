amravati-tex integration notes
==============================

These notes are for the GPU top team, which places 96 copies of
``amravati_tex``, one per shader cluster, along the cluster spines. Ports,
registers and the rules at the ports are in the interface notes
(amravati-tex interface, all sections). Figures below are from run 63, the
layout of the 1.0 GHz block (die 194.022 x 130.14 um), unless a figure names
another run, and each names the script or report that gives it, so that they
can be renewed on a later layout.

Placement on the cluster spine
------------------------------

- Request and result pins lie on the west edge, request pins from just
  below the SRAM row downwards and result pins below them.
- Fill request and fill data pins lie on the north edge, fill data word
  ``k`` above SRAM pair ``k``. The L1 sits across the cluster, so these
  budgets are the longest (500 ps out, 550 ps in).
- AXI4-Lite, clocks, resets and scan pins lie on the south edge, with the
  clock pins at its middle.
- West and east pins are on M4 and M6, north and south pins on M5 and M7.
  Signals use M1 to M7. The power mesh is on M8 and M9, and the block's
  supply pins are on M9.

Orientation
~~~~~~~~~~~

Every copy must be placed in R0. The pin sides are fixed by the data flow
and no mirrored copy keeps them:

.. list-table::
   :header-rows: 1

   * - orientation
     - request and result
     - fill
     - AXI4-Lite, clocks, scan
   * - R0
     - west
     - north
     - south
   * - MY (mirrored about the y axis)
     - east
     - north
     - south
   * - MX (mirrored about the x axis)
     - west
     - south
     - north
   * - R180
     - east
     - south
     - north

Copies on the two sides of a spine therefore cannot be mirrored to face
it, and on one side the top reaches the request and result pins around the
block. In R0 each pair of supply straps on M9 runs
``VSS`` then ``VDD`` from the west, and a copy mirrored about the y axis
would reverse that order against the top's grid.

Routing over the block and power
--------------------------------

The top may not route any signal over the block. The abstract blocks M1 to
M8 over the whole block. On M9 it blocks everything but the columns of the
block's supply straps, which are its supply pins: 18 ``VSS`` and 18
``VDD`` straps, 1.6 um wide at a pitch of 10.8 um (``VSS`` from x = 4.28 um,
``VDD`` from x = 6.88 um) and running from y = 1.071 to 129.069 um. Each
open column is the strap widened by 1.0 um on both sides, the M9 spacing
that a strap of this width needs. The top joins the block by running its
own M9 ``VDD`` and ``VSS`` straps over these columns, at the same places
and width, so the block should be placed with its origin on the top's
10.8 um M9 pitch. No other top wire may use M9 over the block, and the
implant layers (LVT, SLVT) are blocked over the whole block as well.

Power and IR drop
~~~~~~~~~~~~~~~~~

Sign-off of run 63 counts 63.41 mW at TT on the testbench's workload run.
Of this, 54.68 mW are the eight banks, each counted at its Liberty power
plus the 4 mW a bank that the specification sets for IR drop
(amravati-tex specification, Power), so about 6.8 mW a bank.

The top's budget takes each bank at exactly 4 mW. ``make power-corners``
(scripts/power_activity.py and scripts/power_corners.tcl) simulates the
workload run on run 63's routed netlist, keeps the 3,824 cycles of the
sustained window that the bench measures, and reports the cells' power at
each corner in a session of its own, with the flow's SPEF. The banks are
then added at 4 mW each:

.. list-table::
   :header-rows: 1

   * - corner
     - cells (internal, switching, leakage)
     - leakage of the cells
     - per instance, banks at 4 mW
     - 96 instances
   * - SS (0.63 V, 100 C)
     - 8.94 mW
     - 1.10 mW
     - 40.9 mW
     - 3.93 W
   * - TT (0.7 V, 25 C)
     - 9.67 mW
     - 0.14 mW
     - 41.7 mW
     - 4.00 W
   * - FF (0.77 V, 0 C)
     - 12.64 mW
     - 0.08 mW
     - 44.6 mW
     - 4.29 W

These are estimates. The banks have a typical view only and stand at the
specification's planning figure, glitches are left out (no gate delays in
the simulation), one SPEF serves all three corners, and the workload is
mostly hits (23 line fills), so traffic with more misses draws more in the
banks and the fill path. The kit's fast library is at 0 C, so no corner
gives fast and hot leakage together. On run 12 the script agreed with
the sign-off's figure at TT to 0.1% when both averaged the whole run
(63.32 against 63.25 mW, banks counted as the sign-off counts them). That
comparison was not repeated on run 63.

The static IR drop at the block's M9 supply pins is 5.54 mV on ``VDD`` and
5.22 mV on ``VSS`` (sign-off of run 63, banks at Liberty power plus 4 mW).
Sign-off computes it at 0.7 V, where it is 0.79% and 0.75%. Against the
0.63 V of SS it is 0.88% and 0.83%. The drops of the block and of the top
add, so of the 3% a rail the top has about 2.1% of 0.63 V (13.4 mV on
``VDD``, 13.7 mV on ``VSS``) left for its own grid down to the block's
pins.

Clocks and budgets
------------------

``clk_cfg`` must be ``clk_core`` divided by two in the cluster's clock
generator, with its rising edges on every second ``clk_core`` rising edge
at the block's pins. Paths between the two are single-cycle paths of
1.0 ns inside the block, with no synchronizer, so the two clocks must
arrive balanced within the offsets below.

Port budgets count from the mean clock arrival at the block's registers,
which the neighbouring partitions on the spine match. The block's clock
insertion delay is at most 350 ps on ``clk_core`` and 420 ps on
``clk_cfg``, with skew within 80 ps, including every SRAM clock pin.

.. list-table::
   :header-rows: 1

   * - interface
     - delay outside the block
     - clock
   * - footprint request (``req_*``)
     - 450 ps in and out
     - ``clk_core``
   * - result (``res_*``)
     - 400 ps in and out
     - ``clk_core``
   * - fill request (``fill_req_*``)
     - 500 ps in and out
     - ``clk_core``
   * - fill data (``fill_data_*``)
     - 550 ps in and out
     - ``clk_core``
   * - AXI4-Lite (``axi_*``)
     - 800 ps in and out
     - ``clk_cfg``
   * - scan (``scan_*``), mode ``shift`` only
     - 3.0 ns in and out
     - both clocks at 10 ns

Every input is modelled as driven by a BUFx4 and every output as loading
5 fF.

Clock figures for the top
~~~~~~~~~~~~~~~~~~~~~~~~~

The top balances its tree against the mean arrival at the block's
registers, because the port budgets count from it. The mean is midway
between the early and late arrival with the block's 5% derates, over the
rising-edge flops of each clock (the banks and the clock gates are no
sinks of the tree). The spread is that of the late arrival at every flop
and every bank clock pin. Run 63:

.. list-table::
   :header-rows: 1

   * - clock, corner
     - mean arrival (ps)
     - early, late (ps)
     - late arrival at the flops (ps)
     - late arrival at the banks (ps)
   * - ``clk_core``, SS
     - 198.1
     - 181.2, 214.9
     - 197.2 to 240.1
     - 196.0 to 237.0
   * - ``clk_cfg``, SS
     - 126.9
     - 116.1, 137.7
     - 134.0 to 140.3
     - no banks
   * - ``clk_core``, FF
     - 118.3
     - 109.0, 127.7
     - 117.8 to 142.8
     - 123.7 to 157.0
   * - ``clk_cfg``, FF
     - 74.9
     - 69.1, 80.7
     - 78.9 to 83.4
     - no banks

The means agree with the sign-off report of run 63 (198.1, 126.9, 118.3
and 74.9 ps) within 0.02 ps. The project's own clock tree check gave, on
the same layout at SS, 238.3 ps of insertion delay with 40.9 ps of skew
over every register and bank clock pin of ``clk_core``
(build/flow/checks/clock_tree_func.rpt of run 63).

The offset that ``clk_cfg`` may have against ``clk_core`` at the block's
pins follows from the worst paths between the two clocks. A ``clk_cfg``
that arrives late by some amount adds it to the setup slack of paths from
``clk_core`` to ``clk_cfg`` and takes it from their hold slack, and the
reverse for paths from ``clk_cfg`` to ``clk_core``. The slacks already
hold the 30 ps setup and 8 ps hold uncertainty. Run 63:

.. list-table::
   :header-rows: 1

   * - path, check
     - SS (ps)
     - FF (ps)
   * - ``clk_core`` to ``clk_cfg``, setup
     - 312.8
     - 377.4
   * - ``clk_core`` to ``clk_cfg``, hold
     - 163.0
     - 85.3
   * - ``clk_cfg`` to ``clk_core``, setup
     - 589.6
     - 777.4
   * - ``clk_cfg`` to ``clk_core``, hold
     - 61.5
     - 15.3
   * - ``clk_cfg`` may arrive after ``clk_core`` by at most
     - 163.0
     - 85.3
   * - ``clk_cfg`` may arrive before ``clk_core`` by at most
     - 61.5
     - 15.3

Both limits come from hold paths. The early one is the copy of the face
bases from the AXI4-Lite slave into the core's shadow copy
(``u_cfg.u_slave.g_face[2].base[0]`` to ``u_cfg.u_update.face_base_q[64]``
at both corners). The late one differs between the corners. At SS it is
the update sequence's flag that the sequence after a configuration reset
has finished, into the slave's write ready (``u_cfg.u_update.link_q`` to
``u_cfg.u_slave.wready_q``). At FF it is the sequence's flag that a write
has been copied, into the slave's write request (``u_cfg.u_update.done_q``
to ``u_cfg.u_slave.request_q``). The top must therefore keep ``clk_cfg``
between 15.3 ps early and 85.3 ps late against ``clk_core`` at the
block's pins.

Sign-off's timing facts of run 63 (the worst path at every end) give the
same hold slack from ``clk_cfg`` to ``clk_core`` (61.5 and 15.3 ps) and the
same setup slack from ``clk_core`` to ``clk_cfg`` (312.8 and 377.4 ps, a
lockup latch into the ``clk_cfg`` chain segment). The other two paths end
where a path within one clock is worse, so that list does not show them,
and they come from the flat timing of the hand-off views.

The worst hold need of each interface at FF, from the FF model, is the
time after the ``clk_core`` or ``clk_cfg`` edge at the block's pin for
which an input must be held, with the block's derates, a BUFx4 driver
and no uncertainty. The minimum input delays of the constraints (the early
arrival, 109.0 ps on ``clk_core`` and 69.1 ps on ``clk_cfg``) count
against it. Run 63:

.. list-table::
   :header-rows: 1

   * - interface
     - hold need at FF (ps)
     - worst port
   * - footprint request
     - 89.1
     - ``req_dir_x[0]``
   * - result
     - 78.4
     - ``res_ready``
   * - fill request
     - 78.5
     - ``fill_req_ready``
   * - fill data
     - 90.5
     - ``fill_data_beat[211]``
   * - AXI4-Lite
     - 49.5
     - ``axi_wdata[1]``
   * - scan
     - 88.5
     - ``scan_in[0]``

Addresses
---------

``fill_req_addr`` carries bits 39:8 of the 40-bit byte address of a
256-byte line. Bits 7:0 are always zero and are not carried. The face
base registers hold bits 39:8 as well.

Resets
------

``rst_core_n`` must be the cluster's core reset, shared with the L1, so
that no fill data returns for a request issued before a reset. Both
resets are asynchronous at the pins and synchronized inside, where each
asserts at once and releases after two edges of its own clock. No port
accepts a transfer while its domain is in reset, including at the edge at
which the pin falls. The interface notes (amravati-tex interface, Resets)
give the minimum lengths:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles
   * - ``rst_cfg_n``
     - 4 ``clk_cfg`` cycles

Either reset may be pulsed alone, and both together give the same state
as a ``rst_core_n`` pulse followed by a ``rst_cfg_n`` pulse. With both
low, ``rst_core_n`` must be released at the same edge as ``rst_cfg_n`` or
before it (amravati-tex interface, Resets); the other order is not
supported.

- ``rst_core_n`` alone drops every footprint that has been accepted and
  not yet returned, and every outstanding fill. The first footprint can be
  transferred at the eighth ``clk_core`` edge after the release.
- ``rst_cfg_n`` alone aborts the AXI4-Lite transaction in progress (no
  ``B`` or ``R`` for it) and returns the sampler state to its reset values.
  It does not reset the core, so ``req_ready`` does not fall with the pin
  and no footprint is dropped. Counting ``clk_core`` edges from the first
  ``clk_cfg`` edge at which the pin is seen high, footprints transferred up
  to edge 5 use the old state. The core then holds ``req_ready`` low until
  it has drained and copied the reset values, and the first footprint with
  the reset values can be transferred at edge 10 at the earliest
  (amravati-tex interface, Configuration reset alone). The slave accepts
  no write until that sequence has finished.
- After both are released together, the edges of the first request and
  the first write are given in the interface notes (amravati-tex
  interface, Update sequence timing).

In the constraints each reset pin is bounded by one period of its own
clock from the pin (``set_max_delay`` without clock latency), and its
removal at the pin is not timed.

The timing models do not carry that bound. They time each reset pin as a
recovery check against its clock at the block's pin, which takes the
clock's insertion delay off the need, so the model lets the pin fall
later than the bound allows. The setup figures at the reset pins from the
read-in check of each level are below, each as model and flat timing in
ps. The flat figure is the time before the edge of the clock at the
block's pin by which the pin must fall.

.. list-table::
   :header-rows: 1

   * - level (run)
     - SS, ``rst_core_n``
     - SS, ``rst_cfg_n``
     - FF, ``rst_core_n``
     - FF, ``rst_cfg_n``
   * - ``amravati_tex`` (63)
     - -141.5, 47.2
     - -90.2, 21.9
     - -88.5, 25.2
     - -57.4, 10.7
   * - ``amravati_tex_minlod`` (63)
     - -141.5, 47.2
     - -90.2, 21.8
     - -88.5, 25.2
     - -57.5, 10.7
   * - ``amravati_tex_1g1`` (64)
     - -73.2, 102.1
     - -93.2, 19.2
     - -49.6, 53.3
     - -58.7, 8.5
   * - ``amravati_tex_1g1_minlod`` (64)
     - -72.6, 102.7
     - -93.4, 19.2
     - -49.3, 53.6
     - -58.8, 8.5
   * - ``amravati_tex_compact`` (65)
     - -130.2, 53.6
     - -88.0, 21.9
     - -79.5, 28.7
     - -55.1, 10.8
   * - ``amravati_tex_compact_idle`` (65)
     - -130.1, 53.8
     - -88.0, 21.9
     - -79.4, 28.8
     - -55.1, 10.8
   * - ``amravati_tex_32kb`` (66)
     - -142.4, 45.2
     - -72.5, 19.1
     - -84.8, 25.1
     - -46.0, 9.4

The read-in check therefore fails at both reset pins on every level, and
these misses stand in signoff/pending. A top that times the block from
its models must keep the bound itself: each reset net must reach its pin
at least the flat figure before the edge of its clock at the pin, or be
timed from the netlist and SPEF.

Test
----

The block has eight scan chains between ``scan_in[7:0]`` and
``scan_out[7:0]``. In mode ``shift`` both clocks run at 10 ns with
``scan_en`` and ``scan_mode`` high. ``scan_out`` is low whenever
``scan_en`` is low.

Speed grades
------------

The block comes in two speed grades of the same RTL: the released 1.0 GHz
block and a 1.1 GHz grade for the cluster's faster bin (specification,
Speed grade 1.1 GHz). Both have the same die, pins, pin order, bank places
and supply pins, and the same module name, so the top places either grade
in the same slot and reads the other grade's views in place of the first.
``make footprint-check`` compares the two grades' final DEFs and abstracts
and passes only if they are equal, as it does on runs 63 and 64. Each
grade's views are built by ``make handoff SPEED_GRADE=1g0``
(build/handoff) or ``SPEED_GRADE=1g1`` (build/1g1/handoff), with the same
file names. A cluster must use one
grade's netlist, models, parasitics and constraints together.

The top takes the grade's periods and port budgets from the grade's
constraints. Everything else above holds for both grades: the clock
relation, insertion delay and skew limits, the reset rules and the
routing over the block. Figures of the 1.1 GHz grade are from run 64:

.. list-table::
   :header-rows: 1

   * - item
     - 1.0 GHz (run 63)
     - 1.1 GHz (run 64)
   * - ``clk_core``, ``clk_cfg`` period
     - 1000, 2000 ps
     - 909, 1818 ps
   * - request, result, fill request, fill data, AXI4-Lite budgets
     - 450, 400, 500, 550, 800 ps
     - 409, 364, 455, 500, 727 ps
   * - reset pins, bound without clock latency
     - 1000, 2000 ps
     - 909, 1818 ps
   * - ``clk_core`` mean arrival, SS and FF
     - 198.1, 118.3 ps
     - 196.5, 116.3 ps
   * - ``clk_cfg`` mean arrival, SS and FF
     - 126.9, 74.9 ps
     - 128.5, 75.6 ps
   * - ``clk_core`` insertion delay and skew at SS, every register and
       bank pin (own check)
     - 238.3, 40.9 ps
     - 244.9, 48.1 ps
   * - ``clk_cfg`` may arrive late, early against ``clk_core`` (FF)
     - 85.3, 15.3 ps
     - 84.9, 18.6 ps
   * - hold need at FF: request, result, fill request, fill data,
       AXI4-Lite, scan
     - 89.1, 78.4, 78.5, 90.5, 49.5, 88.5 ps
     - 87.5, 69.2, 76.3, 88.8, 50.1, 85.7 ps
   * - power on the sustained workload, banks at full rate
     - 4 mW a bank
     - 4.4 mW a bank

At FF the top must keep ``clk_cfg`` between 18.6 ps early and 84.9 ps
late against ``clk_core`` at the block's pins at this grade (53.9 ps early
and 168.1 ps late at SS). Both limits come from hold paths of the same
kinds as at 1.0 GHz. The early one is the copy of the face bases into the
core's shadow copy (``u_cfg.u_slave.g_face[0].base[0]`` to
``u_cfg.u_update.face_base_q[0]``), and the late one is the update
sequence's flag that a write has been copied, into the slave's write
response (``u_cfg.u_update.done_q`` to ``u_cfg.u_slave.bvalid_q``), at
both corners. Neither grade's window lies inside the other's, so a top
that takes both grades keeps the tighter limit on each side: at FF
between 15.3 ps early (1.0 GHz) and 84.9 ps late (1.1 GHz), and at SS
between 53.9 ps early (1.1 GHz) and 163.0 ps late (1.0 GHz).

Ports outside the models' tolerance, 1.1 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 64, from ``make handoff-check SPEED_GRADE=1g1``, against its sign-off
figures. Flat timing is within 0.3 ps of the sign-off's in both modes at
SS and FF. As at 1.0 GHz, a port outside the tolerance that is not in
this list fails the check. Every row is pessimistic: the model asks for
more setup or hold than flat timing needs.

.. list-table::
   :header-rows: 1

   * - corner
     - port
     - figure
     - cause
   * - SS
     - ``axi_araddr[2]``
     - hold
     - Model 43.0 ps, flat 31.9 ps, 11.2 ps pessimistic. Not traced.
   * - SS
     - ``axi_araddr[3]``
     - hold
     - Model 30.5 ps, flat 25.1 ps, 5.5 ps pessimistic. Not traced.
   * - SS
     - ``axi_araddr[5]``
     - hold
     - Model 38.1 ps, flat 27.0 ps, 11.2 ps pessimistic. Not traced.
   * - FF
     - ``axi_araddr[5]``
     - setup
     - Model 103.5 ps, flat 96.9 ps, 6.5 ps pessimistic. Not traced.
   * - FF
     - ``axi_araddr[2]``
     - hold
     - Model 31.9 ps, flat 25.0 ps, 6.9 ps pessimistic. Not traced.
   * - FF
     - ``axi_araddr[5]``
     - hold
     - Model 30.5 ps, flat 24.1 ps, 6.4 ps pessimistic. Not traced.

``fill_req_ready`` lies within the tolerance on run 64. Its model agrees
with flat timing within 0.2 ps at both corners (setup at SS 168.6 ps
against 168.5 ps). The port needs watching on later layouts of the grade.
On the layout of run 21 its model read setup 6.6 ps optimistic at SS, and
the port trace (runs 53 to 58, ``make handoff-trace``) found the path
through four of the kit's full adders in the request queue's count, and
at each one through the arc from its ``CON`` output to its ``SN`` output,
which flat timing follows and the model writer drops. The grade keeps
those full adders (only the 32 KB derivative takes apart the full adders
between the input ports and their first registers), and the path of run
64 was not traced. If the port comes outside the tolerance again, the
read-in check fails there.

At the grade, an input whose loads lie more than 20 um further from its
pin than the nearest row has a buffer on that row (``req_valid``,
``res_ready``, ``fill_data_valid`` and ``scan_mode``). Without it,
``req_valid`` drove 22.4 fF of wire into the core from the pin, and its
model was up to 7.3 ps away from flat timing. The 1.0 GHz block has no
such buffers, and on run 63 its ``req_valid`` net carries 12.8 fF, with
the model within 2.9 ps of flat timing.

Minimum-level ECO (release 1.2)
-------------------------------

Release 1.2 adds ``MIN_LOD`` at 0x018 (interface, Registers) as a
functional ECO on both released layouts: level ``amravati_tex_minlod`` on
the 1.0 GHz block and ``amravati_tex_1g1_minlod`` on the 1.1 GHz grade. The
ECO's RTL is the patch eco/minlod.patch on the released RTL, which stays as
released. ``make eco-layout`` (with ``SPEED_GRADE`` for the grade) places
the change into the grade's released routed database, and every released
cell keeps its place. The views are built by ``make eco-handoff`` into
build/eco/handoff or build/1g1/eco/handoff, with the same file names as
the release's.

What stays for the top:

- The die, the pins and their order, the bank places, the supply pins and
  the abstract. ``make eco-footprint-check`` compares the ECO's final DEF
  and abstract with the released grade's, and finds them equal on runs 63
  and 64.
- Placement and the clock trees: no released cell moved, and no clock
  buffer was added or moved. The new flops hang on the existing gated clock
  nets of their groups, so the clock figures of the released grade stand.
  The read-in check of each ECO level (runs 63 and 64) finds the same late
  arrivals at the flops and banks as on its grade within 0.6 ps, over 4
  more flops of each clock.
- The supply mesh on M8, V8 and M9, the port budgets, the reset rules and
  the clock relation.

What changes:

- The register map: 0x018 answers ``OKAY`` and holds ``MIN_LOD``. A driver
  that reads 0x018 to tell releases apart sees ``SLVERR`` on 1.0 and 1.1.
- The netlist, the SPEF and the timing models. The top must take all four
  views of one ECO level together, with its constraints.
- The Liberty arcs at the AXI4-Lite ports and at ``req_ready``,
  ``res_valid`` and ``fill_data_ready`` (below, from ``make eco-arcs`` on
  the views of runs 63 and 64, and from the same script over every port).
- The window for ``clk_cfg`` (below).

.. list-table::
   :header-rows: 1

   * - ports, arc
     - 1.0 GHz ECO, SS and FF (ps)
     - 1.1 GHz ECO, SS and FF (ps)
   * - ``axi_araddr``, setup
     - -19.0 to +23.8, -10.2 to +9.6
     - -13.3 to +66.6, -5.4 to +40.8
   * - ``axi_araddr``, hold
     - -11.7 to +25.9, -6.7 to +15.4
     - -9.6 to +22.1, -5.7 to +12.7
   * - ``axi_arready``, ``axi_awready``, ``axi_wready``, ``axi_bvalid``,
       clock to output
     - up to +10.2, up to +6.3
     - up to +70.8, up to +46.8
   * - ``axi_rvalid``, ``axi_bresp``, clock to output
     - up to +5.0, up to +3.0
     - up to +10.2, up to +4.9
   * - ``axi_bready``, setup and hold
     - hold up to +15.9, up to +8.1
     - within 5.5, within 2.7
   * - ``axi_wdata``, ``axi_wstrb``, setup and hold
     - within 2.3, within 1.0
     - within 6.6, within 2.9
   * - ``axi_rdata``, clock to output
     - within 0.4, within 0.2
     - up to +17.8, up to +0.5
   * - ``axi_awaddr``, ``axi_awvalid``, ``axi_arvalid``, ``axi_wvalid``,
       ``axi_rready``, ``axi_rresp``
     - within 0.6, within 0.3
     - within 0.7, within 0.3
   * - ``req_ready``, ``res_valid``, clock to output
     - up to +26.4, up to +12.3
     - within 0.1, within 0.1
   * - ``fill_data_ready``, clock to output
     - up to +26.6, up to +12.5
     - up to +40.1, up to +18.8
   * - every other port, but the minimum period of ``clk_cfg``
     - within 0.3, within 0.5
     - within 0.6, within 0.4

Each figure is the change of a Liberty table from the grade's views to the
ECO's, over every point of the table. Some tables have another size in
the ECO's model, and the script gives no figure for them: at FF the
falling clock-to-output tables of ``axi_awready`` and ``fill_data_ready``
at 1.0 GHz, and at 1.1 GHz one clock-to-output table each of
``axi_arready``, ``axi_awready``, ``axi_wready``, ``axi_bvalid`` and
``axi_rdata[12]`` at SS and of ``axi_arready``, ``axi_wready``,
``axi_bvalid`` and ``axi_bresp[1]`` at FF. Their figures above come from
the other tables of those ports. The model of ``clk_cfg`` also gives a
longer minimum period (891.3 against 812.6 ps at 1.0 GHz, 943.6 against
868.9 ps at 1.1 GHz, both at SS), far below the period.

``axi_araddr`` now feeds the ECO's read decode of 0x018 into ``rdata_q``
and ``rresp_q``, so its setup and hold arcs move both ways. The ready and
``axi_bvalid`` outputs of the AXI4-Lite port are slower because the ECO's
new logic reads the configuration clock's reset gating, whose net also
drives the gates in front of those ports. In the same way the core's
ready and valid outputs follow the core's reset gating, which the ECO's
shadow flops read. At 1.0 GHz (run 63) the first net carries 3 new loads
beside its 31 and the second 4 new loads beside its 8. At 1.1 GHz (run
64) the first carries 16 new loads beside its 4, driven by a single
INVx1, and the second 4 new loads beside its 1, ahead of the buffers that
drive ``fill_data_ready``. The other changes (``axi_rvalid``,
``axi_bresp``, ``axi_bready``, ``axi_rdata``, ``axi_wdata``) were not
traced. Every port still meets its budget in the ECO levels' sign-offs of
runs 63 and 64, but a top that timed these ports from the grade's models
must read the new ones.

The read-in check of the 1.0 GHz ECO on run 63 gives ``clk_cfg`` a window
of 14.4 ps early and 86.6 ps late against ``clk_core`` at FF (54.3 ps
early and 163.3 ps late at SS). Its early limit at FF is the copy of the
face bases as on the block, 0.9 ps tighter, and at SS the copy of
``MIN_LOD`` into the shadow (``u_cfg.u_slave.min_lod_q[0]`` to
``u_cfg.u_update.min_lod_q[0]``). Its late limit is the update sequence's
flag into the slave's write ready at both corners. The read-in check of
the 1.1 GHz ECO on run 64 gives 13.5 ps early and 87.6 ps late at FF
(48.2 ps early and 175.7 ps late at SS). Its early limit is the copy of
``MIN_LOD`` into the shadow (``u_cfg.u_slave.min_lod_q[2]`` to
``u_cfg.u_update.min_lod_q[2]``) at both corners, 5.1 ps tighter than on
the grade at FF, and its late limit the update sequence's flag that a
write has been copied, into the slave's write response at SS and write
ready at FF. A top that takes an ECO level keeps that level's window.


Ports outside the models' tolerance, minimum-level ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``make eco-handoff-check`` on the ECO layout of run 63, against its
sign-off figures. Flat timing is within 0.4 ps of the sign-off's in both
modes at SS and FF. The one row is pessimistic: the model asks for more
setup than flat timing needs.

.. list-table::
   :header-rows: 1

   * - corner
     - port
     - figure
     - cause
   * - SS
     - ``axi_araddr[5]``
     - setup
     - Model 145.3 ps, flat 139.3 ps, 6.0 ps pessimistic. Not traced.

Ports outside the models' tolerance, 1.1 GHz grade with the minimum-level ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``make eco-handoff-check SPEED_GRADE=1g1`` on the ECO layout of run
64, against its sign-off figures. Flat timing is within 0.4 ps of the
sign-off's in both modes at SS and FF. ``fill_req_ready`` lies within
0.2 ps of flat timing at both corners, as on the grade. Every row is
pessimistic: the model asks for more hold than flat timing needs.

.. list-table::
   :header-rows: 1

   * - corner
     - port
     - figure
     - cause
   * - SS
     - ``axi_araddr[2]``
     - hold
     - Model 49.0 ps, flat 42.5 ps, 6.5 ps pessimistic. Not traced.
   * - SS
     - ``axi_araddr[3]``
     - hold
     - Model 20.9 ps, flat 13.4 ps, 7.5 ps pessimistic. Not traced.

Compact derivative (release 1.3)
--------------------------------

``amravati_tex_compact`` carries release 1.2's function (the minimum-level
ECO's ``MIN_LOD`` included) at 1.0 GHz in a die 9% smaller than release
1.0's, for chips that need the sampler in less area (specification,
Compact derivative). It is a layout of its own, with its own abstract, and
not a change of a released one. Its views are built by ``make handoff
DERIVATIVE=compact`` into build/compact/handoff, with the same file names
and module name as the release's, so a cluster takes either block's views
as a whole but never mixes them.

What changes for the top against the 1.0 GHz block (``make
footprint-compare-compact``, which compares the derivative's final DEF and
abstract of run 65 with those of run 63):

.. list-table::
   :header-rows: 1

   * - item
     - 1.0 GHz block (run 63)
     - compact derivative (run 65)
   * - die
     - 194.022 x 130.14 um (25,250.0 um2)
     - 185.166 x 124.2 um (22,997.6 um2), 2,252.4 um2 less
   * - 96 copies
     - 2.424 mm2
     - 2.208 mm2, 0.216 mm2 less
   * - west pins (request, then result)
     - 356 from 3.088 to 85.020 um
     - 356 from 3.088 to 79.116 um
   * - north pins (fill)
     - 292 from 3.420 to 190.608 um
     - 292 from 3.276 to 181.904 um
   * - south pins (scan, clocks, resets, AXI4-Lite)
     - 128 from 84.012 to 141.712 um, clocks at the middle
     - 128 from 79.596 to 137.296 um, clocks at the middle
   * - bank row
     - from 87.024 um up, pairs 48.5 um apart
     - from 81.12 um up, pairs 46.3 um apart
   * - supply pins on M9
     - 18 shapes a net
     - 17 shapes a net

774 of the 776 signal pins moved, and every bank moved, so the top must
take the derivative's abstract and place its routing to the new pin
places. What stays as on the 1.0 GHz block:

- Every signal pin's edge, layer and order along its edge (the
  comparison requires them equal), the supply pins' names, layer and use,
  the bank names, master and orientations, and the layers that the
  abstract blocks. Copies are placed in R0, as released.
- The port budgets, the clocks and their relation (``clk_cfg`` divided
  from ``clk_core`` and synchronous to it), the insertion delay and skew
  limits, the reset rules and pins, the scan ports and the routing rules
  over the block.
- The register map of release 1.2, with ``MIN_LOD`` at 0x018.

Clock figures of the derivative (run 65), as the hand-off constraints give
them and from the project's clock tree check:

.. list-table::
   :header-rows: 1

   * - clock, corner
     - mean arrival at the flops (ps)
     - early, late (ps)
     - insertion delay and skew over every register and bank pin (ps)
   * - ``clk_core``, SS
     - 196.1 (1.0 GHz block, run 63: 198.1)
     - 179.7, 212.4
     - 235.2, 34.5
   * - ``clk_cfg``, SS
     - 128.5 (126.9)
     - 118.2, 138.8
     - 140.6, 4.3
   * - ``clk_core``, FF
     - 116.2 (118.3)
     - 107.2, 125.2
     - 137.5, 26.3
   * - ``clk_cfg``, FF
     - 75.2 (74.9)
     - 69.7, 80.8
     - 79.4, 4.8

The derivative carries 896 spare cells (names ``spare_*``) with their
inputs tied low and their outputs open. They reach no port and no clock,
and the netlist and models hold them as they are.

The window for ``clk_cfg`` against ``clk_core`` at the block's pins
comes from the same four kinds of path as on the 1.0 GHz block, timed
flat on run 65's views by the read-in check (``make handoff-check
DERIVATIVE=compact``):

.. list-table::
   :header-rows: 1

   * - path, check
     - SS (ps)
     - FF (ps)
   * - ``clk_core`` to ``clk_cfg``, setup
     - 319.4
     - 380.4
   * - ``clk_core`` to ``clk_cfg``, hold
     - 185.4
     - 91.8
   * - ``clk_cfg`` to ``clk_core``, setup
     - 652.2
     - 805.2
   * - ``clk_cfg`` to ``clk_core``, hold
     - 42.4
     - 11.9

At both corners the late limit is the update sequence's flag into the
slave's write ready (``u_cfg.u_update.link_q`` to
``u_cfg.u_slave.awready_q``), and the early one is the slave's invalidate
request into the sequence's flag that it clears the cache
(``u_cfg.u_slave.invalidate_q`` to ``u_cfg.u_update.serving_clear``). The
top must keep ``clk_cfg`` between 11.9 ps early and 91.8 ps late against
``clk_core`` at FF. That is 3.4 ps narrower on the early side than the
1.0 GHz block's window (15.3 ps on run 63), so a top balanced for the
1.0 GHz block must be checked again.


Ports outside the models' tolerance, compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``make handoff-check DERIVATIVE=compact`` on run 65's views, against
its sign-off figures. Flat timing equals the sign-off's within 0.1 ps in
both modes at SS and FF. Every row is pessimistic: the model asks for
more setup or hold than flat timing needs. The models of the fill pins
over the bank row lie within 2.5 ps of flat timing at both corners
(``fill_req_ready`` among them).

.. list-table::
   :header-rows: 1

   * - corner
     - port
     - figure
     - cause
   * - SS
     - ``axi_araddr[0]``
     - setup
     - Model 211.3 ps, flat 205.9 ps, 5.4 ps pessimistic. Not traced.
   * - SS
     - ``axi_araddr[1]``
     - setup
     - Model 196.3 ps, flat 190.8 ps, 5.5 ps pessimistic. Not traced.
   * - SS
     - ``axi_araddr[2]``
     - setup
     - Model 182.5 ps, flat 173.9 ps, 8.6 ps pessimistic. Not traced.
   * - SS
     - ``axi_araddr[3]``
     - setup
     - Model 177.0 ps, flat 167.6 ps, 9.4 ps pessimistic. Not traced.
   * - SS
     - ``axi_araddr[4]``
     - setup
     - Model 178.2 ps, flat 169.9 ps, 8.3 ps pessimistic. Not traced.
   * - SS
     - ``axi_araddr[5]``
     - setup
     - Model 200.9 ps, flat 195.5 ps, 5.4 ps pessimistic. Not traced.
   * - SS
     - ``axi_araddr[6]``
     - setup
     - Model 217.6 ps, flat 212.1 ps, 5.5 ps pessimistic. Not traced.
   * - SS
     - ``axi_araddr[7]``
     - setup
     - Model 216.7 ps, flat 211.2 ps, 5.5 ps pessimistic. Not traced.
   * - SS
     - ``axi_araddr[9]``
     - setup
     - Model 213.1 ps, flat 207.7 ps, 5.4 ps pessimistic. Not traced.
   * - SS
     - ``axi_araddr[10]``
     - setup
     - Model 214.6 ps, flat 209.2 ps, 5.4 ps pessimistic. Not traced.
   * - SS
     - ``axi_araddr[11]``
     - setup
     - Model 215.4 ps, flat 210.0 ps, 5.4 ps pessimistic. Not traced.
   * - SS
     - ``axi_araddr[3]``
     - hold
     - Model 58.2 ps, flat 51.5 ps, 6.7 ps pessimistic. Not traced.
   * - FF
     - ``axi_araddr[0]``
     - setup
     - Model 120.6 ps, flat 113.4 ps, 7.2 ps pessimistic. Not traced.
   * - FF
     - ``axi_araddr[1]``
     - setup
     - Model 112.8 ps, flat 105.6 ps, 7.3 ps pessimistic. Not traced.
   * - FF
     - ``axi_araddr[2]``
     - setup
     - Model 115.9 ps, flat 108.6 ps, 7.3 ps pessimistic. Not traced.
   * - FF
     - ``axi_araddr[3]``
     - setup
     - Model 115.2 ps, flat 107.5 ps, 7.8 ps pessimistic. Not traced.
   * - FF
     - ``axi_araddr[5]``
     - setup
     - Model 116.7 ps, flat 109.5 ps, 7.2 ps pessimistic. Not traced.
   * - FF
     - ``axi_araddr[6]``
     - setup
     - Model 127.1 ps, flat 119.9 ps, 7.2 ps pessimistic. Not traced.
   * - FF
     - ``axi_araddr[7]``
     - setup
     - Model 126.4 ps, flat 119.1 ps, 7.3 ps pessimistic. Not traced.
   * - FF
     - ``axi_araddr[9]``
     - setup
     - Model 121.7 ps, flat 114.5 ps, 7.2 ps pessimistic. Not traced.
   * - FF
     - ``axi_araddr[10]``
     - setup
     - Model 122.7 ps, flat 115.4 ps, 7.2 ps pessimistic. Not traced.
   * - FF
     - ``axi_araddr[11]``
     - setup
     - Model 123.1 ps, flat 115.9 ps, 7.2 ps pessimistic. Not traced.
   * - FF
     - ``axi_araddr[6]``
     - hold
     - Model 26.9 ps, flat 21.2 ps, 5.7 ps pessimistic. Not traced.
   * - FF
     - ``axi_araddr[7]``
     - hold
     - Model 27.3 ps, flat 22.1 ps, 5.2 ps pessimistic. Not traced.


Idle-status ECO (release 1.4)
-----------------------------

``amravati_tex_compact_idle`` is the compact derivative with ``STATUS``
bit 1 ``IDLE`` (interface, Registers and Idle status), made as a
metal-only ECO on the derivative's routed layout (specification,
Idle-status ECO). Its views are built under build/compact_idle with the
same file names and module name as the derivative's.

The cluster's power manager reads ``IDLE`` before it stops ``clk_core`` of
an idle sampler. The bit reports the pipeline, the fills, the update
sequence and the writes that the slave has taken, but not a request that
has not yet been transferred (amravati-tex design review, Review of the
idle-status ECO plan, I5). The power manager must therefore:

1. Hold the shader's requests off, so that ``req_valid`` is low at every
   ``clk_core`` edge after the ``clk_cfg`` edge at which it raises
   ``axi_arvalid`` for the read that it relies on, and issue no AXI4-Lite
   write until the clock runs again.
2. Read ``STATUS`` until ``IDLE`` reads 1. A read shows the block as it
   stood after the ``clk_cfg`` edge before its address handshake, one
   ``clk_cfg`` edge or two ``clk_core`` edges earlier, which is why the
   requests must be held off from before that edge.
3. Stop ``clk_core``, with the requests still held off.

To restart, it goes the other way: it starts ``clk_core`` again, with
``clk_cfg`` rising on every second ``clk_core`` edge as before, and then
lets the requests through. A request presented in the cycle after ``IDLE``
reads 1 is accepted as usual, so a power manager that stops the clock on
``IDLE`` alone can cut a footprint in flight.

What the top takes anew, as one set from the idle level: the netlist, the
Liberty models at SS and FF, the SPEF and the GDS. What stays as on the
derivative:

- The abstract, the die, the pins and their order, the bank places and the
  supply pins, so the derivative's slot and routing to it stand.
- Placement: every cell and fill cell keeps its master and place.
- The clock tree, which gains one sink (``status_idle_q``) on an ungated
  ``clk_core`` leaf net and no buffer.
- The supply mesh on M8, V8 and M9, the port budgets, the clocks and their
  relation, the reset rules and the scan ports.

A driver reads 0 at ``STATUS`` bit 1 on every other level, so it must not
wait for ``IDLE`` there.

AXI4-Lite arcs against the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make DERIVATIVE=compact idle-arcs`` compares the idle level's Liberty
arcs of the ``axi_*`` ports with the derivative's (run 65's views of both
levels). The same script over every port finds the arcs of the other ports
equal within 0.3 ps, and the footprint check (``idle-footprint-check``)
finds the die, 778 pins in order, 8 bank places and the abstract equal.
Differences of 1 ps and more, at the first point of each table:

.. list-table::
   :header-rows: 1

   * - corner
     - arc
     - derivative (ps)
     - idle ECO (ps)
   * - SS
     - ``axi_araddr[2]`` setup, fall / rise
     - 177.4 / 194.6
     - 226.1 / 242.5
   * - SS
     - ``axi_araddr[3]`` setup, fall / rise
     - 178.3 / 189.3
     - 222.3 / 228.4
   * - SS
     - ``axi_araddr[4]`` setup, fall / rise
     - 175.8 / 190.4
     - 224.8 / 238.5
   * - SS
     - ``axi_araddr[8]`` setup, fall / rise
     - 183.2 / 142.7
     - 196.0 / 148.4
   * - SS
     - ``axi_araddr[0]``, ``[1]`` setup, rise
     - 165.3, 164.5
     - 171.0, 170.2
   * - FF
     - ``axi_araddr[2]`` setup, fall / rise
     - 108.2 / 121.5
     - 118.6 / 132.7
   * - FF
     - ``axi_araddr[3]`` setup, fall / rise
     - 98.4 / 121.0
     - 120.1 / 124.4
   * - FF
     - ``axi_araddr[4]`` setup, fall / rise
     - 109.4 / 107.9
     - 117.9 / 131.0
   * - FF
     - ``axi_araddr[8]`` setup, fall
     - 100.7
     - 104.6
   * - FF
     - ``axi_araddr[0]``, ``[1]`` setup, rise
     - 86.9, 86.2
     - 89.6, 88.9

The other differences are at most 0.5 ps, at hold of ``axi_araddr[3]``
and ``axi_awvalid`` and at ``axi_wdata[4]`` and ``axi_wdata[15]``. No
output arc changes. The paths behind the changes were not traced on this
layout. The port budgets hold with the
new arcs (sign-off's slack check of the idle level, run 65).

Ports outside the models' tolerance, idle-status ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``make DERIVATIVE=compact idle-handoff-check`` on run 65's views,
against its sign-off figures. Flat timing equals the sign-off's within
0.1 ps in both modes at SS and FF. The ports are the derivative's, with
setup at ``axi_araddr[4]`` at FF in addition. At SS the model asks 12.2
to 12.6 ps more setup than flat timing at ``axi_araddr[2]`` to ``[4]``,
where the derivative's model asks 8.3 to 9.4 ps more. Every other
difference between model and flat timing lies within 0.9 ps of the
derivative's. Every row is pessimistic.

.. list-table::
   :header-rows: 1

   * - corner
     - port
     - figure
     - cause
   * - SS
     - ``axi_araddr[0]``
     - setup
     - Model 211.3 ps, flat 205.9 ps, 5.4 ps pessimistic. Not traced.
   * - SS
     - ``axi_araddr[1]``
     - setup
     - Model 196.2 ps, flat 190.8 ps, 5.5 ps pessimistic. Not traced.
   * - SS
     - ``axi_araddr[2]``
     - setup
     - Model 230.4 ps, flat 217.8 ps, 12.6 ps pessimistic. Not traced.
   * - SS
     - ``axi_araddr[3]``
     - setup
     - Model 216.1 ps, flat 203.8 ps, 12.3 ps pessimistic. Not traced.
   * - SS
     - ``axi_araddr[4]``
     - setup
     - Model 226.3 ps, flat 214.0 ps, 12.2 ps pessimistic. Not traced.
   * - SS
     - ``axi_araddr[5]``
     - setup
     - Model 200.8 ps, flat 195.5 ps, 5.4 ps pessimistic. Not traced.
   * - SS
     - ``axi_araddr[6]``
     - setup
     - Model 217.6 ps, flat 212.1 ps, 5.5 ps pessimistic. Not traced.
   * - SS
     - ``axi_araddr[7]``
     - setup
     - Model 216.7 ps, flat 211.1 ps, 5.5 ps pessimistic. Not traced.
   * - SS
     - ``axi_araddr[9]``
     - setup
     - Model 213.1 ps, flat 207.7 ps, 5.4 ps pessimistic. Not traced.
   * - SS
     - ``axi_araddr[10]``
     - setup
     - Model 214.6 ps, flat 209.2 ps, 5.4 ps pessimistic. Not traced.
   * - SS
     - ``axi_araddr[11]``
     - setup
     - Model 215.4 ps, flat 210.0 ps, 5.4 ps pessimistic. Not traced.
   * - SS
     - ``axi_araddr[3]``
     - hold
     - Model 58.1 ps, flat 51.5 ps, 6.5 ps pessimistic. Not traced.
   * - FF
     - ``axi_araddr[0]``
     - setup
     - Model 120.6 ps, flat 113.3 ps, 7.3 ps pessimistic. Not traced.
   * - FF
     - ``axi_araddr[1]``
     - setup
     - Model 112.9 ps, flat 105.5 ps, 7.3 ps pessimistic. Not traced.
   * - FF
     - ``axi_araddr[2]``
     - setup
     - Model 127.1 ps, flat 120.0 ps, 7.1 ps pessimistic. Not traced.
   * - FF
     - ``axi_araddr[3]``
     - setup
     - Model 118.7 ps, flat 111.8 ps, 6.9 ps pessimistic. Not traced.
   * - FF
     - ``axi_araddr[4]``
     - setup
     - Model 125.4 ps, flat 118.5 ps, 6.9 ps pessimistic. Not traced.
   * - FF
     - ``axi_araddr[5]``
     - setup
     - Model 116.7 ps, flat 109.5 ps, 7.2 ps pessimistic. Not traced.
   * - FF
     - ``axi_araddr[6]``
     - setup
     - Model 127.2 ps, flat 119.9 ps, 7.3 ps pessimistic. Not traced.
   * - FF
     - ``axi_araddr[7]``
     - setup
     - Model 126.5 ps, flat 119.1 ps, 7.3 ps pessimistic. Not traced.
   * - FF
     - ``axi_araddr[9]``
     - setup
     - Model 121.7 ps, flat 114.5 ps, 7.3 ps pessimistic. Not traced.
   * - FF
     - ``axi_araddr[10]``
     - setup
     - Model 122.7 ps, flat 115.4 ps, 7.3 ps pessimistic. Not traced.
   * - FF
     - ``axi_araddr[11]``
     - setup
     - Model 123.1 ps, flat 115.9 ps, 7.3 ps pessimistic. Not traced.
   * - FF
     - ``axi_araddr[6]``
     - hold
     - Model 26.9 ps, flat 21.2 ps, 5.7 ps pessimistic. Not traced.
   * - FF
     - ``axi_araddr[7]``
     - hold
     - Model 27.3 ps, flat 22.1 ps, 5.2 ps pessimistic. Not traced.


32 KB derivative (release 1.5)
------------------------------

``amravati_tex_32kb`` doubles the texel cache to 32 KB with eight
``fakeram_256x128`` banks and 128 lines, at 1.0 GHz, with release 1.4's
function and registers (specification, 32 KB derivative; interface, 32 KB
derivative). It is a layout of its own, with its own abstract. Its views
are built by ``make handoff DERIVATIVE=32kb`` into build/32kb/handoff,
with the same file names and module name as the release's, so a cluster
takes either block's views as a whole but never mixes them.

What changes for the top against the 1.0 GHz block (``make
footprint-compare-32kb``, which compares the derivative's final DEF and
abstract of run 66 with those of run 63 and lists the banks as changed):

.. list-table::
   :header-rows: 1

   * - item
     - 1.0 GHz block (run 63)
     - 32 KB derivative (run 66)
   * - die
     - 194.022 x 130.14 um (25,250.0 um2)
     - 239.922 x 160.65 um (38,543.5 um2), 13,293.4 um2 more
   * - 96 copies
     - 2.424 mm2
     - 3.700 mm2
   * - west pins (request, then result)
     - 356 from 3.088 to 85.020 um
     - 356 from 3.088 to 70.332 um
   * - north pins (fill)
     - 292 from 3.420 to 190.608 um
     - 292 from 3.948 to 235.920 um
   * - south pins (scan, clocks, resets, AXI4-Lite)
     - 128 from 84.012 to 141.712 um, clocks at the middle
     - 128 from 106.956 to 164.688 um, clocks at the middle
   * - banks
     - eight ``fakeram_256x64`` from 87.024 um up, MY beside R0
     - eight ``fakeram_256x128`` from 72.312 um up, turned pairs (R180
       beside MX)
   * - supply pins on M9
     - 18 shapes a net
     - 22 shapes a net
   * - bank power for the grid
     - 4 mW a bank
     - 8 mW a bank

775 of the 776 signal pins moved, and every bank changed, so the top must
take the derivative's abstract and place its routing to the new pin
places. What stays as on the 1.0 GHz block: every signal pin's edge, layer
and order along its edge (the comparison requires them equal), the supply
pins' names, layer and use, the bank names, the layers that the abstract
blocks, the port budgets, the clocks and their relation, the insertion
delay and skew limits, the reset rules and pins, the scan ports, and the
routing rules over the block. The registers are release 1.4's, with
``MIN_LOD`` at 0x018 and ``STATUS.IDLE``. On run 66 the comparison was
seen to fail on copies of the DEF and abstract with two south-edge pins
swapped and with one pin moved to the north edge (``make
footprint-compare-32kb-self``).

Clock figures of the derivative, from flat timing of run 66's views by
the read-in check (``make handoff-check DERIVATIVE=32kb``):

.. list-table::
   :header-rows: 1

   * - clock, corner
     - late arrival at the flops (ps)
     - late arrival at the banks (ps)
   * - ``clk_core``, SS
     - 200.7 to 234.1, mean 214.2
     - 195.4 to 212.9
   * - ``clk_cfg``, SS
     - 117.7 to 122.0, mean 120.2
     -
   * - ``clk_core``, FF
     - 117.6 to 140.3, mean 128.1
     - 116.2 to 131.6
   * - ``clk_cfg``, FF
     - 69.2 to 71.4, mean 70.3
     -

The top must keep ``clk_cfg`` between 17.0 ps early and 77.7 ps late
against ``clk_core`` at the block's pins at FF (56.1 ps early and 151.2 ps
late at SS). At both corners the late limit is the update sequence's flag
into the slave's write ready (``u_cfg.u_update.link_q`` to
``u_cfg.u_slave.awready_q``), the kind of path that sets it on the 1.0 GHz
block at SS, and the early limit is the copy of the level count into the
core's shadow copy (``u_cfg.u_slave.levels_q[0]`` to
``u_cfg.u_update.levels_q[0]``). The late limit at FF is 7.6 ps tighter
than on the 1.0 GHz block (85.3 ps on run 63).

The derivative carries 1,064 spare cells (names ``spare_*``), tied and
open as on the compact derivative.

Ports outside the models' tolerance, 32 KB derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``make handoff-check DERIVATIVE=32kb`` on run 66's views, against
its sign-off figures. Flat timing equals the sign-off's within 0.4 ps in
both modes at SS and FF. Every row is pessimistic: the model asks for
more setup than flat timing needs.

Release 1.5's layout (run 47) had its fill pin models off in two ways,
which the port trace of runs 53 to 58 separated. First, the fill data
pins on the north edge reached their first cells below the 84 um bank
row, and the model counts such a port wire twice: the top's driver sees
the whole wire lumped at the pin (27.1 ps into 23.3 fF for
``fill_data_beat[165]`` at SS), and the model's tables add the wire's
delay from the pin again (15.8 ps), where flat timing gives the driver and
wire together 35.3 ps. Hold read up to 9.6 ps optimistic at SS and 7.1
ps at FF. Second, ``fill_req_ready``'s path runs through full adders,
whose arcs from one output to the other the model writer drops (5.4 ps
optimistic setup at SS). Since release 1.6 the input port buffers stand
in a strip of rows between the north edge and the bank row, within a few
um of their pins, and the full adders between the input ports and their
first registers are taken apart. On run 66 every fill pin's model is
within 1.4 ps of flat timing at both corners, and no port's model but
those of the reset pins (Resets) is optimistic beyond the tolerance, so
the top needs no margin of its own at the fill pins.

.. list-table::
   :header-rows: 1

   * - corner
     - port
     - figure
     - cause
   * - SS
     - ``axi_araddr[0]``
     - setup
     - Model 221.4 ps, flat 215.8 ps, 5.6 ps pessimistic. Not traced.
   * - SS
     - ``axi_araddr[6]``
     - setup
     - Model 247.4 ps, flat 241.8 ps, 5.6 ps pessimistic. Not traced.
   * - SS
     - ``axi_araddr[7]``
     - setup
     - Model 248.1 ps, flat 242.5 ps, 5.6 ps pessimistic. Not traced.
   * - FF
     - ``axi_araddr[0]``
     - setup
     - Model 127.8 ps, flat 122.8 ps, 5.0 ps pessimistic, just over the
       tolerance. Not traced.

Hand-off views
--------------

``make handoff`` writes the views that the top team reads in, from the
final layout, into ``build/handoff/``. A layout other than this checkout's
is named on make's command line (``FINAL_DB``, ``FINAL_NETLIST``,
``FINAL_GDS``), and make then takes it as it stands and does not rebuild
it. Each timing model is made in a router session of its own with only
that corner's Liberty loaded, because with both corners loaded the fast
model takes the slow clock-to-output times and hides hold misses at the
top.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - how it is made
   * - ``amravati_tex.gds``
     - the final layout
     - copy of the flow's GDS
   * - ``amravati_tex.lef``
     - abstract with every signal pin on its layer (M4 to M7), ``VDD``
       and ``VSS`` on M9, M1 to M8 blocked over the whole block and M9
       blocked outside the supply columns
     - ``write_abstract_lef -bloat_occupied_layers`` on the final
       database, with the M9 obstruction opened by
       flow/scripts/handoff_abstract.tcl
   * - ``amravati_tex_ss.spef``, ``amravati_tex_ff.spef``
     - parasitics for flat timing
     - OpenROAD's ``extract_parasitics`` with the kit's rules and via
       resistances, from the final DEF
   * - ``amravati_tex_func_ss.sdc``, ``amravati_tex_func_ff.sdc``,
       ``amravati_tex_shift_ss.sdc``, ``amravati_tex_shift_ff.sdc``
     - the constraints of each mode at each corner
     - flow/scripts/handoff_sdc.tcl, from the block's own constraints and
       the extracted layout of that corner
   * - ``amravati_tex_ss.lib``, ``amravati_tex_ff.lib``
     - timing models of the functional mode at SS (0.63 V, 100 C) and FF
       (0.77 V, 0 C)
     - ``write_timing_model`` in the router on the extracted layout, from
       the functional constraints of the corner without the
       ``set_driving_cell`` lines
   * - ``amravati_tex.v``
     - routed netlist without supply pins, fill or tap cells
     - copy of the flow's final netlist

The parasitics come from OpenROAD's extraction, as sign-off's do, and not
from the router's own. We compared the two on run 08 only and did not
repeat it on run 63. There the router's extraction read 51.8 pF of wire
capacitance from the same rules where OpenROAD's read 46.5 pF, with half
the coupling capacitance, and flat timing with it gave 19.1 ps of setup
slack at SS against sign-off's 36.3 ps. On run 63 the hand-off SPEF is the
same file as sign-off's parasitics but for its date line (47.3 pF of wire
capacitance, 19.9 pF of it coupling). ASAP7 has one set of rules, so the
two SPEF files hold the same parasitics.

The ``set_driving_cell`` lines are left out of the models' constraints,
because a model writer can count the clock port's driving cell into every
arc, which makes hold at the top look better than flat timing shows.

Constraints
~~~~~~~~~~~

The block's own constraints take their port delays from the sign-off
command's arrival helper, and the flow frees the scan pins through an
environment variable. The hand-off constraints read without either. Each
file keeps the block's clocks, uncertainties, derates, case analysis,
drivers, loads, delays and exceptions with their comments, takes the
branch that sign-off reads, and adds ``set_propagated_clock`` and on-chip
variation. Every port delay is written out as a number against the mean
clock arrival at the registers of that corner, measured on the extracted
layout:

- an input's maximum delay is its budget plus the late arrival, and its
  minimum delay the early arrival
- an output's maximum delay is its budget less the early arrival, and its
  minimum delay the late arrival negated

This is how sign-off reads the block's constraints, whose delays count
from the clock pin of the register nearest the mean, late for setup and
early for hold. The arrivals differ between the corners, so there is one
file for each mode and corner. Each file states its arrivals in a comment,
and each delay line ends with its sum (for example ``450 + 212.03 late``).
The arrivals are the same in both modes, because the clock gates pass the
clock in mode ``shift``.

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

- The eight texel banks (``fakeram_256x64``) have no layout in the PDK, so
  the GDS holds them as empty cells of that name, and DRC and LVS at the
  top do not see inside them.
- The models cover the functional mode only. ``scan_en``, ``scan_mode``
  and ``scan_out[7:0]`` have no arcs in them, and ``scan_in[7:0]`` has a
  hold arc only, because that mode holds the two enables low. Shift timing
  at the top needs the netlist, the SPEF and the shift constraints.
- The abstract has no antenna figures, so nets that the top runs into the
  block's inputs can break the antenna rule in the GDS while the top's own
  antenna check passes.
- The kit's clock gate view (ICGx4) gives its clock a falling arc under a
  condition on the enables. With the test enable held high, as in mode
  ``shift``, OpenSTA then passes no rising edge through the 190 gates and
  leaves every register behind them untimed. Flat timing of mode
  ``shift`` at the top needs a copy of the kit's SEQ Liberty with that
  condition taken off the arc, as ``make handoff`` writes into
  ``build/handoff/work/kit/``.

The banks have a typical view only, which the models and flat timing use
at both corners with a 10% derate, so every figure that passes through a
bank is an estimate. These are the worst hold into a bank at FF (12.9 ps
on run 63, into bank 5 from the fill registers) and the banks' clock
arrivals above. The block's worst hold at FF (10.6 ps) does not pass
through a bank. No
port figure passes through a bank, because every port is registered.

Read-in check
~~~~~~~~~~~~~

``make handoff-check`` reads the views as the top reads them, in fresh
sessions. First an OpenROAD session for each corner, fast first, reads
the technology LEF, the kit's LVT and SLVT cell LEFs, the bank's LEF and
the abstract, the kit's Liberty of that corner and the block's model of
that corner alone. It links a top that is generated from the routed
netlist's ports and holds one instance of the block, and applies the
functional constraints of the corner to the top's ports. Then an OpenSTA
session for each mode and corner reads the kit's Liberty, the routed
netlist, its SPEF and the hand-off constraints, and times the block flat.
Last, scripts/check_handoff_compare.py compares the figures. The check
fails on any of the following:

- a read or link error
- a port of the netlist that is missing from the abstract or the model,
  has another direction in the abstract, or has a shape off M4 to M7
- a supply pin that is missing or off M9, a layer of M1 to M8 that is not
  blocked over the whole block, or an M9 obstruction over a supply pin
- an input without a setup or hold arc, or an output without a late or
  early clock-to-output arc, except where the functional constraints
  remove the path (the scan pins, and hold at the resets)
- at SS, a late or early clock-to-output time at any output that is not
  at least 20% greater than at FF (the kit's cells are about 1.7 times
  slower at SS)
- a net without parasitics or a register without a clock in flat timing
- a worst setup or hold slack of flat timing that is more than 3 ps from
  sign-off's, in either mode at either corner, or a figure missing on
  either side (the sign-off run is named by ``HANDOFF_SIGNOFF``, its
  ``--out`` folder, and its report.json is read)
- an input's setup or hold need or an output's clock-to-output time in a
  model that is more than 5 ps or 2% (the larger) from flat timing, unless
  the port is in the list below, or a port of the list that is within
  that tolerance

Each figure at a port is taken against the port's own clock at the
block's pin, with zero delays outside and no uncertainty. The check does
not read the GDS or run DRC at the top.

``make handoff-check-self`` runs the check on damaged inputs and passes
only if each fails: the abstract without its first signal pin, the FF
model given as the SS one (in the read-in and against flat timing), an SS
model without timing groups, the functional SS constraints without their
setup uncertainty, and a sign-off report without its SS hold figure.

We ran ``make handoff`` and ``make handoff-check`` on run 63, with
``HANDOFF_SIGNOFF`` naming that run's sign-off, and did not run ``make
handoff-check-self`` on it. With the list below, the comparison step on
these views fails at the setup of both reset pins at both corners and
nowhere else (Resets). The abstract is 194.022 x 130.14 um with 776
signal pins (M4 178, M5 210, M6 178, M7 210) and 111.6 um of M9 open in
supply columns. Flat timing of the views against sign-off:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS, flat and sign-off (ps)
     - hold WNS, flat and sign-off (ps)
   * - func, SS
     - 47.1, 47.1
     - 27.4, 27.4
   * - func, FF
     - 236.3, 236.7
     - 10.6, 10.6
   * - shift, SS
     - 4812.9, 4812.9
     - 27.4, 27.4
   * - shift, FF
     - 4877.5, 4877.5
     - 10.6, 10.6

At FF, setup in mode ``func`` is 0.4 ps worse in flat timing. Its worst
path comes in at ``fill_data_valid``, whose delay counts from the mean
late arrival (127.7 ps), where sign-off takes the late arrival of the one
register nearest the mean (127.2 ps). The worst hold path is the same on
both sides and does not start at a port.

Of 1,522 figures at the ports at each corner, the models agree with flat
timing within 1.4 ps at the outputs and within 4.8 ps at every input but
the reset pins. At SS the setup needs at every ``axi_araddr`` bit in the
model are 4.1 to 4.7 ps above flat timing (4.7 ps at ``axi_araddr[2]``),
just inside the tolerance, so a later layout may bring them onto the list.

Ports outside the models' tolerance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 63, from ``make handoff-check``. A port outside the tolerance that is
not in this list fails the check, and so does a row that no longer
applies. No port of run 63 but the two reset pins is outside the
tolerance, so the list holds no row. A row takes the form of the other
levels' lists (corner, port, figure, cause).

Renewing the figures
--------------------

On a new layout, run ``make handoff handoff-check handoff-check-self``
with ``HANDOFF_SIGNOFF`` naming that layout's sign-off run, and take the
figures from these sources:

.. list-table::
   :header-rows: 1

   * - figures
     - source
   * - mean, early and late clock arrival
     - the comment CLOCK ARRIVAL of each hand-off constraints file
       (flow/scripts/handoff_sdc.tcl)
   * - late arrival at the flops and banks, paths between the clocks and
       the offsets
     - the lines ``INFO clocks`` of build/handoff/check/compare.rpt, from
       flat timing (scripts/check_handoff_flat.tcl)
   * - sign-off's ends between the clocks
     - timing/func/SS/sta.tsv and timing/func/FF/sta.tsv of the sign-off
       run's ``--out`` folder
   * - hold needs per interface
     - the lines ``INFO model FF hold need`` of compare.rpt
   * - flat timing against sign-off, ports outside the tolerance
     - the lines ``PASS``, ``FAIL`` and ``LISTED`` of compare.rpt
   * - setup at the reset pins, model and flat
     - the ``FAIL`` lines of ``rst_core_n`` and ``rst_cfg_n`` in
       compare.rpt
   * - abstract pins and obstructions
     - build/handoff/check/ss.rpt
   * - insertion delay and skew of the own clock tree check
     - build/flow/checks/clock_tree_func.rpt
   * - worst hold into a bank
     - the ``slack`` lines of timing/func/FF/sta.tsv whose end is a bank
       pin
   * - parasitic totals
     - the ``*D_NET`` totals and coupling capacitors of
       build/handoff/amravati_tex_ss.spef, against parasitics/SS.spef of
       the sign-off run
   * - power at TT as the sign-off counts it
     - ``power_mw`` and ``macro_power_mw`` in report.json of the sign-off
       run
   * - power and leakage per corner, banks at 4 mW
     - build/power/power_corners.rpt of ``make power-corners``
   * - IR drop per rail
     - ir/VDD.log and ir/VSS.log of the sign-off run
