Runs
====

Every layout run that decided something, oldest first. Runs 01 to 12 are
of 2026-12-24, each with the flow changes of its record on the commit
named. Slack is setup at SS and hold at FF in ps, from the sign-off
command where it ran and from the flow's own final report otherwise; TNS
is in ps. Overflow is that of global routing once its extra iterations
end. DRC counts the router's markers and, where the sign-off ran it, the
deck's. Area is cells plus banks, from the flow's final report, or the
sign-off's where it is marked so or where the whole sign-off ran. The
pictures are written by ``make runs-picture`` and the targets named below,
and the last paragraph says which run each shows.
Runs 14 to 18, 20, 21 and 23 are of the 1.1 GHz grade; their DRC counts
the router's markers, and the sign-off's where it ran. Runs 24 to 26 are
the minimum-level ECO on both grades' released layouts (``make
eco-picture`` marks the added cells). Runs 29 and 30 are of the compact
derivative (``make runs-picture spare-picture congestion-picture
DERIVATIVE=compact``). Runs 34 to 36 are of the derivative's idle-status
ECO (``make idle-picture DERIVATIVE=compact``). Runs 37 to 39 are
release 1.4's, on a new machine, and runs 40 and 41 sign off the
minimum-level ECO levels against a reference that keeps the released
gates. Runs 42 to 47 are of the 32 KB derivative. Runs 42 to 45 ran on the flow of 86f7a0c before
it was committed, with the settings that their rows name. Runs 48 to 51
are release 1.5's. Run 52 breaks release 1.0's power down and has a record
only. Runs 53 to 58 lay the 32 KB derivative out again for its fill pin
models (``make runs-picture congestion-picture DERIVATIVE=32kb``). Runs
59 to 62 are release 1.6's.

Runs 63 to 66 lay every level out again with the mended update sequence,
and runs 67 to 70 are release 1.7's sign-offs of those layouts. The
pictures are of these runs: ``layout.png``, ``placement_units.png``,
``clock_tree.png`` and ``eco_layout.png`` of run 63, those ending in
``_1g1`` of run 64, those ending in ``_compact`` and
``idle_layout_compact.png`` of run 65, and those ending in ``_32kb`` of
run 66, but for the congestion pictures: ``congestion_compact.png`` is of
run 30, ``congestion_compact_trial.png`` of run 29 and
``congestion_32kb.png`` of run 58. Every row of ``signoff.csv`` was written
by ``--record`` on runs 63 to 66.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and flow
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis
     - depth 16
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 13,537 (51,906 cells)
     - runs 01 (outline)
   * - placement trial
     - depth 16
     - global placement
     - +25.7
     - 0
     - -6.0
     - 0 (trial route)
     - 
     - 
     - 
   * - layout trial
     - depth 16, stages joined by hand
     - GDS
     - +32.6
     - 0
     - +5.5
     - 0
     - 4 router, 224 checker
     - 15,825
     - 01
   * - 01
     - depth 8, joined flow, bank gap (2026-12-24, on d754ba0)
     - GDS
     - +23.9
     - 0
     - +5.4
     - 0
     - 0 router
     - not kept
     - 01
   * - 02
     - chains in leaf order, delay cells after the tree, bank clocks one level higher (on d754ba0)
     - GDS
     - +19.0
     - 0
     - +7.3
     - 1 (last iteration)
     - 0 router
     - 14,960
     - 02
   * - 03
     - delay cells after global routing too
     - GDS
     - +19.3
     - 0
     - +6.5
     - 1 (last iteration)
     - 0 router
     - 14,957
     - 02
   * - 04
     - only ends that miss hold are padded (on 1ab0a18)
     - sign-off subset
     - -2202 (scan inputs)
     - -17,540
     - +2.6
     - 2 (last iteration)
     - 1,219 (grid vias)
     - 14,850
     - 02, 03
   * - 05
     - M7 straps, scan setup exception (on c3c1ada)
     - sign-off subset
     - +44.5
     - 0
     - +1.0
     - 0
     - 0
     - 14,831
     - 04
   * - 06
     - bank straps, hold margin 10 ps
     - sign-off subset
     - +6.4
     - 0
     - +4.7
     - 0
     - 0 router
     - 14,874
     - 04
   * - 07
     - setup margin 10 ps
     - whole sign-off, FAIL (record only); own skew check fails
     - +36.2
     - 0
     - +6.1
     - 0
     - 0
     - 14,869
     - 05
   * - 08
     - bank clocks back one level (on 3538fb8)
     - whole sign-off, PASS
     - +36.3
     - 0
     - +2.9
     - 0
     - 0
     - 14,855 (56,525 placed cells, sign-off)
     - 05
   * - 09
     - run 08 from a clean checkout by one ``make signoff`` (on 4582755)
     - whole sign-off, PASS; own checks pass
     - +36.3
     - 0
     - +2.9
     - 0
     - 0
     - 14,905 (flow)
     - 06
   * - 10
     - hold repair on the routed layout (on fa4927d)
     - sign-off subset
     - +36.2
     - 0
     - +10.9
     - 0
     - 0 router
     - not kept
     - 06
   * - 11
     - derivative scale in setup, constraints read after extraction (on 818a67b)
     - sign-off subset
     - +37.4
     - 0
     - +9.1
     - 0
     - 0 router
     - 15,027 (flow)
     - 06
   * - 12
     - derivative scale, hold repair on the routed layout, new bench checks, from a clean checkout by one ``make signoff`` (on db3244f)
     - whole sign-off, PASS; own checks pass
     - +37.4
     - 0
     - +9.1
     - 0
     - 0
     - 14,977 (57,793 placed cells, sign-off)
     - 07
   * - 13
     - release 1.0: ``make signoff``, ``--release`` and ``make handoff handoff-check`` from a clean checkout (on 191d6ea); layout identical to run 12
     - whole sign-off and release run, PASS; own checks and read-in check pass
     - +37.4
     - 0
     - +9.1
     - 0
     - 0
     - 14,977 (57,793 placed cells, sign-off)
     - 08
   * - 14
     - 1.1 GHz grade's constraints on the released layout (run 13's), ``make timing-released SPEED_GRADE=1g1`` (on 7d6c1cc)
     - sign-off timing only: setup misses at SS in mode func, 751 endpoints
     - -53.6
     - -15,570
     - +9.1
     - 
     - 
     - 
     - 09
   * - 15
     - grade: synthesis margin 80 ps on walker, setup and accumulator
     - GDS; sign-off timing passes; utilization check fails (60.2%)
     - +29.2
     - 0
     - +11.0
     - 0
     - 0
     - 15,218.7
     - 10
   * - 16a
     - grade: 80 ps on the adder and divider registers only
     - GDS; utilization check fails (60.02%)
     - +28.8 (flow)
     - 0
     - +11.9 (flow)
     - 0
     - 0
     - 15,180
     - 10
   * - 16b
     - grade: 40 ps on the three units
     - GDS; utilization check fails (60.01%)
     - +9.1 (flow)
     - 0
     - +12.1 (flow)
     - 0
     - 0
     - 15,186
     - 10
   * - 17
     - grade: 40 ps on the three units, longest synthesis effort
     - GDS; utilization 59.8%, walker loop +60.8 ps
     - +29.6 (flow)
     - 0
     - +12.0 (flow)
     - 0
     - 0
     - 15,164
     - 10
   * - 18
     - grade: run 17's synthesis from the committed script, ``make signoff SPEED_GRADE=1g1`` (on d527782), then ``--record``
     - whole sign-off, PASS (with the record of 517031a); own checks pass; read-in check fails at 3 ports
     - +36.8
     - 0
     - +9.3
     - 0
     - 0
     - 15,113.6 (59,521 placed cells, sign-off)
     - 11
   * - 19
     - release runs of 1.0 from a clean checkout of 517031a, beside run 20
     - whole sign-off and ``--release``, PASS; own checks and read-in check pass; layout identical to run 12
     - +37.4
     - 0
     - +9.1
     - 0
     - 0
     - 14,977 (57,793 placed cells, sign-off)
     - 12
   * - 20
     - release runs of the 1.1 GHz grade from a clean checkout of 517031a
     - whole sign-off PASS, own checks pass, layout identical to run 18; ``--release`` PASS; read-in check fails at 3 ports
     - +36.8
     - 0
     - +9.3
     - 0
     - 0
     - 15,113.6 (59,521 placed cells, sign-off)
     - 12
   * - 21
     - grade: an input port buffer where the loads lie far from the pin, ``make signoff SPEED_GRADE=1g1`` (on 81b4bc6)
     - whole sign-off, PASS (record of run 18); own checks pass; ``req_valid`` model within 0.4 ps of flat timing
     - +37.3
     - 0
     - +8.7
     - 0
     - 0
     - 15,113.7 (59,520 placed cells, sign-off)
     - 13
   * - 22
     - release run of 1.0 from a clean checkout of 0e7bf21
     - whole sign-off and ``--release``, PASS; own checks and read-in check pass; layout identical to run 12
     - +37.4
     - 0
     - +9.1
     - 0
     - 0
     - 14,977 (57,793 placed cells, sign-off)
     - 14
   * - 23
     - release run of the 1.1 GHz grade from a clean checkout of 0e7bf21
     - whole sign-off and ``--release``, PASS; own checks, read-in check and footprint check pass; layout identical to run 21
     - +37.3
     - 0
     - +8.7
     - 0
     - 0
     - 15,113.7 (59,520 placed cells, sign-off)
     - 14
   * - 24
     - ECO: first ECO layouts of both grades (fd502bf)
     - ECO stage, hold stage, GDS; a sign-off of the 1.0 GHz ECO level stopped at reading its netlist
     - +29.4 (flow, 1.0 GHz)
     - 0
     - +12.1 (flow)
     - incremental, none reported
     - 0
     - 
     - 15
   * - 25
     - ECO: 1.0 GHz ECO level after the netlist name fix (25ee0db)
     - whole sign-off: FAIL at frozen (fill names listed), electrical (11 bare AXI4-Lite inputs) and equiv (67 registers undecided); own checks pass
     - +37.4
     - 0
     - +10.0
     - incremental, none reported
     - 0
     - 15,039.6 (own check)
     - 15
   * - 26
     - ECO: both grades with the fixes (cc244e7)
     - frozen, electrical and slack PASS on both; equiv undecided as in run 25 (tool: row); read-in checks and footprint
     - +37.4, +37.3 (1.1 GHz)
     - 0
     - +10.0, +9.8
     - incremental, none reported
     - 0
     - 15,039.6, 15,176.6 (own check)
     - 15
   * - 27
     - release run of 1.0 GHz and its ECO from a clean checkout of cc244e7
     - ``--release``: released level PASS; ECO level FAIL at equiv (tool: row) and record; own checks and the 1.0 GHz read-in checks pass; both layouts as in runs 12 and 26
     - +37.4
     - 0
     - +9.1, +10.0 (ECO)
     - 0
     - 0
     - 14,977.3; 14,989.6 (ECO, sign-off)
     - 16
   * - 28
     - release run of the 1.1 GHz grade and its ECO from a clean checkout of cc244e7
     - ``--release``: released level PASS; ECO level FAIL at equiv (tool: row) and record; own checks pass; read-in checks fail at ``fill_req_ready`` only
     - +37.3
     - 0
     - +8.7, +9.8 (ECO)
     - 0
     - 0
     - 15,113.6; 15,126.7 (ECO, sign-off)
     - 16
   * - 29
     - compact derivative, placement trial at 185.166 x 124.2 um, without spare cells (55ab6db)
     - global routing
     - +27.0 (after the tree)
     - 0
     - +10.0
     - 0
     - 
     - 15,010 (flow, global routing)
     - 17
   * - 30
     - compact derivative with 896 spare cells (803d869)
     - sign-off: 27 groups PASS, record written by the ``--record`` run (PASS); own checks, hand-off and comparison with release 1.0 pass
     - +40.4
     - 0
     - +10.3
     - 0
     - 0
     - 15,116.6 (sign-off)
     - 17
   * - 31
     - release run of the compact derivative from a clean checkout of a2e83d3
     - ``--release``: SIGNOFF PASS (28 passed); own checks, hand-off, read-in check and comparison with release 1.0 pass; layout as in run 30
     - +40.4
     - 0
     - +10.3
     - 0
     - 0
     - 15,116.6 (sign-off)
     - 18
   * - 32
     - release run of 1.0 GHz and its ECO from a clean checkout of 4987821
     - ``--release``: released level PASS; ECO level FAIL at equiv only (tool: row); own checks and read-in checks pass; both layouts as in release 1.2
     - +37.4
     - 0
     - +9.1, +10.0 (ECO)
     - 0
     - 0
     - 14,977.3; 14,989.6 (ECO, sign-off)
     - 18
   * - 33
     - release run of the 1.1 GHz grade and its ECO from a clean checkout of 073417a
     - ``--release``: released level PASS; ECO level FAIL at equiv only (tool: row); own checks pass; read-in checks fail at ``fill_req_ready`` only; both layouts as in release 1.2
     - +37.3
     - 0
     - +8.7, +9.8 (ECO)
     - 0
     - 0
     - 15,113.6; 15,126.7 (ECO, sign-off)
     - 18
   * - 34
     - idle-status ECO on the derivative's final database, four routing attempts (6316028)
     - ECO stage, report and GDS: 21 spares used, 0 cells added or moved, 63 nets rewired, no neighbour moved; M6 and M7 changed on 9 and 1 rewired nets (aim M1 to M5 missed)
     - +29.2 (flow)
     - 0
     - +12.1 (flow)
     - 0
     - 0
     - 15,116.6
     - 19
   * - 35
     - idle-status ECO level, run 34's layout (66ae807)
     - sign-off PASS, 28 passed; own checks pass (spare cell check with the list, scan shift 11,993 flops, four-state, equivalence proof); read-in check passes; rows of ``--record`` lost with the copy
     - +40.4
     - 0
     - +10.6
     - 0
     - 0
     - 15,116.6 (sign-off)
     - 19
   * - 36
     - idle-status ECO, clean checkout of 3ce5fca, ``--record``
     - derivative and ECO rebuilt from RTL with the same final DEFs; sign-off PASS, 28 passed; own checks pass; record rows written
     - +40.4
     - 0
     - +10.6
     - 0
     - 0
     - 15,116.6 (sign-off)
     - 19
   * - 37
     - release run of 1.0 GHz and its ECO, layouts from a clean clone of 4593388, sign-off on 6316028
     - ``--release``: released level PASS; ECO level FAIL at equiv only (tool: row); own checks and read-in checks pass; both layouts as in release 1.2
     - +37.4
     - 0
     - +9.1, +10.0 (ECO)
     - 0
     - 0
     - 14,977.3; 14,989.6 (ECO, sign-off)
     - 20
   * - 38
     - release run of the 1.1 GHz grade and its ECO, layouts from a clean clone of 4593388, sign-off on 6316028
     - ``--release``: released level PASS; ECO level FAIL at equiv only (tool: row); own checks pass; read-in checks fail at ``fill_req_ready`` only; both layouts as in release 1.2
     - +37.3
     - 0
     - +8.7, +9.8 (ECO)
     - 0
     - 0
     - 15,113.6; 15,126.7 (ECO, sign-off)
     - 20
   * - 39
     - release run of the derivative and its idle-status ECO, layouts from a clean clone of 3ce5fca, sign-off on c6501e7
     - ``--release``: both PASS; own checks, read-in checks, footprint and arcs of the ECO pass; both layouts as in runs 30 and 34
     - +40.4
     - 0
     - +10.3, +10.6 (ECO)
     - 0
     - 0
     - 15,116.6; 15,116.6 (ECO, sign-off)
     - 20
   * - 40
     - 1.0 GHz levels, ECO reference keeping the released gates (59d282e), run 37's layouts
     - ``--release``: both levels PASS, the ECO's equiv decided; own checks and both proofs pass
     - +37.4
     - 0
     - +9.1, +10.0 (ECO)
     - 0
     - 0
     - 14,977.3; 14,989.6 (ECO, sign-off)
     - 21
   * - 41
     - 1.1 GHz levels, the same reference (59d282e), run 38's layouts
     - ``--release``: both levels PASS; own checks and both proofs pass
     - +37.3
     - 0
     - +8.7, +9.8 (ECO)
     - 0
     - 0
     - 15,113.6; 15,126.7 (ECO, sign-off)
     - 21
   * - 42
     - 32 KB derivative, 13 um channels, row flush east, 45.5 um strip of rows west of it
     - global routing
     - +23.3
     - 
     - +8.6
     - 498 (M6 448)
     - 
     - 
     - 22
   * - 43
     - 32 KB derivative, turned pairs, row across the core (24.38 um channels without rows)
     - global routing
     - +28.5
     - 0
     - +10.0
     - 44
     - 
     - 
     - 22
   * - 44
     - as run 43 with the released orientation and a 5.4 um north strip
     - global routing
     - +12.4
     - 0
     - +10.0
     - 1
     - 
     - 
     - 22
   * - 45
     - as run 43 with a soft band of 10 um at 50% under the row
     - global routing
     - +28.1
     - 0
     - +10.0
     - 1
     - 
     - 
     - 22
   * - 46
     - 32 KB derivative, first full layout (0818b7a)
     - sign-off: FAIL at electrical (2 hold cells' slew over 320 ps) and record
     - +44.1
     - 0
     - +9.4
     - 0
     - 0
     - 22,581.3 (sign-off)
     - 22
   * - 47
     - as run 46 with a slew margin of 10% behind the routed hold repair
     - sign-off: SIGNOFF PASS (27 passed), record written by ``--record``; own checks pass
     - +44.1
     - 0
     - +9.5
     - 0
     - 0
     - 22,581.3 (sign-off)
     - 22
   * - 48
     - release run of 1.0 GHz and its ECO, clean clone of 8af5dc3
     - ``--release``: both levels PASS; own checks, read-in checks, footprint and arcs pass; both layouts as released
     - +37.4
     - 0
     - +9.1, +10.0 (ECO)
     - 0
     - 0
     - 14,977.4; 14,989.6 (ECO, sign-off)
     - 23
   * - 49
     - release run of the 1.1 GHz grade and its ECO, clean clone of 7dd2fda
     - ``--release``: both levels PASS; own checks pass; read-in checks fail at ``fill_req_ready`` only; footprints equal; both layouts as released
     - +37.3
     - 0
     - +8.7, +9.8 (ECO)
     - 0
     - 0
     - 15,113.7; 15,126.7 (ECO, sign-off)
     - 23
   * - 50
     - release run of the compact derivative and its idle-status ECO, clean clone of 0872953
     - ``--release``: both PASS; own checks pass; both layouts as released
     - +40.4
     - 0
     - +10.3, +10.6 (ECO)
     - 0
     - 0
     - 15,116.6; 15,116.6 (ECO, sign-off)
     - 23
   * - 51
     - release run of the 32 KB derivative, clean clone of f4792d0
     - ``--release``: PASS (28 passed); own checks pass; read-in check fails at the pending rows only; layout as run 47
     - +44.1
     - 0
     - +9.5
     - 0
     - 0
     - 22,581.3 (sign-off)
     - 23
   * - 53
     - 32 KB derivative: north strip of 3.24 um left open, input port buffers, full adders on input paths taken apart
     - global routing
     - +27.95
     - 0
     - +10.03
     - 10 edges over with free tracks
     - 
     - 
     - 25
   * - 54
     - as run 53, the strip held at zero density through global placement
     - global routing
     - +26.97
     - 0
     - +10.01
     - 3 edges over with free tracks
     - 
     - 
     - 25
   * - 55
     - as run 54, e4645a4
     - sign-off PASS; clock tree check fails (skew 80.6 ps, bank clock buffers in the strip)
     - +32.5 (flow)
     - 0
     - +11.6 (flow)
     - 
     - 0
     - 
     - 25
   * - 56
     - bank clock buffers below the turned pairs, 5fba27f
     - sign-off PASS; spare cell check fails (reach 28.85 um in the strip)
     - +31.8 (flow)
     - 0
     - +11.7 (flow)
     - 
     - 0
     - 
     - 25
   * - 57
     - spare grid under the row and a line of groups in the strip, 4dc95f8
     - ``--record``: PASS; own checks and read-in check pass; the floorplan check fails on its placement (328 cells over a bank)
     - +31.1
     - 0
     - +10.2
     - 0
     - 0
     - 22,642.1 (sign-off)
     - 25
   * - 58
     - the strip's rows out of the database during global placement, a12bc86
     - ``--record``: PASS; own checks, floorplan check and read-in check pass
     - +30.9
     - 0
     - +8.6
     - 1
     - 0
     - 22,567.8 (sign-off)
     - 25
   * - 59
     - release run of the 1.0 GHz block and its minimum-level ECO, clean clone of deb363e
     - ``--release``: both PASS (the block's sign-off again after an out-of-memory kill); own checks pass; both layouts as released
     - +37.4
     - 0
     - +9.1, +10.0 (ECO)
     - 0
     - 0
     - 
     - 26
   * - 60
     - release run of the 1.1 GHz grade and its ECO, clean clone of deb363e
     - ``--release``: both PASS; own checks pass; read-in checks fail at ``fill_req_ready`` only; both layouts as released
     - +37.3
     - 0
     - +8.7, +9.8 (ECO)
     - 0
     - 0
     - 
     - 26
   * - 61
     - release run of the compact derivative and its idle-status ECO, clean clone of deb363e
     - ``--release``: both PASS (the derivative's sign-off again after an out-of-memory kill); own checks pass; both layouts as released
     - +40.4
     - 0
     - +10.3, +10.6 (ECO)
     - 0
     - 0
     - 
     - 26
   * - 62
     - release run of the 32 KB derivative, clean clone of deb363e
     - ``--release``: PASS (28 passed, again after an out-of-memory kill); own checks and read-in check pass; layout as run 58
     - +30.9
     - 0
     - +8.6
     - 1
     - 0
     - 22,567.8 (sign-off)
     - 26
   * - 63
     - 1.0 GHz block and its minimum-level ECO with the mended update sequence, clean clone of fe38beb, laid out again on 94d2152 (scan stitch takes clock inverters)
     - ``make signoff`` with ``--record``: both PASS (the ECO level after its frozen except list, 834bc38); own checks pass; read-in checks fail at the reset pins only
     - +47.1
     - 0
     - +10.6, +10.2 (ECO)
     - 2
     - 0
     - 15,020.4 (sign-off)
     - 27
   * - 64
     - 1.1 GHz grade and its ECO, clean clone of bf32a38 (30 ps of synthesis margin; the first layout on 94d2152 failed the floorplan's utilization)
     - ``--record`` sign-offs and own checks: both PASS (the ECO level after its frozen except list, d3ebe5b), own checks pass; read-in checks fail at the reset pins only, with the integration notes' lists of run 64
     - +32.8
     - 0
     - +10.0, +10.6 (ECO)
     - 3
     - 0
     - 15,128.1 (sign-off)
     - 27
   * - 65
     - compact derivative and its idle-status ECO, clean clone of fe38beb, laid out again on 94d2152, ECO on 9ad0192 (terms found again, register leaf, spare hold buffer)
     - ``make signoff`` with ``--record``: both PASS; own checks pass; read-in checks fail at the reset pins only, with the integration notes' lists of run 65
     - +38.3
     - 0
     - +10.3, +8.8 (ECO)
     - 4
     - 0
     - 15,105.1 (sign-off)
     - 27
   * - 66
     - 32 KB derivative, clean clone of fe38beb, laid out again on 94d2152
     - ``make signoff`` with ``--record``: PASS (again after an out-of-memory kill); own checks pass; read-in check fails at the reset pins only
     - +39.5
     - 0
     - +10.8
     - 2
     - 0
     - 22,537.2 (sign-off)
     - 27
   * - 67
     - release sign-offs of run 63's layouts, on bd00d93
     - ``--release``: ``amravati_tex`` PASS (29 passed), ``amravati_tex_minlod`` PASS (29 passed)
     - +47.1
     - 0
     - +10.6, +10.2 (ECO)
     - 2
     - 0
     - 15,020.4 (sign-off)
     - 27
   * - 68
     - release sign-offs of run 65's layouts, on bd00d93
     - ``--release``: ``amravati_tex_compact`` PASS (28 passed), ``amravati_tex_compact_idle`` PASS (29 passed)
     - +38.3
     - 0
     - +10.3, +8.8 (ECO)
     - 4
     - 0
     - 15,105.1 (sign-off)
     - 27
   * - 69
     - release sign-off of run 66's layout, on 5811d1f
     - ``--release``: PASS (28 passed)
     - +39.5
     - 0
     - +10.8
     - 2
     - 0
     - 22,537.2 (sign-off)
     - 27
   * - 70
     - release sign-offs of run 64's layouts, on 43c87b6
     - ``--release``: ``amravati_tex_1g1`` PASS (29 passed), ``amravati_tex_1g1_minlod`` PASS (29 passed)
     - +32.8
     - 0
     - +10.0, +10.6 (ECO)
     - 3
     - 0
     - 15,128.1 (sign-off)
     - 27
