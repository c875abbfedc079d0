====
Runs
====

Timing is setup at SS with the derates and uncertainty of ``constraints/wcp_func.sdc``, from placement parasitics up to placement, from global-route estimates at global route and from extracted parasitics after detailed routing. Hold is the worst of both modes and three corners. Area is the standard-cell area without taps and fill. Hold, global-route overflow and DRC are not measured before the clock tree and routing stages, so those columns stay empty.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 10 12 8 10 8 12

   * - run
     - id
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
   * - development netlist, first grid
     - pdn_m8_rows
     - floorplan (pdn failed)
     -
     -
     -
     -
     -
     - 6,155
   * - development netlist
     - dev_place
     - place
     - -694 core_clk, -3,989 crossings
     - -105,241 core_clk
     -
     -
     -
     - 7,113
   * - full design, RTL of the first integration
     - full_r1
     - global placement
     -
     -
     -
     -
     -
     - 17,819 after scan
   * - full design, RTL with the control update
     - full_r2
     - place, stopped in SLVT repair
     - -180 core_clk
     - -29,470
     -
     -
     -
     - 17,999 after scan
   * - full design, pipelined engine paths
     - full_r3
     - place
     - +4.4 core_clk
     - 0
     -
     -
     -
     - 17,855
   * - full design, first pass past placement
     - full_r4
     - detailed route (failed, DRT-0255)
     - -0.8 core_clk at global route
     - -0.8
     - +7.0 func FF, -316 shift SS
     - 0
     -
     - 19,030

   * - full design, first routed pass
     - full_r5
     - GDS and views; sign-off in full
     - +21.2 core_clk, extracted
     - 0
     - func -4.4 FF, shift -225.4 SS
     - 0
     - 0 (router and DRC deck)
     - 19,024
   * - clock trees from the muxes' ports
     - full_r6
     - repair; stopped in global routing
     - -0.7 core_clk after repair
     - -0.7
     -
     -
     -
     - 18,610
   * - full design, second pass from placement with port buffers and the new tree stage
     - full_r7
     - global route; detailed routing still running when these records were written
     - +0.8 core_clk at global route
     - 0
     -
     - 0
     -
     - 18,915
   * - 53% outline, register names kept in synthesis, gate clones, scan_clk branches, shift hold repair
     - full_r9
     - GDS, views and full sign-off (25 checks pass; routing and drc fail on one M1 minimum-area piece)
     - +22.1 core_clk, extracted
     - 0
     - +5.2 at FF (sign-off)
     - 0
     - 1 (sign-off)
     - 19,448
   * - tree fixes from the routed trace of full_r9, from scan
     - full_r10
     - GDS, views, full sign-off and own reports
     - +23.3 core_clk, extracted
     - 0
     - func +4.6 at FF; shift -21.2 at SS on scan_en into 20 SE pins (own report)
     - 0
     - 0 (router)
     - 19,440
   * - finish stage of 411fc62 on the routed block of full_r10
     - full_r10f
     - GDS, views, full sign-off and own reports (27 checks pass; routing and drc fail only on their stale pending rows); with the rows removed, the release run ends in SIGNOFF PASS (30 checks)
     - +23.3 core_clk, extracted
     - 0
     - func +4.6 at FF; shift -21.2 at SS on scan_en into 20 SE pins (own report)
     - 0
     - 0 (sign-off)
     - 19,440
   * - shift-mode ECO on the routed block of full_r10
     - eco_r10
     - repair (2 hold buffers, shift hold +1.8 estimated); detailed routing in the edit session stopped at 43 GB; the router session of the split stage stopped at 1.3 million violations
     -
     -
     -
     -
     -
     -
   * - the whole flow from an empty build folder in a fresh clone
     - full_r11
     - make signoff from an empty build folder: SIGNOFF PASS (29 checks, record 17 of 17), own reports as full_r10f; synthesis to shift repair equal to full_r10 byte for byte
     - +23.3 core_clk, extracted
     - 0
     -
     -
     - 0 (router)
     -
   * - ECO router session with the routed nets held, on the edit database of eco_r10
     - eco_r10b
     - ECO routing: 5 nets, 0 violations, 0 antenna violations, 6 min 22 s at 7.1 GB; shift hold with scan_en timed +6.0 ps extracted
     -
     -
     - shift +6.0 (ECO session, scan_en timed)
     -
     - 0 (router)
     -
   * - ECO and finish stages of a4d3a84 on the routed block of full_r11
     - full_r11e
     - make signoff SIGNOFF_FLAGS=--record in the build folder of full_r11: ECO (2 hold buffers, 5 nets routed, 0 violations), finish, GDS, views; SIGNOFF PASS (28 checks, record renewed); own hold, scan-sim, reset-x and floorplan-final pass, own clocks miss as before
     - +23.3 core_clk, extracted
     - 0
     - +7.0 at FF, both modes, scan_en timed in shift (own report); +7.0 (sign-off)
     - 0
     - 0 (sign-off)
     - 19,439.8
   * - release sign-off of 865ddf2 on the layout of full_r11e
     - release_1.1
     - signoff run --release with the lock compared: SIGNOFF PASS (30 checks, record 17 of 17)
     - +23.3 core_clk, extracted
     - 0
     - +7.0 (sign-off)
     - 0
     - 0 (sign-off)
     - 19,439.8
   * - the whole chain from an empty build folder in a fresh clone, ECO stage and sorted views included
     - full_r12
     - make signoff SIGNOFF_FLAGS=--record at 7a744c8: SIGNOFF PASS (29 checks, lock 2 of 2, record renewed unchanged); views equal the committed ones byte for byte
     - +23.3 core_clk, extracted
     - 0
     - +7.0 (sign-off); shift +6.0 at FF in the ECO session, scan_en timed
     - 0
     - 0 (router and sign-off)
     - 19,441.7
   * - the repaired RTL and shift constraints of d456871 from an empty build folder in a fresh clone
     - full_r13
     - make gds views at d456871; signoff run --record at 1ef5382: 28 passed, crossings failed on the reset entry's modes, then --only crossings 9 of 9
     - +18.7 core_clk, extracted
     - 0
     - +5.3 (sign-off); shift +5.2 at FF in the ECO session, scan_en timed
     - 0
     - 0 (router and sign-off)
     - 19,517.0
   * - release sign-off of 15afb11 on the layout of full_r13
     - release_1.2
     - signoff run --release with the lock compared: SIGNOFF PASS (30 checks, record 17 of 17)
     - +18.7 core_clk, extracted
     - 0
     - +5.3 (sign-off)
     - 0
     - 0 (sign-off)
     - 19,517.0
   * - the tree stage pads the free registers wherever they sit, from full_r13's scan database
     - full_r14
     - make gds views at ed79c6a from the tree stage on; own checks only
     - +17.7 core_clk, extracted
     - 0
     - +7.4 at FF (own report, both modes)
     - 0
     - 0 (router)
     -
   * - ECO sizes the macro clock gates on full_r14's routed block
     - full_r14e
     - eco, final and views at 0f5b0fd; signoff run --record: 28 passed, routing failed on 4 Corner_Spacing/M2 markers
     - +17.6 core_clk, extracted
     - 0
     - +7.4 (sign-off)
     - 0
     - 0 (router), 4 (sign-off)
     - 19,469.2
   * - the tree stage builds the macro clock gates as ICGx6p67DC, from full_r14's scan database
     - full_r15
     - make gds views at 8236c0c from the tree stage on
     - +20.6 core_clk, extracted
     - 0
     - +6.9 at FF (own report, both modes)
     - 0
     - 0 (router)
     - 19,480.1
   * - release sign-off of e4419a2 on the layout of full_r15
     - release_1.3
     - signoff run --release with the lock compared: SIGNOFF PASS (30 checks, record 17 of 17)
     - +20.6 core_clk, extracted
     - 0
     - +6.9 (sign-off)
     - 0
     - 0 (sign-off)
     - 19,480.1
   * - ECO on the routed block of full_r5
     - full_r5e
     - detailed routing of the ECO (failed, memory and 1.2 million violations)
     -
     -
     -
     -
     -
     -

The development netlist is a throwaway top with the real ports, wrappers and macros and rough logic of its own. Its crossing and multiplier misses are its own and say nothing about the design. The full design's figures at ``full_r2`` are the repair log's after the LVT pass. The SLVT pass was stopped after 25 minutes without progress, so no ``place.odb`` was written.

Records: ``pdn_m8_over_rows.rst``, ``floorplan_checks.rst``, ``full_design_first_pass.rst``, ``full_design_place.rst``, ``full_design_layout.rst``, ``full_design_route.rst`` (runs ``full_r5``, ``full_r5e``, ``full_r6`` and ``full_r7``), ``clock_structure.rst`` (runs ``full_r8a``, ``full_r8b`` and ``full_r9``), ``closure.rst`` (the sign-off of ``full_r9``, runs ``full_r10``, ``full_r10f``, ``eco_r10``, ``full_r11``, ``eco_r10b``, ``full_r11e``, the release run on ``full_r11e``, runs ``full_r12`` and ``full_r13``, the release run on ``full_r13``, and runs ``full_r14``, ``full_r14e`` and ``full_r15``, and the release run on ``full_r15``). The detailed routing of ``full_r7`` was lost with its build folder before it ended.
