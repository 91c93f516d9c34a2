Runs 53 to 58: the 32 KB derivative's fill pin models
=====================================================

Release 1.5's views of the 32 KB derivative (run 47) failed the read-in
check at two kinds of fill pin: hold at 29 ``fill_data_beat`` bits read up
to 9.6 ps optimistic at SS (7.1 ps at FF), and setup at
``fill_req_ready`` 5.4 ps optimistic at SS. We traced both before changing
the layout, then laid the derivative out again with the fix. Every layout
here is one 8-thread run of ``DERIVATIVE=32kb`` from the same synthesis.

The trace
---------

``make handoff-trace`` (scripts/trace_port_model.tcl) times one input
port's setup and hold paths three ways, with the port's input delay zero
and no uncertainty, as the read-in check measures it:

- ``model``: the one-instance top on the abstract and timing model, with
  the hand-off constraints (the top's ``BUFx4`` drives the pin);
- ``flat``: the routed netlist with its SPEF and the same constraints;
- ``ramp``: the routed netlist driven at the port and at ``clk_core`` by
  ideal ramps of the slews that the model's pins take at the top, with
  the constraints that the model writer reads (no driving cells). The
  model writer times the block this way from each point of its tables.

On run 47's views the ramp reproduced the model's tables within 0.1 ps
for ``fill_data_beat[165]`` hold at both corners (SS 158.30 against the
table's 158.33 ps, FF 88.47 against 88.58 ps). Its hold paths at SS, from
the model's and flat timing's reports:

.. code-block:: text

   model   23.29   57.14   27.09   27.09 v fill_data_beat[165] (in)          top's driver, 23.3 fF lumped
                 158.33  164.39   library hold time                         table at slews 19.29, 57.14
   ramp   110.00   15.84   15.84 v input187/A (BUFx2_ASAP7_75t_L)           the wire again, from the pin
   flat    23.29   67.99   35.30   35.30 v fill_data_beat[165] (in)          driver and wire together
                 92.47    0.00   35.30 v input187/A (BUFx2_ASAP7_75t_L)

.. list-table:: ``fill_data_beat[165]`` hold requirement, run 47's views (ps)
   :header-rows: 1

   * - part
     - model SS
     - flat SS
     - model FF
     - flat FF
   * - top's driver into the port net
     - 27.1 (lumped 23.3 fF)
     - 35.3 (driver and 90 um wire)
     - 14.2
     - 24.2
   * - port wire to the first cell (``input187``, below the banks)
     - 15.8 (in the table)
     - in the driver
     - 15.9
     - in the driver
   * - first cell, slew at its input
     - 51.6, 110.0 ps
     - 49.3, 92.5 ps
     - 28.7, 84.1 ps
     - 27.2, 71.8 ps
   * - wire to the register (``u_fill.hold[677]``)
     - 3.6
     - 3.6
     - 3.8
     - 3.8
   * - clock arrival at the register, from the top's clock port
     - 231.3
     - 230.9
     - 135.6
     - 135.3
   * - register hold time
     - 4.2
     - 4.2
     - 4.6
     - 4.6
   * - hold requirement (clock + hold - data)
     - 137.3
     - 146.9
     - 77.7
     - 84.8

The port wire is counted twice in the model: the top's driver sees all
of its 23.3 fF lumped at the pin, and the table adds the wire's own delay
from the pin, with the slew that the lumped load gave. Flat timing gives
the driver the wire as a distributed load. The data path from the top's
driver to the register is 10.0 ps longer in the model at SS and 7.4 ps
at FF, and every other part agrees within 0.4 ps. So the longer the wire
from a pin to its first cell, the more the model reads hold optimistic
and setup pessimistic, which is what the 29 bits showed.

``fill_req_ready`` is a different case. Its port wire agrees: the model's
driver (17.6 ps) and its table's wire from the pin (5.4 ps) make 23.0 ps,
against 22.9 ps flat. The difference lies in the setup table itself,
which is 6.9 ps below the ramp at SS and 4.1 ps at FF from the same pin
slews. The path runs through four of the kit's full adders in the request
queue's count, and at the first of them through the arc from ``CON``
to ``SN``, an arc that starts at an output (the timer warns of such
timing groups when it reads the kit's Liberty). Flat timing follows it,
and the model writer drops it. With those arcs turned off in the ramp
(``set_disable_timing -from CON -to SN`` on the full adders), flat timing
gives the model's tables:

.. list-table:: ``fill_req_ready`` setup requirement from the pin, run 47's views (ps)
   :header-rows: 1

   * - corner, ramp slews (data, clock)
     - model table
     - ramp
     - ramp without the adders' output arcs
   * - SS, 35.73 and 17.83
     - 116.56
     - 123.49
     - 116.53
   * - SS, 40 and 20 (table point)
     - 116.87
     - 123.80
     - 116.83
   * - FF, 19.08 and 9.77
     - 63.83
     - 67.81
     - 63.74

The 1.1 GHz grade's ``fill_req_ready`` (run 21's views) traces the same
way. Model 129.5 ps against 136.1 ps flat: the driver into the lumped net
(14.3 ps) and the table's wire from the pin (3.0 ps) make 17.3 ps against
17.2 ps flat, and the rest is the adders' arcs (ramp 130.4 ps from the
pin with them, 123.5 ps without, table 122.3 ps at a 4 ps faster clock
slew). Run record 13 read the first 2.9 ps as the port's own delay; with
the table's wire counted, the port wire adds nothing there.

Only two inputs reach full adders before their first registers,
``fill_req_ready`` (4) and ``res_ready`` (7), in both the derivative and
the 1.1 GHz grade.

The fix
-------

- ``BANK_STRIP`` = 3.24 um moves the bank row down and leaves four rows
  under the north edge, and ``PORT_BUFFER_REACH`` = 20 um (the 1.1 GHz
  grade's port buffers, flow/scripts/port_buffers.tcl) puts a buffer on
  the nearest row for every input whose loads lie more than 20 um beyond
  it. Every pin keeps its edge, layer and place, the turned pairs stay,
  and the die stays 239.922 x 160.65 um. The strip's rows are out of the
  database during global placement (runs 57 and 58).
- flow/scripts/port_adders.tcl, the derivative's floorplan hook after the
  scan swap, takes apart each full adder in the cone of an input port up
  to the registers: ``CON`` from a majority gate and an inverter, ``SN``
  from two XOR gates, in the adder's own threshold voltage. The placed
  netlist's equivalence proof and the sign-off's equivalence check cover
  the change.

Run 53: the strip left open
---------------------------

Global routing after the tree: setup +27.95 ps, hold +10.03 ps, 89 port
buffers, wire length 720,169 um against run 47's 632,458 um. Global
placement had put 701 cells into the strip (276 ``AO32x1``, 75
``AO222x2`` and more of the fill path), as run 44's strip had drawn the
fill input and hold registers, and their wires crossed the banks. We did
not route it further.

Run 54: the strip held for the port buffers
-------------------------------------------

A soft blockage over the strip with the density held at zero
(flow/scripts/macro_place.tcl) keeps it empty through global placement,
and it leaves the database with global placement, as the band under the
row does. The port buffers come after the tree:

.. code-block:: text

   [INFO FLW-0097] 11 full adders on input paths taken apart
   [INFO FLW-0091] fill_data_beat[165]: loads up to 92.0 um from the pin, buffer 1.0 um from it
   [INFO FLW-0091] req_valid: loads up to 56.4 um from the pin, buffer 1.2 um from it
   [INFO FLW-0092] 241 input port buffers
   Total          4474990        924934           20.67%             2 /  0 /  4
   [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.

Setup +26.97 ps and hold +10.01 ps at global routing, 666,940 um of
wire (+5.5% on run 47). The congestion map matched run 47's, with the
hot spots at the channel mouths a little wider. Besides the 239 fill
inputs, ``req_valid`` and ``res_ready`` on the west edge got buffers
under the same rule.

Run 55: first full layout (e4645a4)
-----------------------------------

The read-in check's port figures put every fill pin within 0.7 ps of
flat timing at both corners, and the sign-off passed (27 passed). The
project's clock tree check failed:

.. code-block:: text

   clk_core  slow   14890      288.4       80.6  350/80  u_cache.u_banks.g_bank[2].u_sram.u_macro/clk
             banks          8 pins,  226.5 to  267.3 ps
   FAIL  clk_core at slow: skew 80.6 ps, limit 80 ps

The tree script (flow/scripts/cts_post.tcl) put each bank's clock buffer
in the strip whenever a strip was set, as it was written for run 44's
released orientation, whose clock pins are at the top of the bank's edge.
On turned pairs the pin is at the bottom, so the buffers stood 88 um away
(bank clock slew 168 ps at the tree stage, against 24 to 28 ps in run
47). The script now puts the buffer above the bank only where its clock
pin lies in the bank's upper half (5fba27f).

Run 56: bank clock buffers below the row (5fba27f)
--------------------------------------------------

The sign-off passed again, and the clock tree check with it (``clk_core``
248.1 ps insertion, 47.4 ps skew at SS). The spare cell check failed:

.. code-block:: text

   FAIL  reach: 68416 placed cells within 28.85 um of a grid group (rebuffer9014 at 118.9 158.5 um), limit 20 um

The spare grid spans every row, so with rows above the bank row it took
lines over the banks, whose groups went to the nearest rows at the channel
mouths, and left the strip's port buffers up to 28.9 um from a group.
flow/scripts/spare_cells.tcl now lays the grid over the rows under the bank
row, as before the strip, and puts one line of groups in the strip, one at
each column of the grid, named as the grid's next line. A group's rows
are held to the height of its rows' band. On a level without rows above
the banks (the compact derivative) the grid is the same as before.

Run 57: the spare grid under the row (4dc95f8)
----------------------------------------------

``make signoff DERIVATIVE=32kb SIGNOFF_ARGS=--record`` passed, with every
own check of ``make signoff`` and the read-in check (every fill pin's model
within 0.4 ps of flat timing). The floorplan and scan check that CI runs on
the placed design then failed:

.. code-block:: text

   FAIL  keep-outs: 0 rows inside a bank halo or under 14 um, 328 cells over a bank

Global placement had left 256 cells of the fill path (153 ``AO32x2``, 96
``AO32x1``) over the banks' channel edges, in the bank row's band, where
run 47 had none. With rows above the bank row the placer's region took in
the whole core, and the cells that drive the banks' write data pins, held
out of the strip by its blockage, stopped on the banks' edges instead.
Detailed placement moved them onto rows, but the placed design broke the
keep-out. The blockage went, and flow/scripts/global_place_pre.tcl now
takes the strip's rows out of the database for global placement, and
global_place_post.tcl puts them back before the chains and the spare cells
(their taps and rails stay). The placer then works on the rows under the
bank row, as on a core without a strip: the check passed with no cell in
the band, and the strip held only its spare cells.

Run 58: the derivative of release 1.6 (a12bc86)
-----------------------------------------------

``make signoff DERIVATIVE=32kb SIGNOFF_ARGS=--record`` from synthesis to
sign-off, then ``make handoff handoff-check DERIVATIVE=32kb``. Global
routing ended with one track of overflow on one gcell edge (vertical),
629,848 um of wire and +20.7 ps of setup; the router left no marker, and
the hold stage added 278 cells. 260 input port buffers stand in the strip,
each 1.0 to 1.2 um from its pin, and 11 full adders were taken apart.

.. code-block:: text

   SIGNOFF PASS amravati_tex_32kb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   hold margin: PASS
   clk_core  slow   14890      257.0       33.4  350/80  u_filter.g_channel[3].filtered_4[11]$_DFF_P_/CLK
   PASS  SLVT 8.59% of 68083 cells, limit 25%
   global placement: cells 10911.2 um2, banks 11235.8 um2, utilization 58.8%
   PASS  walker loop: 120 registers, worst setup slack 54.3 ps at SS
   scan shift: PASS, 15187 flops on 8 chains
   PASS  reach: 67019 placed cells within 15.22 um of a grid group (_079712_ at 159.2 46.7 um), limit 20 um

The floorplan and scan check passed on its placement, and the read-in
check passed with the release's list (integration notes, Ports outside the
models' tolerance, 32 KB derivative): flat timing within 0.2 ps of the
sign-off in both modes, and every fill pin's model within 0.9 ps of flat
timing. The worst setup path at SS is now in the accumulator
(``u_accum.g_stage[0].word_q[47]`` to ``u_accum.g_stage[1].remainder_q[9]``,
+30.9 ps), where run 47's was +44.1 ps; the walker loop and the bank paths
keep their margins. Its final DEF has the MD5
81ee83374d6f500e0044bde4d0812c59.

.. list-table:: Before and after (ps unless named; the port figures are model minus flat at the 258 fill inputs)
   :header-rows: 1

   * - figure
     - run 47 (release 1.5)
     - run 58 (release 1.6)
   * - fill inputs, setup, SS
     - -5.4 (``fill_req_ready``) to +11.0, 25 outside 5 ps
     - -0.7 to -0.5
   * - fill inputs, hold, SS
     - -9.6 to -0.6, 29 outside 5 ps
     - +0.7 to +0.9
   * - fill inputs, setup, FF
     - -2.2 to +7.8, 5 outside
     - -0.6 to -0.4
   * - fill inputs, hold, FF
     - -7.1 to -0.7, 5 outside
     - +0.7 to +0.8
   * - read-in check
     - fails at 29 hold models and ``fill_req_ready``
     - passes, with the resets and ``axi_araddr`` listed as pessimistic
   * - setup at SS, FF (sign-off)
     - +44.1, +228.9
     - +30.9, +218.8
   * - hold at FF, SS (sign-off)
     - +9.5, +25.3
     - +8.6, +27.1
   * - ``clk_core`` insertion, skew at SS
     - 240.2, 46.4
     - 257.0, 33.4
   * - bank clock pins, late arrival at SS
     - 189.2 to 220.9
     - 220.6 to 234.8
   * - die
     - 239.922 x 160.65 um (38,543.5 um2)
     - the same
   * - wire length (sign-off), global routing
     - 490,666 um, 632,458 um
     - 488,251 um, 629,848 um
   * - placed cells, spare cells, SLVT share
     - 68,632, 1,064, 9.70%
     - 68,083, 1,064, 8.59%
   * - utilization at global placement, final
     - 58.8%, 60.1%
     - 58.8%, 60.0%
   * - IR drop, banks at 8 mW
     - 0.86% (6.05 mV)
     - 0.95% (6.67 mV)

The power per corner, the comparison with release 1.0's abstract and the
reuse figures come from the derivative's release run (runs, Release 1.6).
