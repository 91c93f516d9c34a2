Runs 42 to 47: the 32 KB derivative
===================================

The 32 KB derivative (specification, Derivative with a 32 KB texel cache)
is release 1.4's function with eight 256 x 128 banks and 128 tag lines,
laid out afresh at 1.0 GHz. Make's ``DERIVATIVE=32kb`` builds it under
build/32kb from the copy that the minimum-level, idle-status and cache
patches make under build/derivative/32kb. Every run here is one 8-thread
layout on the machine, each from the same synthesis.

Synthesis and outline
---------------------

The copy's synthesis (``make synth DERIVATIVE=32kb``, the released 1.0
GHz settings) gave 59,451 cells, 15,191 of them registers, and 20,352.9
um2 of cells and banks: 9,117.1 um2 of cells and 11,235.8 um2 in the
eight banks. Its own estimate missed the clock by 1 ps, on the reset
path to ``fill_data_ready``. The plan had estimated 57,000 cells and
20,190 um2. At 54% and 1.5:1 the core is 237.762 x 158.49 um (4403 sites
and 587 rows, 37,683 um2), and the die with the released pin margin is
239.922 x 160.65 um (38,543 um2, against the limit of 42,000). One row of
four pairs needs 188.24 um with the least channel of 12 um, so the core
was not widened. A trial synthesis at the first bank step, whose bank
derate matched no cell, gave 59,939 cells and 20,386.3 um2; the
constraints now find the banks by the pattern ``fakeram_256x*``.

Run 42: a strip of rows beside the bank row
-------------------------------------------

The first placement kept the channels at 13 um, put the row (192.24 um)
flush with the east edge, and left a strip of rows 45.5 um wide west of
it. Global routing ended with an overflow of 498, 448 of it on M6,
all within x 40 to 60 um and y 80 to 160 um, over bank 0, the outer bank
of pair 0:

.. code-block:: text

   M6              599992        173379           28.90%             2 /  0 / 448
   Total          4446329       1018896           22.92%             6 /  0 / 498

The strip held 12,695 cells (1,890 um2), and 640 nets joined them to
bank pins across the row. The placer had pulled the half selects, fill
hold and crossbar logic of pairs 0 and 1 into the nearest rows, and
their wires crossed bank 0 on M6, the only horizontal signal layer over
a bank. A soft blockage at 30% over the strip still left 361 such nets
and cost 12 ps at placement. The row was therefore spread over the core
as in the released block, which gives channels of 24.38 um, and the
20.38 um row pieces between the halos were dropped (``ROW_MIN_WIDTH`` of
21 um), so that every cell stands under the row.

Runs 43 and 44: bank orientation trial
--------------------------------------

Both runs went through the tree and global routing
(``make global-route bank-report DERIVATIVE=32kb``), run 44 with
``BANK_ORIENTATION=released BANK_STRIP=5.4`` on the command line. The
bank report reads the saved tree stage with wires estimated from the
placement, at SS.

.. list-table::
   :header-rows: 1

   * - figure
     - run 43: turned (R180 beside MX)
     - run 44: released (MY beside R0), 5.4 um strip of rows along the north edge
   * - bank clock slew
     - 25.0 to 27.8 ps
     - 26.1 to 30.6 ps
   * - bank clock buffer to pin
     - 4.9 to 7.4 um
     - 5.0 to 8.1 um
   * - bank clock arrival
     - 219.8 to 258.3 ps
     - 268.7 to 310.6 ps
   * - ``clk_core`` arrivals, every pin
     - 203.7 to 265.0 ps
     - 242.0 to 307.6 ps
   * - worst read path (bank, half select, crossbar register)
     - +317.9 ps
     - +309.7 ps
   * - worst address and enable path, write data path
     - +284.8 ps, +621.9 ps
     - +258.3 ps, +427.9 ps
   * - setup and hold at global routing
     - +28.5 ps, +10.0 ps
     - +12.4 ps, +10.0 ps
   * - overflow, wire length
     - 44, 634,818 um
     - 1, 585,546 um

The bank clock buffer of the tree script stands within 8 um of the pin
in either orientation, at the channel mouth for the turned pairs and in
the north strip for the released ones, so the slew that design review
D3 feared at 84 um of unbuffered wire did not arise in either. The read
path through the half select kept about 310 ps in both; the turned
pairs' 50 to 84 um of read data wire is paid back by the earlier bank
clock. The turned pairs were chosen for the 52 ps less insertion delay
at the latest bank pin (43 ps at the latest pin of the whole tree),
against the limit of 350 ps with the routed wires still to come, and for
the 16 ps more setup. The released orientation
routed with less wire, because its read data leaves at the bottom, but
its placement put 249 cells over the banks, drawn up to the write data
pins. In run 44 the north strip filled with fill input and hold
registers under the fill pins.

Run 45: the channel mouths
--------------------------

Run 43's overflow lay within 8 um under the row at the channel mouths,
where the half selects, the fill hold register and the crossbar stand
and the pins' wires turn from the channels into the rows, and at the
bank corners. The nets there were the half selects' outputs running
along the row to the crossbar (``_071457_/Y`` under channel 1 to
crossbar cells 45 um east) and the read data coming down the channel. A
halo of 4 um under the banks took the overflow to 16 and setup to +20.5
ps. A soft band under the halo with the density held to 50%
(``BANK_BAND``) took it to 1 at 6 um (+24.1 ps) and to 1 at 10 um (+28.1
ps, 647,172 um), and 10 um was kept.

Run 46: first full layout (0818b7a)
-----------------------------------

``make layout DERIVATIVE=32kb`` took about 5 minutes from synthesis to
GDS. The band leaves the database after global placement, since a
blockage both soft and partial does not pass through DEF; global
routing then ended with no overflow, +28.1 ps of setup and +10.0 ps of
hold, and the router left no marker. The hold stage on the routed
layout added 464 cells. The sign-off (``make signoff DERIVATIVE=32kb``)
failed at two items:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 410 s
           fail slew/func/SS: 2 pins over; worst hold8612/Y 0.3324 ns (at most 0.32), hold8615/Y 0.3306 ns (at most 0.32)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for amravati_tex_32kb: run once with --record, and commit it
   SIGNOFF FAIL amravati_tex_32kb (not signed off): 26 passed; failed: electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Both cells are ``HB1xp67`` delay cells that the routed hold stage put
under channel 3 at y = 70 um, each driving the wire to a write data pin
of bank 6 about 47 um up the bank's edge. Every one of the 31 pins within
50 ps of the limit in the sign-off's extraction was such a delay cell.
The hold stage's estimate of the new wires had them under the limit.

Run 47: slew margin behind the hold repair
------------------------------------------

``HOLD_ECO_SLEW_MARGIN`` = 10 has the hold stage run design repair with
10% of each slew limit in hand once the hold cells stand, and repair
hold again behind it. The change reaches only the hold stage, but it
lives in the flow's configuration, so the layout was built again from
the floorplan; every stage before the hold stage gave run 46's figures
again (hold stage before repair: setup +30.22 ps at SS, hold +1.50 ps at
FF). Design repair found 13 slews and resized 14 cells, and the second
hold pass found nothing to repair.

.. list-table::
   :header-rows: 1

   * - figure
     - run 46
     - run 47
   * - worst slew, sign-off
     - 332.4 ps at ``hold8612/Y`` (limit 320)
     - under the limit (electrical 13 of 13)
   * - hold at FF, flow's extraction
     - +10.6 ps
     - +12.0 ps

The sign-off of run 47, ``make signoff DERIVATIVE=32kb
SIGNOFF_ARGS=--record`` from the copy's root, passed every group and
wrote the level's rows of runs/signoff.csv; a run of ``--only
electrical,slack`` with its own ``--out`` had passed both groups before
it:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        4 of 4 items passed
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS amravati_tex_32kb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock reads N/A from the copy's root, as on the other derivative
levels. The project's own checks, run by the same target after the
command:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock tree, both modes
     - ``clk_core`` 240.2 ps insertion, 46.4 ps skew at SS (137.7 and
       26.1 at FF), bank clock pins 189.2 to 220.9 ps late at SS;
       ``clk_cfg`` 119.5 and 2.2 ps at SS; worst clock slew 48.6 ps over
       both corners; 112 spare flop clock pins skipped (tied low)
   * - own hold margin (8 ps)
     - +9.5 ps at FF, +25.3 ps at SS, both modes
   * - SLVT share
     - 9.70% of 68,632 cells
   * - utilization and aspect
     - 54.6% at the start, 58.8% at global placement (window 54% to
       61%), 60.1% final, 1.500:1
   * - walker loop, no exception
     - +63.1 ps at SS over 120 registers
   * - scan shift
     - 15,187 flops through 8 chains of 1,898 and 1,899; 112 spare flops
       skipped
   * - spare cells
     - pass: 1,064 cells in 48 grid groups and four pools, every placed
       cell within 13.47 um of a grid group
   * - four-state reset check
     - pass on the synthesized and the routed netlist
   * - floorplan and scan check
     - pass (run 46's placement, which run 47 repeats): 8 banks in
       turned pairs from 75.53 um to the north edge, 272 clock gates, 8
       chains
   * - equivalence proof of the placed netlist
     - ``Verdict: EQUIVALENT`` for both steps, on run 46's placement
   * - early sign-off on the placed DEF
     - ``SIGNOFF PARTIAL``, placement, exceptions, constrained and sdc
       passing, on run 46's placement

Each new rule of the floorplan check was seen to fail: run 44's placed
DEF against the chosen settings fails the orientation of all eight
banks and the row's place under the north edge, and a floorplan with a
core of 187.92 um stops at the bank script (``FLW-0022 one bank row
needs a core of 188.240 um``).

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - run 47 (sign-off)
   * - synthesized cells, cells and banks
     - 57,000, 20,190 um2
     - 59,451, 20,352.9 um2
   * - placed cells, hold cells, spare cells
     - 66,000, about 1,000 spares
     - 68,632, 3,977, 1,064
   * - die
     - about 239.0 x 160.1 um, at most 42,000 um2
     - 239.922 x 160.65 um (38,543.5 um2)
   * - setup at SS and FF, hold at FF and SS
     - 
     - +44.1, +228.9, +9.5, +25.3 ps
   * - ``clk_core`` insertion at SS
     - about 240 ps, limit 350 ps
     - 240.2 ps
   * - IR drop per rail, banks at 8 mW
     - at most 3%
     - 0.86% (6.05 mV)
   * - DRC markers, overflow
     - 
     - 0, 0

The bench of the patched copy gave ``reuse_probes_per_cycle`` 1.0 in run
47's sign-off, with no line requested in the measured passes, and
``reuse_row_probes_per_cycle`` 0.188. For comparison, the same cases on
release 1.4's 16 KB function, in a copy of the bench pointed at the
released banks, gave 0.184 and 0.187: every line was refilled on every
pass (768 lines in 6 passes over 128 lines, and 480 over 80).

Figures through the banks rest on the banks' typical-only view and are
estimates. The pictures ending in ``_32kb`` are of run 47 (``make
runs-picture congestion-picture DERIVATIVE=32kb``). Power per corner,
the hand-off views and the comparison with release 1.0's abstract were
run on run 47's layout afterwards and again in release 1.5's run 51
(runs, Release 1.5).
