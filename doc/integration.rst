amravati-tex integration notes
==============================

These notes are for the GPU top team, which places 96 copies of
``amravati_tex``, one per shader cluster, along the cluster spines. Ports,
registers and the rules at the ports are in the interface notes
(amravati-tex interface, all sections). Figures below are from run 12, the
signed-off layout (die 194.022 x 130.14 um), unless a figure names another
run, and each names the script or report that gives it, so that they can be
renewed on a later layout.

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

Sign-off of run 12 counts 63.25 mW at TT on the testbench's workload run.
Of this, 54.68 mW are the eight banks, each counted at its Liberty power
plus the 4 mW a bank that the specification sets for IR drop
(amravati-tex specification, Power), so about 6.8 mW a bank.

The top's budget takes each bank at exactly 4 mW. ``make power-corners``
(scripts/power_activity.py and scripts/power_corners.tcl) simulates the
workload run on run 12's routed netlist, keeps the 3,824 cycles of the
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
     - 8.79 mW
     - 1.08 mW
     - 40.8 mW
     - 3.92 W
   * - TT (0.7 V, 25 C)
     - 9.49 mW
     - 0.14 mW
     - 41.5 mW
     - 3.98 W
   * - FF (0.77 V, 0 C)
     - 12.39 mW
     - 0.08 mW
     - 44.4 mW
     - 4.26 W

These are estimates. The banks have a typical view only and stand at the
specification's planning figure, glitches are left out (no gate delays in
the simulation), one SPEF serves all three corners, and the workload is
mostly hits (23 line fills), so traffic with more misses draws more in the
banks and the fill path. The kit's fast library is at 0 C, so no corner
gives fast and hot leakage together. At TT the script agrees with the
sign-off's figure to 0.1% when both average the whole run (63.32 against
63.25 mW, banks counted as the sign-off counts them).

The static IR drop at the block's M9 supply pins is 5.75 mV on ``VDD`` and
5.54 mV on ``VSS`` (sign-off, banks at Liberty power plus 4 mW). Sign-off
computes it at 0.7 V, where it is 0.82% and 0.79%. Against the 0.63 V of
SS it is 0.91% and 0.88%. The drops of the block and of the top add, so
of the 3% a rail the top has about 2.1% of 0.63 V (13.1 mV on ``VDD``,
13.4 mV on ``VSS``) left for its own grid down to the block's pins.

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
and every bank clock pin. Run 12:

.. list-table::
   :header-rows: 1

   * - clock, corner
     - mean arrival (ps)
     - early, late (ps)
     - late arrival at the flops (ps)
     - late arrival at the banks (ps)
   * - ``clk_core``, SS
     - 195.3
     - 178.5, 212.0
     - 195.4 to 240.1
     - 183.5 to 242.1
   * - ``clk_cfg``, SS
     - 121.4
     - 111.1, 131.7
     - 126.3 to 133.8
     - no banks
   * - ``clk_core``, FF
     - 116.2
     - 107.1, 125.4
     - 113.9 to 140.1
     - 116.3 to 155.3
   * - ``clk_cfg``, FF
     - 71.7
     - 66.2, 77.3
     - 73.5 to 78.5
     - no banks

The means agree with the sign-off report of run 12 (195.3, 121.4, 116.2
and 71.7 ps) within 0.05 ps. The project's own clock tree check gave, on
the same layout at SS, 239.3 ps of insertion delay with 52.9 ps of skew
over every register and bank clock pin of ``clk_core`` (run record "Run 12:
make signoff from a clean checkout of db3244f").

The offset that ``clk_cfg`` may have against ``clk_core`` at the block's
pins follows from the worst paths between the two clocks. A ``clk_cfg``
that arrives late by some amount adds it to the setup slack of paths from
``clk_core`` to ``clk_cfg`` and takes it from their hold slack, and the
reverse for paths from ``clk_cfg`` to ``clk_core``. The slacks already
hold the 30 ps setup and 8 ps hold uncertainty. Run 12:

.. list-table::
   :header-rows: 1

   * - path, check
     - SS (ps)
     - FF (ps)
   * - ``clk_core`` to ``clk_cfg``, setup
     - 297.0
     - 369.4
   * - ``clk_core`` to ``clk_cfg``, hold
     - 166.2
     - 84.3
   * - ``clk_cfg`` to ``clk_core``, setup
     - 537.9
     - 748.8
   * - ``clk_cfg`` to ``clk_core``, hold
     - 49.8
     - 12.4
   * - ``clk_cfg`` may arrive after ``clk_core`` by at most
     - 166.2
     - 84.3
   * - ``clk_cfg`` may arrive before ``clk_core`` by at most
     - 49.8
     - 12.4

Both limits come from hold paths. The early one is the copy of the face
bases from the AXI4-Lite slave into the core's shadow copy
(``u_cfg.u_slave.g_face[3].base[17]`` to ``u_cfg.u_update.face_base_q[113]``
at SS, ``u_cfg.u_slave.g_face[3].base[30]`` to
``u_cfg.u_update.face_base_q[126]`` at FF). The late one is the update
sequence's flag that the sequence after a configuration reset has
finished, into the slave's write readies (``u_cfg.u_update.link_q`` to
``u_cfg.u_slave.wready_q`` at SS and to ``u_cfg.u_slave.awready_q`` at FF).
The top must therefore keep ``clk_cfg`` between 12.4 ps early and 84.3 ps
late against ``clk_core`` at the block's pins.

Sign-off's timing facts of run 12 (the worst path at every end) give the
same hold slack from ``clk_cfg`` to ``clk_core`` (49.8 and 12.4 ps) and the
same setup slack from ``clk_core`` to ``clk_cfg`` (297.0 and 369.4 ps, a
lockup latch into the ``clk_cfg`` chain segment). The other two paths end
where a path within one clock is worse, so that list does not show them,
and they come from the flat timing of the hand-off views.

The worst hold need of each interface at FF, from the FF model, is the
time after the ``clk_core`` or ``clk_cfg`` edge at the block's pin for
which an input must be held, with the block's derates, a BUFx4 driver
and no uncertainty. The minimum input delays of the constraints (the early
arrival, 107.1 ps on ``clk_core`` and 66.2 ps on ``clk_cfg``) count
against it. Run 12:

.. list-table::
   :header-rows: 1

   * - interface
     - hold need at FF (ps)
     - worst port
   * - footprint request
     - 86.7
     - ``req_ddy_y[2]``
   * - result
     - 75.0
     - ``res_ready``
   * - fill request
     - 66.5
     - ``fill_req_ready``
   * - fill data
     - 89.1
     - ``fill_data_beat[38]``
   * - AXI4-Lite
     - 47.9
     - ``axi_wdata[20]``
   * - scan
     - 88.7
     - ``scan_in[7]``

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
and passes only if they are equal. Each grade's views are built by ``make
handoff SPEED_GRADE=1g0`` (build/handoff) or ``SPEED_GRADE=1g1``
(build/1g1/handoff), with the same file names. A cluster must use one
grade's netlist, models, parasitics and constraints together.

The top takes the grade's periods and port budgets from the grade's
constraints. Everything else above holds for both grades: the clock
relation, insertion delay and skew limits, the reset rules and the
routing over the block. Figures of the 1.1 GHz grade are from run 21:

.. list-table::
   :header-rows: 1

   * - item
     - 1.0 GHz (run 12)
     - 1.1 GHz (run 21)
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
     - 195.3, 116.2 ps
     - 191.1, 114.7 ps
   * - ``clk_cfg`` mean arrival, SS and FF
     - 121.4, 71.7 ps
     - 128.5, 75.4 ps
   * - ``clk_core`` insertion delay and skew at SS, every register and
       bank pin (own check)
     - 239.3, 52.9 ps
     - 221.4, 26.4 ps
   * - ``clk_cfg`` may arrive late, early against ``clk_core`` (FF)
     - 84.3, 12.4 ps
     - 68.6, 14.5 ps
   * - hold need at FF: request, result, fill request, fill data,
       AXI4-Lite, scan
     - 86.7, 75.0, 66.5, 89.1, 47.9, 88.7 ps
     - 85.5, 74.7, 78.1, 87.7, 50.4, 82.4 ps
   * - power on the sustained workload, banks at full rate
     - 4 mW a bank
     - 4.4 mW a bank

The window for ``clk_cfg`` is narrower at the faster grade: the top must
keep it between 14.5 ps early and 68.6 ps late against ``clk_core`` at
the block's pins, at FF, from the same two hold paths as at 1.0 GHz. A top
that takes both grades keeps the window of the 1.1 GHz grade, which lies
inside the 1.0 GHz one.

Ports outside the models' tolerance, 1.1 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 21, from ``make handoff-check SPEED_GRADE=1g1``. As at 1.0 GHz, a port
outside the tolerance that is not in this list fails the check.

.. list-table::
   :header-rows: 1

   * - corner
     - port
     - figure
     - cause
   * - SS
     - ``rst_core_n``
     - setup
     - Model -121.0 ps, flat 53.8 ps. The model times the reset pin as a
       recovery check against the clock at the block's pin, while the
       constraints bound it by one period without clock latency (list of
       the 1.0 GHz grade).
   * - SS
     - ``rst_cfg_n``
     - setup
     - Model -86.7 ps, flat 21.4 ps, for the same reason.
   * - FF
     - ``rst_core_n``
     - setup
     - Model -76.6 ps, flat 29.8 ps, for the same reason.
   * - FF
     - ``rst_cfg_n``
     - setup
     - Model -53.2 ps, flat 10.1 ps, for the same reason.

``fill_req_ready`` at SS lies outside the tolerance and is not in the
list, so the grade's read-in check fails there. It is an open item of the
grade and of its ECO level (signoff/pending). The model reads setup
129.5 ps against 136.1 ps flat, 6.6 ps optimistic. The port trace
(runs 53 to 58: the port's path through the model, flat, and flat from
the model's own pin slews, ``make handoff-trace``) found the cause inside
the block. The path runs through four
of the kit's full adders in the request queue's count, and at each one
through the arc from its ``CON`` output to its ``SN`` output. Flat timing
follows that arc, but the model writer drops arcs that start at an
output, so its setup table is 6.9 ps short of flat timing from the same
pin slews, and with that arc turned off in flat timing the two agree
within 1 ps. The port's wire adds nothing: the model's driver into the
lumped net (14.3 ps) and its table's wire from the pin together equal the
driver into the routed net in flat timing (17.2 ps). The fix is the one
that closed the same port on the 32 KB derivative: the full adders
between the input ports and their first registers taken apart into gates
whose arcs all start at inputs. The grade's layout stays as released, so
the item stays open. At the grade's budget of 455 ps the port keeps 80.1
ps of setup slack in flat timing at SS, and at FF the model is within 1.6
ps. The top should time this port from the netlist and SPEF, or keep 7 ps
of margin on it when it reads the model.

At the grade, an input whose loads lie more than 20 um further from its
pin than the nearest row has a buffer on that row (``req_valid``,
``res_ready``, ``fill_data_valid`` and ``scan_mode``). Without it,
``req_valid`` drove 22.4 fF of wire into the core from the pin, and its
model was up to 7.3 ps away from flat timing. The 1.0 GHz block has no
such buffers, and its ``req_valid`` pin carries 15.1 fF of wire, with the
model within 4.6 ps of flat timing. ``axi_araddr[2]``, listed at
1.0 GHz, is within the tolerance at this grade.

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
  and abstract with the released grade's.
- Placement and the clock trees: no released cell moved, and no clock
  buffer was added or moved. The new flops hang on the existing gated clock
  nets of their groups, so the clock figures of the released grade stand
  (figures of the ECO layouts below).
- The supply mesh on M8, V8 and M9, the port budgets, the reset rules and
  the clock relation.

What changes:

- The register map: 0x018 answers ``OKAY`` and holds ``MIN_LOD``. A driver
  that reads 0x018 to tell releases apart sees ``SLVERR`` on 1.0 and 1.1.
- The netlist, the SPEF and the timing models. The top must take all four
  views of one ECO level together, with its constraints.
- The Liberty arcs at the AXI4-Lite ports (below, from ``make eco-arcs``
  on the views of run 26). The arcs of every other port stay within 1 ps.

.. list-table::
   :header-rows: 1

   * - ports, arc
     - 1.0 GHz ECO, SS and FF (ps)
     - 1.1 GHz ECO, SS and FF (ps)
   * - ``axi_araddr``, setup
     - -24.9 to +32.4, -4.7 to +27.6
     - -12.6 to +28.8, -2.4 to +20.9
   * - ``axi_araddr``, hold
     - -36.8 to +16.2, -18.3 to +7.6
     - -22.4 to +15.1, -10.0 to +11.0
   * - ``axi_arready``, ``axi_awready``, ``axi_wready``, ``axi_bvalid``,
       clock to output
     - up to +56.7, up to +23.0
     - up to +73.2, up to +35.7
   * - ``axi_rvalid``, ``axi_bresp``, clock to output
     - up to +30.4, up to +14.5
     - up to +5.6, up to +2.7
   * - ``axi_bready``, ``axi_wdata``, ``axi_wstrb``, setup and hold
     - within 2.1
     - within 3.8, ``axi_bready`` hold up to +13.2 at SS
   * - ``axi_awaddr``, ``axi_awvalid``, ``axi_arvalid``, ``axi_rdata``
     - within 1
     - within 1

``axi_araddr`` now feeds the ECO's read decode of 0x018 into ``rdata_q``
and ``rresp_q``, so its setup and hold arcs move both ways. The ready,
valid and response outputs are slower because the ECO's new logic reads
the configuration clock's reset gating, whose net also drives the gates
in front of those ports: at 1.0 GHz it carries 7 new loads beside its 22.
Every AXI4-Lite port still meets its 800 ps budget (727 ps at the grade)
in the ECO levels' sign-off, but a top that timed these ports from the
release's models must read the new ones.


Ports outside the models' tolerance, minimum-level ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``make eco-handoff-check`` on the ECO layout of run 26 (build of
commit cc244e7), against its sign-off figures. The reset pins stand as in
the release's list, for the same reason. The released rows of
``axi_araddr[2]`` at hold are within the tolerance on the ECO layout.

.. list-table::
   :header-rows: 1

   * - corner
     - port
     - figure
     - cause
   * - SS
     - ``rst_core_n``
     - setup
     - Model -160.5 ps, flat 32.0 ps. The model times the reset pin as a
       recovery check against the clock at the block's pin, while the
       constraints bound it by one period without clock latency (list of
       the release).
   * - SS
     - ``rst_cfg_n``
     - setup
     - Model -87.0 ps, flat 13.5 ps, for the same reason.
   * - FF
     - ``rst_core_n``
     - setup
     - Model -96.3 ps, flat 15.4 ps, for the same reason.
   * - FF
     - ``rst_cfg_n``
     - setup
     - Model -54.0 ps, flat 6.2 ps, for the same reason.
   * - SS
     - ``axi_araddr*``
     - setup
     - Every ``axi_araddr`` bit but bit 3: the model asks 6.8 to 7.6 ps
       more setup than flat timing (``axi_araddr[0]`` 253.3 ps against
       245.8 ps), so it is pessimistic. The worst paths now run through
       the ECO's read decode into ``rdata_q``. We did not trace which arcs
       the model writer reads slower than OpenSTA there.
   * - FF
     - ``axi_araddr*``
     - setup
     - The same bits but bits 2 and 3, 5.5 to 5.7 ps pessimistic
       (``axi_araddr[0]`` 142.7 ps against 137.1 ps).

Ports outside the models' tolerance, 1.1 GHz grade with the minimum-level ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``make eco-handoff-check SPEED_GRADE=1g1`` on the ECO layout of run
26 (build of commit cc244e7). ``fill_req_ready`` at SS (model 129.5 ps,
flat 136.1 ps) fails the check as on the grade and is not listed: it is an
open item (signoff/pending).

.. list-table::
   :header-rows: 1

   * - corner
     - port
     - figure
     - cause
   * - SS
     - ``rst_core_n``
     - setup
     - Model -121.0 ps, flat 53.8 ps. The model times the reset pin as a
       recovery check against the clock at the block's pin, while the
       constraints bound it by one period without clock latency (list of
       the release).
   * - SS
     - ``rst_cfg_n``
     - setup
     - Model -86.6 ps, flat 21.4 ps, for the same reason.
   * - FF
     - ``rst_core_n``
     - setup
     - Model -76.6 ps, flat 29.8 ps, for the same reason.
   * - FF
     - ``rst_cfg_n``
     - setup
     - Model -53.2 ps, flat 10.1 ps, for the same reason.
   * - FF
     - ``axi_araddr[3]``
     - hold
     - Model 34.1 ps, flat 27.9 ps: the model asks 6.2 ps more hold than
       the block needs, so it is pessimistic. The path runs through the
       ECO's read decode into ``rdata_q``; we did not trace the arcs
       behind the difference.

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

What changes for the top against release 1.0 (``make
footprint-compare-compact``, which compares the derivative's final DEF and
abstract with release 1.0's):

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - compact derivative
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
     - from 87.024 um up, pairs 48.9 um apart
     - from 81.12 um up, pairs 46.3 um apart
   * - supply pins on M9
     - 18 shapes a net
     - 17 shapes a net

774 of the 776 signal pins moved, and every bank moved, so the top must
take the derivative's abstract and place its routing to the new pin
places. What stays as in release 1.0:

- Every signal pin's edge, layer and order along its edge (the
  comparison requires them equal), the supply pins' names, layer and use,
  the bank names, master and orientations, and the layers that the
  abstract blocks. Copies are placed in R0, as released.
- The port budgets, the clocks and their relation (``clk_cfg`` divided
  from ``clk_core`` and synchronous to it), the insertion delay and skew
  limits, the reset rules and pins, the scan ports and the routing rules
  over the block.
- The register map of release 1.2, with ``MIN_LOD`` at 0x018.

Clock figures of the derivative (run 30), as the hand-off constraints give
them and from the project's clock tree check:

.. list-table::
   :header-rows: 1

   * - clock, corner
     - mean arrival at the flops (ps)
     - early, late (ps)
     - insertion delay and skew over every register and bank pin (ps)
   * - ``clk_core``, SS
     - 193.9 (release 1.0: 195.3)
     - 177.2, 210.5
     - 228.1, 28.2
   * - ``clk_cfg``, SS
     - 125.5 (121.4)
     - 114.7, 136.2
     - 137.1, 5.2
   * - ``clk_core``, FF
     - 115.1 (116.2)
     - 105.9, 124.2
     - 131.9, 20.0
   * - ``clk_cfg``, FF
     - 74.3 (71.7)
     - 68.6, 80.1
     - 77.1, 2.5

The derivative carries 896 spare cells (names ``spare_*``) with their
inputs tied low and their outputs open. They reach no port and no clock,
and the netlist and models hold them as they are.

The window for ``clk_cfg`` against ``clk_core`` at the block's pins
comes from the same four kinds of path as at release 1.0, timed flat on
run 30's views by the read-in check (``make handoff-check
DERIVATIVE=compact``):

.. list-table::
   :header-rows: 1

   * - path, check
     - SS (ps)
     - FF (ps)
   * - ``clk_core`` to ``clk_cfg``, setup
     - 308.5
     - 377.9
   * - ``clk_core`` to ``clk_cfg``, hold
     - 133.7
     - 70.6
   * - ``clk_cfg`` to ``clk_core``, setup
     - 569.5
     - 771.1
   * - ``clk_cfg`` to ``clk_core``, hold
     - 54.8
     - 18.3

The late limit is again the update sequence's flag into the slave's write
readies (``u_cfg.u_update.link_q`` to ``u_cfg.u_slave.wready_q``). The
early one is now the slave's request into the sequence's finish flag
(``u_cfg.u_slave.request_q`` to ``u_cfg.u_update.done_q``). The top must
keep ``clk_cfg`` between 18.3 ps early and 70.6 ps late against
``clk_core`` at FF. That is 13.7 ps narrower on the late side than release
1.0's window, so a top balanced for release 1.0 must be checked again.


Ports outside the models' tolerance, compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``make handoff-check DERIVATIVE=compact`` on run 30's views, against
its sign-off figures. Flat timing equals the sign-off's within 0.1 ps in
both modes at SS and FF. The reset pins stand as in the release's list, for
the same reason. Every other row is pessimistic: the model asks for more
setup or hold than flat timing needs. The fill pins over the bank row,
where the 1.1 GHz grade's ``fill_req_ready`` model was optimistic, were
read first: their models lie within 2.7 ps of flat timing at both
corners (``fill_req_ready`` among them), but for ``fill_data_valid``
below.

.. list-table::
   :header-rows: 1

   * - corner
     - port
     - figure
     - cause
   * - SS
     - ``rst_core_n``
     - setup
     - Model -120.4 ps, flat 52.9 ps. The model times the reset pin as a
       recovery check against the clock at the block's pin, while the
       constraints bound it by one period without clock latency (list of
       the release).
   * - SS
     - ``rst_cfg_n``
     - setup
     - Model -79.8 ps, flat 24.1 ps, for the same reason.
   * - FF
     - ``rst_core_n``
     - setup
     - Model -75.5 ps, flat 29.2 ps, for the same reason.
   * - FF
     - ``rst_cfg_n``
     - setup
     - Model -51.5 ps, flat 11.9 ps, for the same reason.
   * - SS
     - ``axi_araddr*``
     - setup
     - Every ``axi_araddr`` bit but bit 8: the model asks 9.5 to 10.1 ps
       more setup than flat timing (``axi_araddr[0]`` 219.4 ps against
       209.7 ps), so it is pessimistic. As on the ECO levels, the worst
       paths run through the minimum-level read decode into ``rdata_q``;
       we did not trace which arcs the model writer reads slower than
       OpenSTA there.
   * - FF
     - ``axi_araddr*``
     - setup
     - Every bit, 7.3 to 8.3 ps pessimistic (``axi_araddr[0]`` 129.5 ps
       against 121.2 ps).
   * - SS
     - ``fill_data_valid``
     - hold
     - Model 128.5 ps, flat 123.0 ps, 5.5 ps pessimistic. The pin is on
       the north edge above the bank row, at the middle of the fill
       request group; the cause was not traced.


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
arcs of the ``axi_*`` ports with the derivative's (run 35's views against
the derivative's rebuilt ones). Every other port's arcs are equal within
0.1 ps, and the footprint check (``idle-footprint-check``) finds the die,
778 pins in order, 8 bank places and the abstract equal. Differences of
0.1 ps and more:

.. list-table::
   :header-rows: 1

   * - corner
     - arc
     - derivative
     - idle ECO
     - cause
   * - SS
     - ``axi_araddr[2]`` setup, fall
     - 176.8 ps
     - 198.6 ps
     - The 0x004 decode of the new read bit loads the decode nets of
       ``axi_araddr[2]`` and ``axi_araddr[8]`` to ``[11]``.
   * - SS
     - ``axi_araddr[8]`` setup, fall / rise
     - 184.7 / 140.5 ps
     - 206.1 / 144.2 ps
     - the same
   * - SS
     - ``axi_araddr[5]`` setup, fall
     - 156.1 ps
     - 168.2 ps
     - the same decode tree
   * - SS
     - ``axi_araddr[6]``, ``[7]`` setup, rise
     - 148.2, 147.4 ps
     - 150.2, 151.6 ps
     - the same decode tree
   * - SS
     - ``axi_araddr[0]`` hold, rise / fall
     - 34.1 / -0.3 ps
     - 22.6 / -12.8 ps
     - The bit's decode path is longer, so less hold is needed.
   * - FF
     - ``axi_araddr[0]`` hold, rise / fall
     - 28.6 / 8.8 ps
     - 22.1 / 3.9 ps
     - the same
   * - FF
     - ``axi_araddr[8]`` setup, fall
     - 104.3 ps
     - 106.3 ps
     - the same decode tree
   * - SS, FF
     - other ``axi_araddr``, ``axi_awvalid`` and ``axi_wdata[18]`` arcs
     - 
     - within 0.2 ps (0.3 ps at ``axi_araddr[3]`` FF, 0.9 ps at
       ``axi_araddr[1]`` FF hold)
     - new extraction of the rewired nets

No output arc changes, and the port budgets hold with the new arcs
(sign-off's slack and port checks, run 35).

Ports outside the models' tolerance, idle-status ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``make DERIVATIVE=compact idle-handoff-check`` on run 35's views,
against its sign-off figures. The ports and causes are the derivative's,
with figures within 0.2 ps of its own list.

.. list-table::
   :header-rows: 1

   * - corner
     - port
     - figure
     - cause
   * - SS
     - ``rst_core_n``
     - setup
     - Model -120.5 ps, flat 53.0 ps. The model times the reset pin as a
       recovery check against the clock at the block's pin, while the
       constraints bound it by one period without clock latency (list of
       the release).
   * - SS
     - ``rst_cfg_n``
     - setup
     - Model -79.8 ps, flat 24.1 ps, for the same reason.
   * - FF
     - ``rst_core_n``
     - setup
     - Model -75.5 ps, flat 29.3 ps, for the same reason.
   * - FF
     - ``rst_cfg_n``
     - setup
     - Model -51.5 ps, flat 11.9 ps, for the same reason.
   * - SS
     - ``axi_araddr*``
     - setup
     - Every ``axi_araddr`` bit but bit 8: the model asks 9.5 to 10.1 ps
       more setup than flat timing (``axi_araddr[0]`` 219.2 ps against
       209.6 ps), pessimistic, as on the derivative.
   * - FF
     - ``axi_araddr*``
     - setup
     - Every bit but bit 8, 7.3 to 8.3 ps pessimistic (``axi_araddr[0]``
       129.5 ps against 121.2 ps).
   * - SS
     - ``fill_data_valid``
     - hold
     - Model 128.6 ps, flat 123.1 ps, 5.5 ps pessimistic, as on the
       derivative.


32 KB derivative (release 1.5)
------------------------------

``amravati_tex_32kb`` doubles the texel cache to 32 KB with eight
``fakeram_256x128`` banks and 128 lines, at 1.0 GHz, with release 1.4's
function and registers (specification, 32 KB derivative; interface, 32 KB
derivative). It is a layout of its own, with its own abstract. Its views
are built by ``make handoff DERIVATIVE=32kb`` into build/32kb/handoff,
with the same file names and module name as the release's, so a cluster
takes either block's views as a whole but never mixes them.

What changes for the top against release 1.0 (``make
footprint-compare-32kb``, which compares the derivative's final DEF and
abstract of run 47 with release 1.0's and lists the banks as changed):

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - 32 KB derivative
   * - die
     - 194.022 x 130.14 um (25,250.0 um2)
     - 239.922 x 160.65 um (38,543.5 um2), 13,293.4 um2 more
   * - 96 copies
     - 2.424 mm2
     - 3.700 mm2
   * - west pins (request, then result)
     - 356 from 3.088 to 85.020 um
     - 356 from 3.088 to 73.548 um
   * - north pins (fill)
     - 292 from 3.420 to 190.608 um
     - 292 from 3.948 to 235.920 um
   * - south pins (scan, clocks, resets, AXI4-Lite)
     - 128 from 84.012 to 141.712 um, clocks at the middle
     - 128 from 106.956 to 164.688 um, clocks at the middle
   * - banks
     - eight ``fakeram_256x64`` from 87.024 um up, MY beside R0
     - eight ``fakeram_256x128`` from 75.528 um up, turned pairs (R180
       beside MX)
   * - supply pins on M9
     - 18 shapes a net
     - 22 shapes a net
   * - bank power for the grid
     - 4 mW a bank
     - 8 mW a bank

775 of the 776 signal pins moved, and every bank changed, so the top must
take the derivative's abstract and place its routing to the new pin
places. What stays as in release 1.0: every signal pin's edge, layer and
order along its edge (the comparison requires them equal), the supply
pins' names, layer and use, the bank names, the layers that the abstract
blocks, the port budgets, the clocks and their relation, the insertion
delay and skew limits, the reset rules and pins, the scan ports, and the
routing rules over the block. The registers are release 1.4's, with
``MIN_LOD`` at 0x018 and ``STATUS.IDLE``. The comparison was seen to fail
on copies of the DEF and abstract with two south-edge pins swapped and
with one pin moved to the north edge (``make
footprint-compare-32kb-self``).

Clock figures of the derivative, from flat timing of run 47's views by
the read-in check (``make handoff-check DERIVATIVE=32kb``):

.. list-table::
   :header-rows: 1

   * - clock, corner
     - late arrival at the flops (ps)
     - late arrival at the banks (ps)
   * - ``clk_core``, SS
     - 205.2 to 241.8, mean 224.0
     - 190.9 to 225.1
   * - ``clk_cfg``, SS
     - 117.6 to 119.9, mean 118.8
     -
   * - ``clk_core``, FF
     - 121.9 to 145.0, mean 133.8
     - 114.4 to 143.8
   * - ``clk_cfg``, FF
     - 68.3 to 70.6, mean 69.4
     -

The top must keep ``clk_cfg`` between 18.4 ps early and 85.0 ps late
against ``clk_core`` at the block's pins at FF (63.3 ps early and 158.9 ps
late at SS). The late limit is the update sequence's flag into the
slave's write readies, as at release 1.0 (84.3 ps late at FF).

The derivative carries 1,064 spare cells (names ``spare_*``), tied and
open as on the compact derivative.

Ports outside the models' tolerance, 32 KB derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``make handoff-check DERIVATIVE=32kb`` on run 58's views, against
its sign-off figures. Flat timing equals the sign-off's within 0.2 ps in
both modes at SS and FF. The reset pins stand as in the release's list, for
the same reason. Every other row is pessimistic: the model asks for more
setup or hold than flat timing needs.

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
first registers are taken apart. Every fill pin's model is now within 0.9
ps of flat timing at both corners, and no port's model is optimistic
beyond the tolerance, so the top needs no margin of its own at these pins.

.. list-table::
   :header-rows: 1

   * - corner
     - port
     - figure
     - cause
   * - SS
     - ``rst_core_n``
     - setup
     - Model -134.5 ps, flat 55.7 ps. The model times the reset pin as a
       recovery check against the clock at the block's pin, while the
       constraints bound it by one period without clock latency (list of
       the release).
   * - SS
     - ``rst_cfg_n``
     - setup
     - Model -89.4 ps, flat 19.0 ps, for the same reason.
   * - FF
     - ``rst_core_n``
     - setup
     - Model -82.9 ps, flat 29.8 ps, for the same reason.
   * - FF
     - ``rst_cfg_n``
     - setup
     - Model -55.8 ps, flat 9.4 ps, for the same reason.
   * - SS
     - ``axi_araddr*``
     - setup
     - 8 bits, 11.2 to 11.3 ps pessimistic (``axi_araddr[0]`` 251.3 ps
       against 240.0 ps), through the read decode as on the compact
       derivative; not traced further.
   * - FF
     - ``axi_araddr*``
     - setup
     - 9 bits, 9.2 to 9.4 ps pessimistic (``axi_araddr[0]`` 155.8 ps
       against 146.4 ps).
   * - SS
     - ``axi_araddr*``
     - hold
     - Bit 1, 8.4 ps pessimistic (model 64.3 ps, flat 55.9 ps); not
       traced.
   * - FF
     - ``axi_araddr*``
     - hold
     - Bit 1, 7.9 ps pessimistic; not traced.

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
repeat it on run 12. There the router's extraction read 51.8 pF of wire
capacitance from the same rules where OpenROAD's read 46.5 pF, with half
the coupling capacitance, and flat timing with it gave 19.1 ps of setup
slack at SS against sign-off's 36.3 ps. On run 12 the hand-off SPEF is the
same file as sign-off's parasitics but for its date line (47.1 pF of wire
capacitance, 20.1 pF of it coupling). ASAP7 has one set of rules, so the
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
bank is an estimate. These are the worst hold into a bank at FF (18.4 ps,
into bank 6 from the fill registers) and the banks' clock arrivals above.
The block's worst hold at FF (9.1 ps) does not pass through a bank. No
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

We ran ``make handoff`` and ``make handoff-check`` on run 12, with
``HANDOFF_SIGNOFF`` naming that run's sign-off, and did not run ``make
handoff-check-self`` on it. The first check on run 12 failed on two rows
of the list below that had come within the tolerance (setup at
``axi_araddr[2]`` at SS and at ``axi_araddr[5]`` at FF). We took them off
the list, and the comparison step then passed on the same views. The
abstract is 194.022 x 130.14 um with 776 signal pins (M4 178, M5 210, M6
178, M7 210) and 111.6 um of M9 open in supply columns. Flat timing of the
views against sign-off:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS, flat and sign-off (ps)
     - hold WNS, flat and sign-off (ps)
   * - func, SS
     - 37.4, 37.4
     - 27.5, 27.5
   * - func, FF
     - 238.7, 238.3
     - 9.5, 9.1
   * - shift, SS
     - 4797.2, 4797.2
     - 27.5, 27.5
   * - shift, FF
     - 4869.5, 4869.5
     - 9.5, 9.1

At FF, setup in mode ``func`` and hold in both modes are 0.4 ps better in
flat timing. The worst paths come in at the fill data port (setup at
``fill_data_valid``, hold at ``fill_data_beat[38]``). Their delays count
from the mean late and early arrival (125.4 and 107.1 ps), where sign-off
takes the arrival of the one register nearest the mean (125.7 and
106.6 ps).

Of 1,522 figures at the ports at each corner, the models agree with flat
timing within 1.1 ps at the outputs and within 5 ps at all inputs but the
ports below. At FF the setup needs at ``axi_araddr[2]`` and
``axi_araddr[4]`` in the model are 5.0 ps above flat timing, just inside
the tolerance, so a later layout may bring them back onto the list.

Ports outside the models' tolerance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 12, from ``make handoff-check``. A port outside the tolerance that is
not in this list fails the check, and so does a row that no longer
applies.

.. list-table::
   :header-rows: 1

   * - corner
     - port
     - figure
     - cause
   * - SS
     - ``rst_core_n``
     - setup
     - Model -161.0 ps, flat 31.5 ps. The model times the reset pin as a
       recovery check against ``clk_core`` at the block's pin, which takes
       the clock's insertion delay off the need. The constraints bound the
       pin instead by one period without clock latency, which no Liberty
       arc can carry. The top must keep that bound on the reset net.
   * - SS
     - ``rst_cfg_n``
     - setup
     - Model -86.6 ps, flat 13.5 ps, for the same reason as
       ``rst_core_n``.
   * - FF
     - ``rst_core_n``
     - setup
     - Model -96.4 ps, flat 15.2 ps, for the same reason.
   * - FF
     - ``rst_cfg_n``
     - setup
     - Model -53.8 ps, flat 6.2 ps, for the same reason.
   * - SS
     - ``axi_araddr[2]``
     - hold
     - Model 38.1 ps, flat 21.8 ps. ASAP7's AO221x1 and OA331x1 have a
       timing arc for each state of their side inputs. On the path through
       an AO221x1, an AO331x1 and an OA331x1 into
       ``u_cfg.u_slave.rdata_q[0]``, the router's timer, which writes the
       models, reads the falling arcs of the AO221x1 and the OA331x1 5.0
       and 13.7 ps faster than OpenSTA does, so the model asks for more
       hold than the block needs. In flat timing the worst hold path of
       the port ends at ``u_cfg.u_slave.rdata_q[1]`` instead.
   * - FF
     - ``axi_araddr[2]``
     - hold
     - Model 30.8 ps, flat 20.5 ps. On the same path into
       ``u_cfg.u_slave.rdata_q[0]`` the router's timer reads the falling
       arcs of the AO221x1 and the OA331x1 2.4 and 7.4 ps faster than
       OpenSTA does.

Every difference in the list makes the model more pessimistic than flat
timing, except at the resets, where the model is no substitute for the
constraints' bound.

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
