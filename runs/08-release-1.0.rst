Run 13: release 1.0 from a clean checkout of 191d6ea
====================================================

We cloned commit 191d6ea, linked build/ to an empty folder and ran the
three commands of the README's "Building a release" in order, at 8
threads, with nothing else typed:

.. list-table::
   :header-rows: 1

   * - command
     - wall time
     - verdict
   * - ``make signoff``
     - 33 min 42 s
     - ``SIGNOFF PASS``, every own check passed
   * - ``signoff run signoff/amravati_tex.toml --release --out
       build/signoff/release``
     - 23 min 17 s
     - ``SIGNOFF PASS``, exit 0
   * - ``make handoff handoff-check``
     - 6 min 22 s
     - every view written, read-in check passed

Verdict lines::

    SIGNOFF PASS amravati_tex: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults                                    (make signoff)
    PASS  mode func
    PASS  mode shift
    PASS  SLVT 10.53% of 57793 cells, limit 25%
    PASS  utilization and aspect ratio
    PASS  walker loop: 120 registers, worst setup slack 45.2 ps at SS
    scan shift: PASS, 11984 flops on 8 chains
    xcheck: pass (build/xcheck/netlist/xcheck.log)
    xcheck: pass (build/xcheck/routed/xcheck.log)
    SIGNOFF PASS amravati_tex: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults                                    (--release)
    PASS  hand-off views at ff, 0 failures
    PASS  hand-off views at ss, 0 failures
    PASS   hand-off against sign-off and flat timing, 0 failures

The commit differs from run 12's (db3244f) in the hand-off scripts and the
documents only, and the layout came out identical to run 12's (the final
DEF has the same MD5 sum), so every figure of run 12's record stands for
this run: setup +37.4 ps at SS, hold +9.1 ps at FF and +27.5 ps at SS in
both modes, clk_core 239.3 ps of insertion delay with 52.9 ps of skew at
every clock pin, IR drop 5.75 mV, 57,793 placed cells. No item was open,
so signoff/ has no pending list.

Hand-off views
--------------

``make handoff`` wrote the GDS, the abstract, the routed netlist, Liberty
and SPEF at SS and FF, and constraints for each mode and corner into
build/handoff. The read-in check then read them in fresh sessions that
load only the views and the kit's libraries:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS, flat and sign-off (ps)
     - hold WNS, flat and sign-off (ps)
   * - func SS
     - 37.4, 37.4
     - 27.5, 27.5
   * - func FF
     - 238.7, 238.3
     - 9.5, 9.1
   * - shift SS
     - 4797.2, 4797.2
     - 27.5, 27.5
   * - shift FF
     - 4869.5, 4869.5
     - 9.5, 9.1

The 0.4 ps at FF comes from the reference of the port delays: the hand-off
constraints count from the registers' mean arrival, the sign-off from the
one register nearest to it. The models agreed with flat timing within 5
ps or 2% at every port but the six listed in the integration notes (the
two reset pins at both corners, which the constraints bound by a maximum
delay that no Liberty arc can carry, and ``axi_araddr[2]``'s hold at both
corners, where the router's timer reads two cells' side-input arcs faster
than OpenSTA and the model asks for more hold than the block needs).

``make handoff-check-self`` on the same views (3 min 13 s) then saw each
damaged input fail, as it must::

    missing_pin:    FAIL  the abstract has 775 signal pins, the netlist 776 port bits
    swapped:        FAIL  output axi_arready: 181.4 ps at ss, not 20% slower
                          than 173.3 ps in the fast model
    no_arcs:        FAIL  output axi_arready has no output arc in the ss model
    swapped:        FAIL  model SS setup axi_araddr[0]: model 112.1 ps, flat 219.6 ps
    damaged_sdc:    FAIL  flat func SS setup WNS 67.4 ps, sign-off 37.4 ps
                          (+30.0, tolerance 3)
    missing_figure: FAIL  flat func SS hold: sign-off has no figure
                          hold_slack_func_SS_ns

The damaged constraints are the func SS file without its setup
uncertainty.

What was not run or not judged
------------------------------

- The DRC deck ran on 56 of the die's 280 windows, which the sign-off
  draws; 27,568 markers in 12 rules that stock blocks break too were not
  judged.
- LVS traced the GDS's metal and vias to the cells' pins; the kit has no
  LVS deck, and the banks are black boxes taken as their LEF pins.
- The kit has no antenna rules, so antennas were not checked.
- Bank timing, power and IR drop rest on the banks' typical-only view.
- The cache models (``make model``) were not run again for the release.
