Runs 09 to 11: one-command sign-off, hold margin and the derivative scale
=========================================================================

Run 09: make signoff from a clean checkout
------------------------------------------

We cloned commit 4582755 (run 08's design and flow, with the outline limit
added), linked build/ to an empty folder and ran ``make signoff`` as one
command at 8 threads. It rebuilt synthesis, layout and GDS, ran the whole
sign-off and the project's own checks, and took 43 min 49 s (layout about 8
min, sign-off 33 min, own checks 2 min)::

    SIGNOFF PASS amravati_tex: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults
    scan shift: PASS, 11846 flops on 8 chains
    XCHECK PASS

The layout came out identical to run 08 (same slack to 0.1 ps, 50,247
synthesized cells, 320,880 um of wire), and ``record`` passed on every
figure of runs/signoff.csv. Hold at FF was still +2.9 ps.

Where the hold margin went
--------------------------

Hold repair after global routing aimed at 10 ps and reported +10.03 ps at
the end of its step; the sign-off read +2.9 ps at FF on the same end, the
fill register ``u_cache.u_fill.odd_row[190]`` into bank 6's ``wd_in[62]``.
We timed that path at FF in the router on run 08's global-route database
with its estimate, and on the final database with the sign-off's SPEF:

.. list-table::
   :header-rows: 1

   * - part of the path (ps)
     - global-route estimate
     - extracted (sign-off)
     - change
   * - launch clock at the register
     - 111.4
     - 106.2
     - -5.3
   * - register, inverter and hold buffer
     - 60.1
     - 56.7
     - -3.4
   * - wire up the channel into the bank pin
     - 13.8
     - 8.3
     - -5.5
   * - capture clock at the bank (bank clock buffer 29.7 -> 25.6)
     - 119.5
     - 113.1
     - -6.5
   * - slack
     - +10.6
     - +2.9
     - -7.7

The estimate reads every short wire slower than extraction. That costs
setup nothing, but on a hold path the data side loses more than the
capture clock, and the channel wire into the bank pin loses most. The bank
view is typical only, but both timings use the same view and the same 50 ps
hold, so it moved nothing. Over all 3,385 hold ends at FF the router's own
extraction read hold 0.5 ps better than the sign-off's on average and 3.3
ps better at worst (fill registers and the configuration's base registers).

Fix
---

A scripted stage on the detailed-routed database (``flow/scripts/hold_eco.tcl``,
before the fill cells) extracts the wires, reads the constraints again,
repairs hold to 12 ps (the block's 8 ps plus the 3.3 ps above) and routes
again only the nets of new cells. It takes under a minute. The first
version read the constraints before the extraction, so the port delays
counted from a mean clock arrival on estimated wires, and the fill-data
inputs lost 3 ps again in the final report. The stage now reads them after
extraction, as the sign-off does.

The specification's timing budgets now keep 8 ps of hold as the block's
own, for the top's flat timing.

Run 10 and run 11
-----------------

Run 10 is run 08's design with the new stage (``--only slack``,
``build/signoff/eco1``). Run 11 adds the derivative scale in setup, an RTL
change after the freeze (``make layout`` and ``--only slack``,
``build/signoff/sat2``, on commit 818a67b with the stage's final form).

.. list-table::
   :header-rows: 1

   * - figure
     - run 09
     - run 10
     - run 11
   * - setup slack func SS, FF (ps)
     - +36.3, +239.5
     - +36.2, +239.6
     - +37.4, +238.3
   * - hold slack func and shift, FF (ps)
     - +2.9
     - +10.9
     - +9.1
   * - hold slack func and shift, SS (ps)
     - +19.3
     - +25.2
     - +27.5
   * - hold cells: after the tree, after global routing, routed stage
     - 2,644, 294, none
     - 2,644, 294, 308
     - 2,821, 436, 308
   * - synthesized cells
     - 50,247
     - 50,247
     - 50,956
   * - design area, flow's final report (um2)
     - 14,905
     - not kept
     - 15,027

Shift-mode hold equals functional hold at both corners in all three runs,
because the worst ends are functional paths that shift times the same way.
The derivative scale added 701 synthesized cells and 180 more hold cells;
setup kept its margin, because the exponent compare and the final
shift-and-clamp sit in stages of their own.

What stays open
---------------

- Run 11's hold at FF (+9.1 ps) is the figure of a partial sign-off; the
  whole sign-off of the final commit is in the next record.
- The flow's own extraction still reads hold up to 3 ps better than the
  sign-off's; the repair's margin covers that, it does not remove it.
