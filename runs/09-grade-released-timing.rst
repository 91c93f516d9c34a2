Run 14: the released layout at the 1.1 GHz grade's constraints
=============================================================

Before laying out the 1.1 GHz grade we timed the released 1.0 GHz layout
(run 13, final DEF MD5 3998f039c76ae3c9f256cf90aeec887c) against the
grade's constraints: ``clk_core`` at 909 ps, ``clk_cfg`` at 1818 ps and
the scaled port budgets in mode ``func``, shift mode as released. The
sign-off command ran its timing group (``make timing-released
SPEED_GRADE=1g1``, which calls ``signoff run
signoff/amravati_tex_1g1.toml --only timing -D layout=...``), with its own
extraction, at SS, TT and FF in both modes::

    FAIL  slack        41 of 42 items passed
        fail setup/func/SS: -0.053616 ns (at least 0), u_setup.stage_valid[6]$_SDFF_PP0_/QN
          to u_setup.r5_remainder[2]$_DFF_P_/D; 751 of 24744 endpoints miss, by 15.57 ns in all
    PASS  electrical   13 of 13 items passed
    PASS  corners      11 of 11 items passed

Only setup in mode ``func`` at SS fails. Setup at FF keeps +197.3 ps and
shift mode +4.8 ns at SS. Hold does not depend on the period and stays
as released, +9.1 ps at FF and +27.5 ps at SS in both modes.

Failing endpoints by unit
-------------------------

``scripts/report_failing_endpoints.tcl`` read the same layout with the
sign-off's SPEF and listed every failing endpoint by the units of its
worst path's start and end. All are in the path group ``clk_core``, and
FF has none. The share of SLVT and LVT counts the cells on those paths
(cells on several paths count each time)::

    751 endpoints miss setup in mode func at SS, grade 1g1

    start_unit   end_unit     group     endpoints    worst_ps    total_ps  cells slvt_%  lvt_%
    u_accum      u_accum      clk_core         72       -48.9     -2063.1   2105   48.5   51.5
    u_addr       u_addr       clk_core         48       -25.1      -488.7   1311   67.9   32.1
    u_filter     u_accum      clk_core         29       -45.4      -616.8    911   82.4   17.6
    u_filter     u_filter     clk_core         25       -28.2      -367.9    558   40.9   59.1
    u_setup      u_setup      clk_core        499       -53.6    -10948.9  13499   65.9   34.1
    u_walker     u_walker     clk_core         78       -40.2     -1085.2   2269   77.0   23.0

By register, the setup unit fails across its whole datapath, not only in
the reciprocal divider: the divider's remainders (``r1`` to ``r5``, worst
-53.6 ps), the derivative and error products (-47.1 ps), the clamped
errors (-45.7 ps), the count partials (-47.9 ps) and the lengths
(-44.0 ps). The accumulator fails in its division steps
(``g_stage[*].remainder_q``, -48.9 ps) and in its sums (``g_sum[*].partial``,
-45.4 ps from the filter). The walker loop fails by 40.2 ps, on
``walk_v`` and ``walk_u`` behind the 20-bit add. The filter and the
address unit miss by up to 28 ps.

What the paths say
------------------

- Every failing path is register to register inside a unit, or from the
  filter into the accumulator. No port budget, bank path or clock gate
  fails, so the floorplan, pins and clock tree can stay as released.
- The walker, setup and accumulator paths are built from full-adder
  chains. The walker loop's worst path is 9 ``FAx1`` carries and 6
  ``MAJx2`` carries, about 450 ps of its 825 ps. Their cells are already
  65 to 77% SLVT, so a Vt swap alone cannot close 40 to 54 ps.
- The filter and address paths are 41 to 68% SLVT and miss by less than
  30 ps, within reach of the flow's sizing and Vt repair.

Plan
----

- Synthesize the grade at its own clock, which alone shortens every path
  that synthesis can see, and give the walker, setup and accumulator units'
  registers extra setup margin in synthesis only, so that their adds,
  subtracts and products get wider carry networks. The rest of the block
  is synthesized as released.
- Keep the synthesized cell area within 5% of 1.0's and the placed
  utilization within the floorplan's 54 to 60%, because the core is fixed.
- Leave floorplan, pins, banks, grid and clock tree settings as released,
  and let the flow's repair handle the filter and address paths.
