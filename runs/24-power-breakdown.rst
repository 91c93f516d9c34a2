Run 52: power breakdown of release 1.0 at SS
============================================

Run 52 splits release 1.0's power at SS (level ``amravati_tex``, 1.0 GHz)
on the sustained workload into the clock tree, registers, logic and
banks, its leakage by threshold voltage, and its power by unit. It reads
the layout as released and changes nothing in it.

The layout was rebuilt from the RTL by ``make layout`` in a second
checkout. Its final DEF is byte for byte release 1.0's (MD5
3998f039c76ae3c9f256cf90aeec887c, amravati-tex levels and releases,
Release 1.0). Both targets read that checkout's results folder (``R``
below) from the command line, and each power session ran on one thread:

.. code-block:: text

   make power-corners   FINAL_DEF=$R/6_final.def FINAL_NETLIST=$R/6_final.v FINAL_SPEF=$R/6_final.spef
   make power-breakdown FINAL_DEF=$R/6_final.def FINAL_NETLIST=$R/6_final.v FINAL_SPEF=$R/6_final.spef

The simulator ran the bench's ``workload`` case on the routed netlist,
and the dump covers the measured window from 1630.5 to 5454.5 ns (3,824
cycles). ``make power-corners`` gave 40.792, 41.492 and 44.392 mW at SS,
TT and FF, which are release 1.0's 40.8, 41.5 and 44.4 mW. It gave the
same reports and JSON before and after its loading steps moved to
scripts/power_load.tcl (d9c303a). ``make power-breakdown`` ran on
618a7f9 and took about 2 minutes.

Breakdown at SS
---------------

Each bank counts at the specification's 4 mW in the total, in place of
its Liberty power, as in ``make power-corners``. The share is of the
total of 40.792 mW. From build/power/breakdown_SS.rpt:

.. code-block:: text

   GROUP                                cells  internal switching   leakage     total   share
   clock buffers and inverters            578     0.760     1.150     0.038     1.947    4.8%
   clock gates                            190     0.098     0.023     0.008     0.130    0.3%
   register clock pins                  11989     2.476     0.000     0.000     2.476    6.1%
   registers, apart from clock pins     11989     0.774     0.258     0.349     1.381    3.4%
   combinational logic                  45036     1.065     1.103     0.690     2.858    7.0%
   fill, tap and decap cells            59661     0.000     0.000     0.000     0.000    0.0%
   cells                               117454     5.174     2.534     1.084     8.792   21.6%
   banks, counted at 4.0 mW                 8         -         -         -    32.000   78.4%
   total                                                                       40.792  100.0%
   banks by Liberty, not in the total       8    21.530     0.187     1.031    22.748       -

   CLOCK TREE                           cells  internal switching   leakage     total   share
   clock tree                             768     3.334     1.173     0.046     4.553   11.2%
   Register clock pins toggle 0.422 times a ns on average, and 2182 of 11989 at the top rate
   of 2.000 times a ns.

   LEAKAGE BY THRESHOLD                   LVT              SLVT               total
                                        cells   leakage   cells   leakage   leakage
   clock buffers and inverters            578     0.038       0     0.000     0.038
   clock gates                            190     0.008       0     0.000     0.008
   registers                            11759     0.309     230     0.040     0.349
   hold buffers                          3564     0.012       1     0.000     0.012
   other combinational logic            35619     0.319    5852     0.359     0.678
   cells                                51710     0.685    6083     0.399     1.084
   share of cells, of cell leakage       89.5%     63.2%   10.5%     36.8%
   banks by Liberty                                                           1.031

   UNIT                                 cells   SLVT  internal switching   leakage     total   share
   setup (u_setup)                      25637   5062     0.656     0.277     0.582     1.515    3.7%
   walker (u_walker)                     2390     81     0.327     0.099     0.032     0.457    1.1%
   address (u_addr)                      1910    246     0.369     0.035     0.037     0.441    1.1%
   tags (u_cache.u_tags)                 9360      3     0.790     0.079     0.144     1.012    2.5%
   miss queue (u_cache.u_miss_queue)     1395      1     0.192     0.032     0.024     0.249    0.6%
   fill (u_cache.u_fill)                 3185     11     0.218     0.091     0.044     0.353    0.9%
   bank logic (u_cache.u_banks)          1938      1     0.009     0.025     0.010     0.045    0.1%
   crossbar (u_crossbar)                 1377      6     0.216     0.053     0.015     0.284    0.7%
   filter (u_filter)                     3368    228     1.058     0.502     0.039     1.599    3.9%
   accumulator (u_accum)                 3995    367     0.440     0.155     0.067     0.663    1.6%
   configuration (u_cfg)                 1976     76     0.037     0.013     0.028     0.078    0.2%
   reset synchronizers                     12      1     0.003     0.000     0.000     0.004    0.0%
   clock buffers and inverters            578      0     0.760     1.150     0.038     1.947    4.8%
   clock gates                            190      0     0.098     0.023     0.008     0.130    0.3%
   fill, tap and decap cells            59661      0     0.000     0.000     0.000     0.000    0.0%
   unassigned                             482      0     0.000     0.000     0.016     0.016    0.0%
   bank macros, counted at 4.0 mW           8      -         -         -         -    32.000   78.4%
   total                               117462   6083                                  40.792  100.0%

   CHECK (at most 0.1% apart)
   rows, banks by Liberty, against report_power                    31.540 against    31.540   0.001%
   rows, banks at 4.0 mW, against the corner total                 40.792 against    40.792   0.000%
   units against the corner total                                  40.792 against    40.792   0.000%
   clock tree cells against the engine's Clock group                2.078 against     2.078   0.000%
   registers against the engine's Sequential group                  3.856 against     3.856   0.000%
   combinational logic against the engine's Combinational group     2.858 against     2.858   0.000%
   banks against the engine's Macro group                          22.748 against    22.748   0.000%
   register leakage with the clock pins alone                       0.349 against     0.349   0.000%
   PASS  SS: 40.792 mW with the banks at 4.0 mW each

How the rows are formed
-----------------------

The groups are those of the power engine. A cell whose every output lies
in the clock network belongs to the clock tree (buffers and inverters by
their Liberty function, the ICG cells as gates), then come the registers
and the rest. The registers' clock pins are split off by a second report
in which every register pin but the clock keeps its duty and loses its
toggles, so that each register's internal power is that of its clock pin
alone, with the state-dependent tables weighted as in the workload. The
register row holds the rest. Leakage does not change between the two
reports, which the check confirms.

The threshold voltage is read from the master's suffix (``_L`` for LVT,
``_SL`` for SLVT) and must agree with the library that the cell is bound
to. Every one of the 57,793 cells is one or the other, as in the SLVT
check (10.53%). Units are found as in the unit placement picture:
registers, clock gates and banks by their hierarchy prefix, and the
other logic by the nearest register or bank that it feeds (the walk now
lies in flow/scripts/units.tcl, and the picture of this layout comes out
byte for byte as runs/placement_units.png). The unit rows count each
register whole, clock pin included, and the clock buffers and gates in
rows of their own. Of the 482 unassigned cells, 462 are the scan enable
tree and most others buffer the scan inputs, which the walk leaves out
because they cross every unit. Both hold still in the workload, so these
cells add leakage only.

What dominates
--------------

- The banks take 78.4% of the total at the specification's 4 mW each.
  Their Liberty view gives 2.84 mW a bank, almost all of it a fixed
  energy per edge at the bank's clock pin, which does not depend on the
  accesses.
- Of the 8.79 mW in the cells, the clock tree takes 4.55 mW (52%). The
  register clock pins alone take 2.48 mW, more than the registers'
  internal, switching and leakage power on their data together (1.38 mW).
  The gates hold the mean register clock to 0.422 toggles a ns, a fifth
  of the ungated 2, and 2,182 registers run at the full rate. At about
  0.49 fJ per clock edge (2.476 mW over 11,989 pins at 0.422 edges a ns)
  the clock pins still outweigh the data. The clock buffers' power is mostly
  switching (1.15 mW), in the wire and pin capacitance of the clock nets.
- Combinational logic takes 2.86 mW, split about evenly between internal
  and switching power, with 0.69 mW of leakage.
- Leakage is 1.08 mW of the cells' power at SS and 100 C (12.3%). The
  SLVT cells are 10.5% of the cells but give 36.8% of it, about five
  times an LVT cell's leakage each (66 against 13 nW). Setup holds 5,062
  of the 6,083 SLVT cells and 0.58 mW of leakage, more than half of the
  cells' leakage.
- Among the units the filter draws the most (1.60 mW, 1.56 mW of it
  dynamic), since it blends a new probe's texels with new weights in
  every cycle of the window (the bench measured 1.0000 probes per cycle
  there). Setup follows (1.52 mW) with the most cells and leakage. The
  tags (1.01 mW) come next, mostly internal power (0.79 mW) in a unit
  that keeps the 64 lines' tags in flops.

Checks of the report
--------------------

The target fails unless the rows add up to report_power's total and to
the corner's total within 0.1%, the groups match the engine's, every
section has cells and every line of the engine's reports is read. On a
wrong scope it failed (exit 2 from make):

.. code-block:: text

   make power-breakdown ... POWER_SCOPE=amravati_tex_tb/missing_dut
   FAIL  517 pins have no simulated activity, such as u_cache.u_banks.g_bank[0].u_sram.u_macro/rd_out[0] (input)

With a missing dump, ``POWER_VCD=build/power/activity/missing.vcd``, it
stopped before the power session (``power: FAIL, no input file``), and
the script alone on that file exits 1 at ``read_vcd``. A first version
of the unit table counted the banks twice and failed the sum check at
55.8% (63.540 against 40.792 mW).

Not run, and limits
-------------------

- Figures through the banks rest on the SRAMs' typical-only view at
  every corner and are estimates, the Liberty figure and the 4 mW
  counted alike.
- Only SS was broken down. TT and FF stand only as totals from ``make
  power-corners``.
- The wires are the flow's own extraction (6_final.spef), as in ``make
  power-corners``, not the sign-off's.
- The unit of a logic cell is that of the first register or bank reached
  from it. A cell that feeds several units is counted once, in one of
  them.
- The clock pin split rests on the library's state-dependent tables and
  the engine's weighting of them. It was not checked against a
  transistor-level figure.
