=======
Closure
=======

This record follows the block from the routed layout of run ``full_r9`` to the next pass, ``full_r10``. Sign-off figures are from ``signoff run signoff/wcp.toml``; own figures from the scripts named beside them.

Run full_r9: full sign-off
==========================

The GDS and the views of ``full_r9`` were built from its finished block (``final.odb`` after the finish stage, with the 26 scan_clk pad names of the routed database renamed as the tree stage now writes them), and ``signoff run signoff/wcp.toml -j 6 --out build/signoff/r9`` ran in full on it (1 h 56 min, beside the first stages of ``full_r10``). Verdict SIGNOFF FAIL: 25 checks pass, routing, drc and record fail, clocks and electrical are open on their pending rows.

.. code-block:: text

   PASS lock, rebuilt, size, structure, placement, design, grid, lvs, crossings, coverage, bench, parasitics,
        slack, corners, power, rtl, equiv, constrained, exceptions, sdc, ir, macros, gatesim, mutants, goals
   FAIL  routing      fail rules/Min_Area/M1: 1 in .../routing/violations.txt: _018613_ at 84.537 139.167 um
   FAIL  drc          fail rule/M1.A.1: 1 of 'Min. area of M1 : 504nm2' at (84.54, 139.17) in wcp
   FAIL  record       the figures of runs/signoff.csv are those of full_r5 (cell area 19,024 um2, die 58,474 um2)
   OPEN  clocks       port_skew/func/SS/core_clk: 0.045863 ns (at most 0.044445), m_axis_tdata[16]$_DFFE_PP_/CLK at 0.2457, mean 0.2915
                      slew/func/TT and slew/shift/TT: 62.38 ps (at most 60), u_capture.u_fifo.hold_word[0][111]$_DFFE_PP_/CLK; 5 of 21133 pins
   OPEN  electrical   slew/func/SS and slew/shift/SS: 11 pins over; worst u_capture.u_fifo.storage[1][138]$_DFFE_PP_/SI 0.362 ns (at most 0.32)
                      port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...
   figures: setup_slack_ns=0.022076 hold_slack_ns=0.005186 cell_area_um2=19448 die_area_um2=53785 power_mw=75.087

The M1 minimum-area marker is one short M1 piece that the detailed router left on net ``_018613_`` (a multiplier flop's output); it is a routing defect of this layout, not of a cell.

Diagnosis on the routed block
=============================

``openroad`` read ``final.odb`` with ``final.spef`` at SS and at TT in sessions of their own, split each register's arrival by the cell that drives its clock net (a clock-gate clone or a tree buffer) and traced the worst sinks.

.. list-table::
   :header-rows: 1

   * - sinks (run full_r9, extracted)
     - SS earliest, mean, latest (ps)
     - TT earliest, mean, latest (ps)
   * - core_clk, 15,233 behind a gate clone
     - 271.1, 297.4, 349.2
     - 209.8, 230.5, 265.9
   * - core_clk, 2,699 free
     - 243.9, 258.6, 280.6
     - 186.4, 201.2, 224.2
   * - cap_clk, 3,118
     - 167.0, 179.0, 201.8
     - 128.4, 140.2, 161.7
   * - apb_clk, 92
     - 75.3, 78.0, 87.8
     - 57.4, 60.0, 67.0

Routed and extracted, the latest core_clk sink arrives at 349.2 ps, inside the 350 ps target; the placement estimate of the tree stage had read 401.9 ps. Skew is 105.3 ps, of which the free registers' early arrival accounts for most. The trace of ``m_axis_tdata[16]`` at SS shows the three causes that the next pass removes:

.. code-block:: text

     1    0.8   11.6    1.2  890.1 ^ core_clk (in)
     2   23.9  136.4   54.1  944.2 ^ _207124_/Y (AO21x2_ASAP7_75t_SL)
     1    2.2   18.2   52.9  997.2 ^ clkbuf_regs_0_/Y (BUFx16f_ASAP7_75t_SL)
     ...
    30   16.0   20.3   35.0 1115.4 ^ clkbuf_leaf_49_core_clock_regs/Y (BUFx16f_ASAP7_75t_SL)
                20.4    0.8 1116.2 ^ m_axis_tdata[16]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

- The clock mux beside the west port drives the wire to the two subtrees' first buffers itself: 23.9 to 25.1 fF at 136 to 145 ps of slew, so the mux takes 54 to 61 ps and the first buffer 53 to 66 ps.
- The tree builder gives the gate clones and the free registers separate subtrees (``clkbuf_0_core_clock`` and ``clkbuf_regs_0_``) and balances them as sinks of one level, so every gated register comes one gate delay (about 39 ps) after the free ones. All 73 output-stream registers of the port-skew item that arrive early are free.
- The cap_clk leaf that drives ``u_capture.u_fifo.hold_word[0][111]`` has 31 sinks and 32.1 fF; the far sink sees 58.7 ps of slew at TT behind 16.8 ps of wire.

The 11 slew pins of electrical lie on ordinary signal nets (``u_capture.u_fifo.hold_word[0][131]`` drives the worst) that met the limit on the global-route estimates and read 12% over it extracted.

Run full_r10
============

Run ``full_r10`` took the flow of commit 2a2c263 from the scan stage on the placement of ``full_r9`` (synthesis, floorplan, grid and placement unchanged, their stamps matching), with ``FLOW_THREADS=10``. The whole chain to the views took 3 h 39 min, with the full sign-off of ``full_r9`` running beside it for its first two hours. Detailed routing took 2 h 26 min, and the process peaked at 47.7 GB (48.8 GB resident for the chain, with swap files under /var/cache).

Tree stage (placement estimates, SS):

.. code-block:: text

   cts: root buffer clkroot_core_clock beside _207124_ drives core_clock
   cts: root buffer clkroot_cap_clock beside _207105_ drives cap_clock
   cts: root buffer clkroot_apb_clock beside _207102_ drives apb_clock
   cts: free subtree of core_clock at clkbuf_regs_0_, 2714 registers: mean 272.5 -> 323.4 ps against the gated mean 313.2, 4 pads
   cts: scan_clk mean arrival before padding core_clk 342.8 cap_clk 322.5 apb_clk 121.2
   cts: scan_clk mean arrival after padding core_clk 344.6 cap_clk 352.4 apb_clk 350.7, pads cap_clk 2 apb_clk 17

The padding loop overshot the gated mean by 10 ps with its fourth buffer: its step estimate comes from the previous round, and it stops only once the mean is within 3 ps below the target. A loop that stops when one more buffer would overshoot by more than it closes is the next refinement.

The same two changes, tried first on the tree database of ``full_r9`` in a session of their own, took core_clk from 289.5 to 401.9 ps (mean 343.6) to 286.3 to 366.5 ps, with the free registers' mean from 306.4 to 321.9 ps and the gated registers' from 350.2 to 314.8 ps.

.. list-table::
   :header-rows: 1

   * - stage of full_r10
     - result
   * - scan
     - 21,112 flops in 16 chains of 1,319 to 1,320, 7 lockup latches, one buffer on each ``scan_out`` port
   * - repair
     - 124,036 cells, 19,150.1 um2, 53.0%; core_clk setup -0.9 ps at SS on 3 endpoints (placement estimates); 6,775 hold buffers
   * - repair_shift
     - shift hold -54.7 ps (TNS -852.2) to +15.0 ps with 41 hold buffers
   * - route_global
     - 125,031 cells, 19,441.5 um2, 53.5%, no overflow (M2 39.4%, M6 7.7%); core_clk setup -1.2 ps on 4 endpoints
   * - route
     - 0 violations after the router's iterations
   * - finish
     - setup at SS extracted: core_clk +23.3 ps, cap_clk +365.0 ps, apb_clk +3,823.0 ps; func hold at SS +37.4 ps

Own reports on full_r10
=======================

``scripts/block_reports.py --db build/wcp/final.odb --spef build/wcp/final.spef --run full_r10`` (the recipe of ``make reports``, two sessions at a time with two threads each) wrote ``doc/reports.rst``. ``scripts/check_floorplan.py --stage final`` passed 12 of 12, utilization 53.5%. ``scripts/scan_shift.py`` passed on the final netlist: 42,279 scan links, 2,656 pattern bits into every chain over 3,976 shift cycles, and ``scan_out`` low in all 32 samples with ``scan_mode`` low.

.. list-table::
   :header-rows: 1

   * - clock, mode
     - SS earliest, mean, latest (ps)
     - insertion SS, TT, FF (ps)
     - skew SS, TT, FF (ps)
   * - core_clk, func
     - 262.8, 294.7, 348.6
     - 359.5, 285.5, 250.4
     - 85.8, 62.3, 54.8
   * - cap_clk, func
     - 181.3, 204.2, 223.9
     - 240.3, 189.2, 163.4
     - 45.8, 38.5, 34.4
   * - apb_clk, func
     - 93.5, 96.1, 98.9
     - 108.6, 82.5, 69.5
     - 5.5, 5.6, 5.8
   * - scan_clk over the three trees, shift
     - 291.1, 325.2, 376.9
     - 413.7, 310.4, 270.1
     - 97.7, 62.3, 54.8

Insertion and skew are of the worse source edge; the columns of arrivals are the rising edge. Against ``full_r9`` (same synthesis and placement, 243.9 to 349.2 ps rising at SS), core_clk skew fell from 105.3 to 85.8 ps, and the latest rising arrival stayed at 348.6 ps. Hold buffers are 3.70% of the standard-cell area (7,044 cells, 718.9 um2): 634 on macro paths, 5,209 on shift paths, 1,201 others, none on the capture inputs. The worst setup at SS through any hold buffer is +212.0 ps.

Hold passes in func at every corner (+35.1, +18.4 and +4.6 ps at SS, TT and FF). In shift, with the case on ``scan_en`` lifted and ``scan_en`` given the shift input budget, 20 endpoints miss at SS by up to 21.2 ps (14 at TT and FF, -20.8 and -19.2 ps), all of them SE pins of ``u_multiply`` flops beside the west scan pins:

.. code-block:: text

   Startpoint: scan_en (input port clocked by scan_clk)
   Endpoint: u_multiply.u_multiply.re_high[52]$_DFF_P_
                  0.0    0.0   clock scan_clk (rise edge)
                275.5  275.5   clock network delay (propagated)
    0.8   13.1    1.2  276.7 v scan_en (in)
   35.7   54.4   37.4  314.0 v input7747/Y (BUFx8_ASAP7_75t_L)
          57.5    6.5  320.5 v u_multiply.u_multiply.re_high[52]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                325.3  325.3   clock network delay (propagated)
                  8.5  341.7   library hold time
                       -21.2   slack (VIOLATED)

The shift hold repair stage reached +15.0 ps on these paths from placement estimates. The global-route stage then builds the buffer tree of ``scan_en`` with its case lifted, after that repair, and the port buffer now drives these 20 flops directly. The next pass is to repair shift hold once more after that tree is built; it was not run.

What the misses come down to
============================

- core_clk insertion: the latest gated registers arrive at 348.6 ps rising and 359.5 ps on the worse edge at SS. Runs ``full_r5`` (465.0 ps), ``full_r9`` (349.2 ps rising) and ``full_r10`` are three attempts with different structures; what remains is the depth of the tree under 17,936 sinks plus the clone level.
- scan_clk insertion: scan_clk passes the scan clock gate, its branch and the mux ahead of each functional tree, and the branches are padded to the latest tree's mean, so its insertion is the core tree's plus about 55 ps. It cannot meet 350 ps until the core tree is about 55 ps shorter.
- Skew: the gated registers alone spread from 262.8 to 348.6 ps rising at SS; the clones of the farthest clusters carry the latest arrivals.

Sign-off of full_r10
====================

``signoff run signoff/wcp.toml -j 10 --out build/signoff/wcp --record`` ran in full on the layout and views of ``full_r10`` (74 minutes, with the own reports and the scan shift simulation beside it) and renewed ``runs/signoff.csv``.

.. code-block:: text

   FAIL  electrical   13 of 15 items passed: nothing fails under the pending rows wcp:electrical:slew/* and wcp:electrical:port_buffers
   FAIL  clocks       16 of 18 items passed: nothing fails under the pending rows wcp:clocks:slew/* and wcp:clocks:port_skew/*
   FAIL  drc          fail rule/M1.A.1: 1 of 'Min. area of M1 : 504nm2' at (84.54, 139.17) in wcp; stock blocks have none
   FAIL  routing      fail rules/Min_Area/M1: 1 in .../routing/violations.txt: _018613_ at 84.537 139.167 um
   figures: cell_area_um2=19440 die_area_um2=53785 power_mw=75.616 setup_slack_ns=0.023343 hold_slack_ns=0.00458
   SIGNOFF FAIL wcp (not signed off): 25 passed; failed: routing, drc, clocks, electrical; not applicable: frozen, antenna, levels, faults, record

The four rows of clocks and electrical are removed, so those checks pass on this layout. Worst clock slew is 43.9 ps. IR drop is 1.77% (12.4 mV), and power is 75.6 mW.

The M1 piece is at the same place as in ``full_r9``. The wire of net ``_018613_`` drops a VIA12 at (84.537, 139.167) um, beside the pins of ``rebuffer15665`` and ``_115045_``, and no pin shape covers its M1 enclosure there. The router's own check counts no violation. Since the placement there is the same in both runs, the router makes the same choice twice. The fix is an ECO that removes the net's wire on the routed block and routes it again with the piece's area in view. It was not run in this pass, and both items stay on pending rows.

The M1 piece at its cause
=========================

Net ``_018613_`` (the QN of ``u_inverse.u_twiddle1.u_multiply.im_sum_part[3]``) had six pins in the routed database of ``full_r10`` (``route.odb``), and its wire reaches each with one VIA12: the flop's QN, ``_115045_/A``, ``_115042_/A2``, ``rebuffer15664/A``, ``rebuffer15665/A`` and ``place5748/A``, whose pin box (84.528 to 84.583, 139.113 to 139.257 um) holds the via at (84.537, 139.167). ``place5748`` is a BUFx2 that the placement stage's repair put on the flop's placeholder scan link (QN to its own SI, net ``net5747`` in ``place.odb``). The scan stitching replaced that link, so the buffer drove nothing, and the finish stage removed every buffer, inverter and tie that drives nothing, after routing. With the cell went the pin under the via, and the via's M1 enclosure stayed behind alone: the piece under the minimum area. In ``final.odb`` a DECAPx10 filler stands at that place. The router had checked the layout with the cell in place, so it counted nothing.

The finish stage (commit 411fc62) now removes an idle cell only with the whole wire of each of its inputs: each input net must reach no pin but its driver, and that driver must be a tie or buffer that goes as well. That holds for the 16 tie and buffer pairs that drove ``scan_out`` before the stitching. An idle cell on a shared net stays; on this layout that is ``place5748`` alone (0.07 um2, no load).

Run full_r10f
=============

Run ``full_r10f`` is the finish stage, GDS and views of commit 411fc62 on the routed database of ``full_r10``, unchanged, at ``FLOW_THREADS=10`` (recipes of the Makefile, 10 minutes). The finish stage removed 32 idle cells and kept ``place5748``. core_clk setup at SS, extracted, is +23.3 ps as before (``final_timing.rpt``). The LEF is unchanged, and the Liberty area moved from 27,335.166 to 27,335.238 um2.

The area account of the specification now lists ``place5748`` as its one unattributed cell (0.1 um2), generated by ``make area-account RUN=full_r10f COMMIT=411fc62``.

Sign-off of full_r10f
=====================

``signoff run signoff/wcp.toml -j 8 --out build/signoff/wcp --record`` ran in full on ``full_r10f`` (91 minutes, beside the stages of run ``full_r11`` and, for its last 47 minutes, that run's detailed routing) and renewed ``runs/signoff.csv``. The two rows of the M1 piece were still in ``signoff/pending``, which the command reads at its start:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  routing      6 of 7 items passed
         fail pending/rules/Min_Area/M1: nothing fails under the pending row wcp:routing:rules/Min_Area/M1: remove the row
   FAIL  drc          3 of 4 items passed
         fail pending/rule/M1.A.1: nothing fails under the pending row wcp:drc:rule/M1.A.1: remove the row
   figures: ... cell_area_um2=19440 power_mw=75.616 setup_slack_ns=0.023343 hold_slack_ns=0.00458 ...
   SIGNOFF FAIL wcp (not signed off): 27 passed; failed: routing, drc; not applicable: frozen, antenna, levels, faults, record

Routing and drc find nothing on the layout, so both rows are removed. No ``wcp:`` row is left in ``signoff/pending``. Setup, hold, power and the other figures equal those of ``full_r10``.

The own checks, by the recipes of their make targets on ``full_r10f``, give:

- ``scripts/block_reports.py --run full_r10f`` regenerated ``doc/reports.rst``. The figures equal ``full_r10``'s: hold fails only in shift on the ``scan_en`` paths (-21.2 ps at SS), the clock targets miss as before, and the cell report passes.
- ``scripts/check_floorplan.py --stage final`` passes 12 of 12.
- ``scripts/scan_shift.py`` passes in 448 s.
- ``scripts/reset_x.py`` passes, and its self-test flags ``m_axis_tvalid`` on the bad input.

ECO stage on full_r10
=====================

``flow/eco.tcl`` ran on the routed database of ``full_r10`` in a folder of its own (``FLOW_THREADS=10``, 6 threads for its router). It now works in the shift mode: the routed wires are extracted, ``wcp_shift.sdc`` is read, the case on ``scan_en`` is lifted and ``scan_en`` gets the shift input budget, as in the shift sessions of the block reports.

- A first try timed ``scan_en`` without an input budget and did not read the extracted parasitics back for each corner. It found -26.6 ps at ``u_capture.u_sram_ch2.u_macro/ce_in`` and 6,021 endpoints under the margin, figures unlike the block reports'. It was stopped during its repair, before it wrote anything. Those two differences were put right, and the cause was not looked into further.
- With them, hold before the edits is -21.3 ps (TNS -233.0 ps) on ``u_multiply.u_multiply.re_high[52]$_DFF_P_/SE`` from ``scan_en``, the block reports' path. 4,240 endpoints lay under the 15 ps margin of the earlier stages, and 27 under 5 ps. With a 5 ps margin, ``repair_timing -hold`` added two hold buffers and ended at +1.8 ps (``RSZ-0064``: not every endpoint reached the margin). Legalization moved only the two new cells.
- The edit session's global route (``-start_incremental`` to ``-end_incremental``) reported 7 nets changed and 1 wire removed. Its detailed router then took up every net: track assignment covered 530,698 vertical wires, against 530,763 in the full route. The process held 43.3 GB at 20% of the first pass after 8.5 minutes, with the timing data loaded beside the router, and was stopped. Nothing was written.

The stage is not part of the chain to GDS. It is now split in two. ``flow/eco.tcl`` is the edit session, which ends with the incremental global route and writes ``eco_edit.odb``. ``flow/eco_route.tcl`` runs the router, the antenna rounds and the shift hold report in a session without the timing data, as the full route has. The edit session ran again on ``full_r10``'s routed block: 9 min 3 s, 3.9 GB resident, the same two hold buffers and +1.8 ps, and ``eco_edit.odb`` written. The router session then ran on ``eco_edit.odb`` at 4 threads, beside the sign-off of ``full_r11``. Pin access and track assignment took 25 minutes. Its first pass counted 0 violations at 10% and 20%, and 1,309,258 at 30% after 27 minutes, with 31.4 GB in use. That is the pattern of ``full_r5e``'s 1,226,862, and it was stopped as not converging. The full route of ``full_r10`` had 6,322 at the same point. Track assignment again covered every net's guide, so the router seems to draw each net anew along its guide beside the wire it already has. That would make shorts in the thousands per percent, but it is a reading of the counts, not a finding: neither the marker file nor the guides were examined. The next try is to delete the guides of the unchanged nets before the router runs, or to give them a fixed status. The ECO class stays open.

Run full_r11: from an empty build folder
========================================

Run ``full_r11`` is the whole flow in a fresh clone of the repository, with an empty build folder under /var/cache, at ``FLOW_THREADS=10``. ``make route_global`` ran at commit b92d7fd, whose stage scripts, constraints and settings up to detailed routing equal those of commit 2a2c263. Synthesis, floorplan, grid, global and detailed placement, scan stitching, the tree, repair and shift repair wrote databases equal byte for byte to ``full_r10``'s. The global-route database differs from ``full_r10``'s in 16 bytes of its size, and its guides, timing report and summary line are equal. Synthesis to global route took 1 h 39 min, beside the ECO attempt and the sign-off of ``full_r10f``. Detailed routing started at 00:22 UTC.

Release run on full_r10f
========================

``signoff run signoff/wcp.toml -j 5 --out build/signoff/release --release`` ran at commit 98183c7 with a clean tree, on the layout and views of ``full_r10f``. It took 2 h 13 min, beside the detailed routing of ``full_r11``, with up to 25 GB of swap in use. Verdict:

.. code-block:: text

   PASS  lock, rebuilt, size, design, structure, placement, grid, lvs, coverage, equiv, bench, crossings, macros,
         power, electrical, parasitics, corners, slack, ir, exceptions, clocks, constrained, sdc, routing (6 of 6),
         gatesim, rtl, drc (3 of 3), mutants, goals, record (17 of 17)
   figures: ... die_area_um2=53785 cell_area_um2=19440 power_mw=75.616 setup_slack_ns=0.023343 hold_slack_ns=0.00458 ...
   SIGNOFF PASS wcp: 30 passed; not applicable: frozen, antenna, levels, faults

Commit 98183c7 is release 1.0.

Run full_r11, detailed routing and after
----------------------------------------

Detailed routing of ``full_r11`` took 2 h 59 min wall time and peaked at 42.8 GB resident. It ended with 0 violations. It had 24 violations after its fourth pass where ``full_r10`` had 215, so its routes differ from ``full_r10``'s from the router's passes on, though its input database and guides are the same. Its finish stage gave core_clk setup +23.3 ps at SS extracted, and cap_clk +365.0 and apb_clk +3,823.0 ps, equal to ``full_r10f``'s to the reported digit. ``make signoff SIGNOFF_CORES=12 RUN=full_r11`` then went on from the same folder at commit 98183c7 (GDS, views, the sign-off command, and the own checks).

``make signoff`` of ``full_r11`` ended at 04:50 UTC, 1 h 35 min after detailed routing and 6 h 15 min after the clone, beside the release run and the ECO router session:

.. code-block:: text

   PASS  rebuilt, size, structure, placement, design, grid, crossings, bench, coverage, electrical, parasitics,
         slack, corners, lvs, equiv, macros, power, rtl, exceptions, clocks, constrained, sdc, ir, gatesim, drc,
         mutants, routing (6 of 6), goals, record (17 of 17)
   figures: ... die_area_um2=53785 cell_area_um2=19440 power_mw=75.616 setup_slack_ns=0.023343 hold_slack_ns=0.00458 ...
   SIGNOFF PASS wcp: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   block_reports: hold FAIL      (shift, scan_en into 20 SE pins, -21.2 ps at SS)
   block_reports: clocks FAIL    (insertion and skew targets at SS)
   scan_shift: PASS; reset_x: PASS (self-test flags m_axis_tvalid); check_floorplan: 12 passed, 0 failed
   make: *** [Makefile:221: signoff] Error 1

The lock check has nothing to compare in a clone that stands outside the project's folder. The sign-off figures equal those of ``full_r10f``, and the generated ``doc/reports.rst`` differs from ``full_r10f``'s only in its header, which names run ``full_r11`` and commit 98183c7. The target fails on the own reports' two misses, which stay open.

ECO router on full_r10's edit database (eco_r10b)
=================================================

The router session ran again on the edit database of ``full_r10`` (``eco_edit.odb``: two hold buffers, 5 nets without a wire), in the same folder as before, at ``FLOW_THREADS=6`` and then 10. Each try below changed one thing, for the reason that the try before it showed.

1. Only the 5 nets without a wire kept their guides, and the guides of the 126,046 routed nets were cleared. The router read 94 guides, and track assignment handled 30 wires instead of 911,000. Pin access took 14 minutes. The first pass then counted 0 violations at 10% and 20%, 1,309,258 at 30%, and 3,354,235 at its end after 46 minutes, with 45.6 GB in use. It printed zero-length segments (``Error2: bp.y() >= ep.y()``) and ended on signal 11. The markers lie on nets that the router was not routing (its warnings name ``net15425``, ``net15098``, ``net15287`` and others). The one marker looked at, on ``net15425`` at (51.804, 151.146) to (51.822, 151.169) um on M3, sits where the DEF of the same database writes a wire end with zero extension (``( * * 0 )``). So the router draws markers on its own earlier wires when it reads them back. The 1.3 million of ``full_r5e`` and of the previous try came from this, and not from the guides.
2. Every routed net was held as special wires of its exact shapes, read from its wire through ``dbWirePathItr``: 2,272,248 shapes, in 29 seconds. The router reads special wires as fixed shapes. It stopped at once on ``DRT-0218`` for the guides of the held nets, so those guides were cleared as well.
3. The router then routed the 5 nets in 11 seconds with 0 violations. It crashed while it wrote the access points back (``dbITerm::setAccessPoint`` in the writer's ``updateDbAccessPoints``), since its pin access now covered only the pins of the nets it routed.
4. ``-no_pin_access`` stopped in ``GuideProcessor::coverPins`` on an assertion, since the two new cells had no access points. That try was dropped. Instead, the session clears the full route's access points and pin access indices before the router runs.
5. The router then ended cleanly, but the session's own check failed: the router rewrites the wire of every net when it ends, and the wires of all 126,046 held nets were gone. Each held net's wire is now detached while the router runs and attached again afterwards, and the check confirms that each wire is back with its length unchanged. That is the check seen failing on a bad case.
6. With that (commit a4d3a84), the session routed the 5 nets with 0 violations, found 0 antenna violations, wrote ``eco.odb`` and reported shift hold with ``scan_en`` timed, from the extracted wires: worst +6.0 ps, total negative slack 0. It took 6 min 22 s, with 7.1 GB peak resident, at 10 threads.

The finish stage now reads ``eco.odb``, so the ECO stage is part of the chain to GDS. ``make signoff SIGNOFF_FLAGS=--record`` renews ``runs/signoff.csv`` from the run.

Run full_r11e: the ECO stage in the chain
=========================================

Run ``full_r11e`` is ``make signoff SIGNOFF_CORES=12 RUN=full_r11e SIGNOFF_FLAGS=--record`` at ``FLOW_THREADS=10`` in the clone and build folder of ``full_r11``, after the clone was brought to commit a4d3a84. The stamps of the stages up to detailed routing were unchanged, so make started from ``full_r11``'s routed database with the ECO stage:

- The edit session (6 min 38 s) read -21.3 ps (TNS -233.0 ps) on the ``scan_en`` paths, as on ``full_r10``. It added the same two hold buffers, changed 4 nets and left 5 nets without a wire.
- The router session (6 min 33 s) held 126,046 nets as 2,272,248 special shapes and routed the 5 nets with 0 violations. It found 0 antenna violations. In the shift session with ``scan_en`` timed, on the extracted wires, the worst hold paths were +35.1 ps at SS, +18.0 at TT and +6.0 at FF, TNS 0. The stage reports 125,033 cells and 19,441.7 um2.
- The finish stage reported core_clk setup +23.3 ps at SS extracted, cap_clk +365.0 and apb_clk +3,823.0 ps, equal to ``full_r11``'s. Then came GDS and the views.
- Its first sign-off step failed ``rebuilt`` (1 of 4). The new Liberty views differ from the committed ones of ``full_r10f``: the cell area grew by 0.203 um2, the arcs of ``cap_rst_n`` and ``core_rst_n`` come in another order, and some values moved in their fifth decimal. The make run was stopped 3 minutes into sign-off. The views of ``full_r11e`` were committed (e651ec3), and ``make signoff`` was started again in the same folder; it went straight to the sign-off command.
- That sign-off run failed ``lvs`` (6 of 7): ``gds/wires`` found 25 wires, vias or pins of the database missing from the GDS, all on M2 (at 224.574 22.797 um, 80.934 29.817 um, 152.754 43.857 um and others). The first points belong to nets ``_004942_``, ``_004003_``, ``net11096`` and ``net12406``, none of which the ECO touched. Their shapes in ``eco.odb`` equal those in ``route.odb``, but their wires are encoded differently: 60 entries for 126 in ``_004003_``, ordered from a pin with pin references, and ending on a point with an extension at the pin. That is the extractor's order. The edit session had run the extraction in its own database before writing ``eco_edit.odb``, while the finish stage writes its database and DEF before it extracts. The points sit at the pin ends of these wires (in ``_004003_``, the M2 pieces ``80931 29808 81198 29826`` and ``80937 29808 80949 29826`` nm meet there), where the ordered encoding ends on a point with an extension, and sign-off finds no metal there in the GDS streamed from that DEF. The GDS itself was not opened. The run was stopped after power (it had passed size, structure, placement, design, grid, crossings, bench, coverage, electrical, parasitics, slack, corners, equiv and power).
- Fix (ef75c28): the extraction for the edit session runs in a session of its own, ``flow/eco_extract.tcl``, which writes the SPEF and no database, so ``eco_edit.odb`` keeps the router's wires as they are. ``make signoff`` was started a third time in the same folder, from the ECO stage.
- In that run, the edit database's wires equal ``route.odb``'s (checked on ``_004003_``, ``net11096`` and ``net12406``; the file is 188 MB against 246 MB before), and the router session held 2,221,844 shapes. It routed the 5 nets with 0 violations, and the ECO session's shift hold was again +6.0 ps. ``rebuilt`` failed once more, 1 s into sign-off. Its views hold the same lines as those of e651ec3, but the timing arcs of ``cap_rst_n`` and ``core_rst_n`` come in the other order again, so ``write_timing_model`` does not keep that order from run to run. That sign-off run was stopped, the rebuilt views were committed (aac03c9), and ``make signoff`` was started a fourth time. It went straight to the sign-off command, and ``rebuilt`` passed 4 of 4.

Before that, a ``make -n signoff`` in the clone ran the recipe of the ``signoff`` target, because that recipe calls ``$(MAKE)``. It started ``signoff run`` on ``full_r11``'s layout, and was stopped after about 4 minutes. That emptied ``build/signoff/wcp`` of ``full_r11``'s sign-off, whose verdict and figures stand in the make log and in the section above.

Run full_r11e: sign-off and own checks
--------------------------------------

The fourth start of ``make signoff SIGNOFF_CORES=12 RUN=full_r11e SIGNOFF_FLAGS=--record`` (commit aac03c9) ran the sign-off command in 64 minutes:

.. code-block:: text

   PASS  rebuilt (4 of 4), size, structure, placement, design, grid, bench, coverage, crossings, lvs (7 of 7), equiv,
         electrical, parasitics, slack, corners, macros, rtl, exceptions, constrained, clocks, sdc, power, ir, drc,
         mutants, gatesim, routing (6 of 6), goals
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... die_area_um2=53785 cell_area_um2=19440 power_mw=75.616 setup_slack_ns=0.023343 hold_slack_ns=0.007036 ...
   SIGNOFF PASS wcp: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Against ``full_r10f``'s record, the cell area is 19,439.8 um2 for 19,439.6, the worst hold slack +7.0 ps for +4.6 ps (func at FF, now on ``u_inverse.twiddle1_im[24]``), and power and wire length differ in their last digit. Sign-off IR drop is 1.65% on VDD and 1.77% on VSS.

The own hold report passes at every corner in both modes with ``scan_en`` timed as a shift input: +35.1, +18.4 and +7.0 ps at SS, TT and FF in each mode, with 0 failing endpoints. The ECO's two hold buffers bring the hold buffers to 7,046 cells and 719.12 um2, 3.70% of the standard-cell area. The clock report is unchanged from ``full_r11`` and misses the same four items, whose rows stay in ``signoff/pending``. The excerpts are in ``excerpts_full_r11e.rst`` (``make excerpts``).

The own checks of the same make run: ``block_reports`` hold PASS, clocks FAIL (the four pending items), cells PASS (SLVT 1.56%, utilization 53.52%); ``scan_shift`` PASS in 421 s (16 chains, 2,656 pattern bits each, 0 mismatches, ``scan_out`` low in all 32 samples with ``scan_mode`` low); ``reset_x`` PASS, and its self-test flagged ``m_axis_tvalid`` in 183 samples; ``check_floorplan --stage final`` 12 passed, 0 failed. The make target exited with status 2 on the clock report's misses, after 1 h 23 min, with 16.6 GB peak resident.

The layout picture of ``full_r11e`` (``make layout-picture``, from its ``final.def``) is ``layout_full_r11e.png`` here, and the README shows the same picture.

Views in a fixed order
----------------------

``scripts/sort_liberty_arcs.py`` now puts the timing groups of each pin of the Liberty views in a fixed order (by related pin, timing type, timing sense and text), and ``make views`` runs it (0097ccd). The views of e651ec3 and aac03c9, which hold the same lines in two orders, sort to equal files at each corner. A file whose braces do not balance is refused. The committed views and ``full_r11e``'s built views were sorted with it, and ``signoff run signoff/wcp.toml --only rebuilt --out build/signoff/rebuilt`` in the clone then passed 4 of 4 (SIGNOFF PARTIAL, since only that check ran).

Release run on full_r11e
========================

``signoff run signoff/wcp.toml --release -j 5 --out build/signoff/release`` ran at commit 865ddf2 with a clean tree, on the layout and sorted views of ``full_r11e`` in its build folder. The clone was given the sign-off lock at the place where the project's own folder has it, so lock compared the locked files (2 of 2). It took 2 h 19 min, beside synthesis to detailed routing of run ``full_r12``. Verdict:

.. code-block:: text

   PASS  lock (2 of 2), rebuilt (4 of 4), size, placement, structure, design, grid, lvs (7 of 7), crossings, electrical,
         parasitics, corners, slack (42 of 42), coverage, bench, power, macros, exceptions, constrained, clocks, sdc,
         ir, equiv, routing (6 of 6), rtl, gatesim, drc (3 of 3), mutants, goals, record (17 of 17)
   figures: ... die_area_um2=53785 cell_area_um2=19440 power_mw=75.616 setup_slack_ns=0.023343 hold_slack_ns=0.007036 ...
   SIGNOFF PASS wcp: 30 passed; not applicable: frozen, antenna, levels, faults

Commit 865ddf2 is release 1.1. Its record check matched all 17 items of ``runs/signoff.csv`` as recorded from ``full_r11e``. The drc check ran its deck on 116 of the die's 580 windows, as in every run so far.

A second draw of DRC windows on the same layout, ``signoff run signoff/wcp.toml --only drc --seed 2 -j 3 --out build/signoff/drc_seed2``, ran the deck on another 116 of the 580 windows in 58 minutes, beside the detailed routing of ``full_r12``. It passed 3 of 3 items with 0 violations (93,842 markers in 19 rules that stock blocks break too, which the check does not judge). How many windows the two draws share was not established.

Run full_r12: the whole chain from an empty build folder
========================================================

Run ``full_r12`` is ``make signoff SIGNOFF_CORES=12 RUN=full_r12 SIGNOFF_FLAGS=--record`` at ``FLOW_THREADS=10`` in a fresh clone, with an empty build folder under /var/cache and the sign-off lock beside the clone as in the release run. It is the first run that goes from an empty folder through the ECO stage and the sorted views to the sign-off command and the own checks.

Its first start, at commit 865ddf2 beside the release run, was lost with its machine during the fourth pass of detailed routing. Up to that point its databases from global placement to shift repair were equal byte for byte to ``full_r11``'s, and its router had counted the same violations as ``full_r11``'s pass by pass. Nothing of it was kept.

It was started again at 16:51 UTC on a new machine, at commit 7a744c8, which differs from 865ddf2 only in the README and the run records. Synthesis to global route took 1 h 44 min with nothing large beside it (synthesis 9 min, floorplan and grid 4 min, global placement 36 min, detailed placement 3 min, scan stitching 2 min, the tree 6 min, repair 13 min, shift repair 4 min, global route 27 min). The global route stage reports 125,031 cells, 19,441.5 um2, 53.5% utilization and SLVT 1.6%. Detailed routing started at 18:35. Its first three passes counted 34,202, 6,355 and 4,727 violations.

The test command of the README, ``.ci/run`` with an empty HOME at ``FLOW_THREADS=4 SIGNOFF_CORES=4``, passed on the same machine in a clone of its own in 1 h 15 min, beside the first stages of ``full_r12``: model tests, the function checks (lock not applicable outside the project's folder), the flow through global placement with its constraint and floorplan checks, and ``signoff run --early`` (SIGNOFF PARTIAL; its one open item, the exceptions that match only after scan stitching, is the early row of ``signoff/pending``).

Run full_r12, detailed routing and after
----------------------------------------

Detailed routing ended at 21:17 with 0 violations after 19 passes (34,202, 6,355, 4,727, 269, 35, 25, 24, 24, then 3 or 4 until the last), 0 antenna violations, 2 h 32 min of router time within a stage of 2 h 42 min. The router reports a peak of 47,800 MB, with a 20 GB swap file under /var/cache.

- ECO stage (21:17 to 21:29): the edit session read -21.3 ps on the ``scan_en`` paths in shift, added 2 hold buffers and changed 4 nets; the router session routed the changed nets with 0 violations and 0 antenna violations. Shift hold with ``scan_en`` timed, extracted, in that session: +35.1, +18.0 and +6.0 ps at SS, TT and FF. The stage reports 125,033 cells and 19,441.7 um2, as in ``full_r11e``.
- Finish stage: core_clk setup +23.3 ps at SS extracted, cap_clk +365.0 and apb_clk +3,823.0 ps. Then GDS (21:32) and the three views (21:38). The views equal the committed ones of ``full_r11e`` byte for byte, sorting included, and so does the LEF.
- Sign-off (``signoff run signoff/wcp.toml -j 12 --record``), 54 minutes:

.. code-block:: text

   PASS  lock (2 of 2), rebuilt (4 of 4), size, structure, placement, design, grid, crossings, bench, lvs (7 of 7),
         electrical (13 of 13), parasitics, slack (42 of 42), corners, coverage, equiv, power, macros, exceptions (3 of 3),
         constrained, clocks (16 of 16), sdc, ir, rtl (6 of 6), routing (6 of 6), drc (3 of 3), gatesim, mutants, goals
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... die_area_um2=53785 cell_area_um2=19440 power_mw=75.616 setup_slack_ns=0.023343 hold_slack_ns=0.007036 ...
   SIGNOFF PASS wcp: 29 passed; not applicable: frozen, antenna, levels, faults, record

The renewed ``runs/signoff.csv`` equals the committed one, which ``full_r11e`` had written. The whole run took 5 h 42 min from the clone to the end of the sign-off step.

The own checks of the same make run, on its final database with extracted parasitics: ``block_reports`` hold PASS (+35.1, +18.4 and +7.0 ps at SS, TT and FF in each mode, ``scan_en`` timed), clocks FAIL on the four pending items (core_clk insertion 359.5 and skew 85.8 ps, scan_clk 413.7 and 97.7 ps, at SS), cells PASS; ``scan_shift`` PASS in 441 s (16 chains, 2,656 pattern bits each, ``scan_out`` low in all 32 samples with ``scan_mode`` low); ``reset_x`` PASS, and its self-test flagged ``m_axis_tvalid`` in 183 samples; ``check_floorplan --stage final`` 12 passed, 0 failed. The make target exited with status 2 on the clock report's misses, 6 h 1 min after it started, with 48.9 GB peak resident for the chain.

The final database has the same size as ``full_r11e``'s (223,880,793 bytes). The generated ``doc/reports.rst`` differs from ``full_r11e``'s only in its header, the excerpts (``excerpts_full_r12.rst``, ``make excerpts``) only in their run name and commit, and the layout picture ``layout_full_r12.png`` (``make layout-picture``) equals ``layout_full_r11e.png`` byte for byte.

Run full_r13: the record-register resets, the missed-trigger count and the shift constraints
============================================================================================

Commit d456871 changes the RTL and the shift constraints of the layout of release 1.1, so the block was laid out again from an empty build folder. Run ``full_r13`` is that layout: ``make gds views`` at ``FLOW_THREADS=10`` in a fresh clone at d456871 under /var/cache, with the sign-off lock beside the clone, then the sign-off command and the own checks at commit 1ef5382, which adds only the bench, the reset X check and documents.

Causes and fixes
----------------

- ``HARD``, ``PASSES``, ``CHOICE0`` and ``CHOICE1`` are loaded by the stitch selector on stages 1 and 3 of its start pulse and had no reset, so a read after a core reset gave the last record's values, and after power-up an unknown value. The three registers now take the selector's synchronous reset, whose clock gate is open while the core reset is asserted.
- The capture unit counted a trigger as missed while ``capture_enable`` was high and ``wait_trigger`` low. Control holds ``capture_enable`` one cycle past a ``DISARM``, so a trigger that met a ``DISARM`` was dropped and counted. A trigger is now counted only while the unit captures or while control holds the record (``record_active``).
- ``wcp_shift.sdc`` held ``scan_en`` at 1 by case analysis. OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so any timing of the delivered file left the registers behind the gates, their scan links and the ``scan_en`` net untimed, while the flow's own scripts lifted the case themselves. ``scan_en`` is now a shift input with the other inputs' budget and no case. The scripts no longer lift it. The shift repair before global route leaves ``scan_en`` out in its own session, since its buffer tree is built at global route, and the ECO stage repairs it on the routed wires.

Checks that fail before the fix
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - before (d456871^ or the previous shift SDC)
     - after
   * - bench, ``+test=control``, ``DISARM`` sweep
     - FAIL, ``MISSED`` reads 1 after ``CTRL`` 0x2 met a trigger 14.17 ns after its setup phase
     - PASS
   * - bench, ``+test=reset_core`` and ``+test=reset_sweep``
     - FAIL, ``HARD`` 0x9 and ``PASSES`` 0x16 after a core reset
     - PASS
   * - ``make reset-x``
     - FAIL, ``apb_prdata`` unknown on all 16 reads of the four registers
     - PASS
   * - ``make constraints``, shift, on the placed database of ``full_r13``
     - FAIL, 29,934 unconstrained endpoints (SI pins behind the clock gates)
     - PASS, 0 findings
   * - timed endpoints in shift, ``flow/count_endpoints.tcl`` on the final database of ``full_r13`` (SS, estimated wires)
     - 6,695 of 44,529
     - 45,386 of 66,718

The bench and reset X rows are from the RTL before d456871 in a clone with the new bench files. The same count gives 44,308 timed endpoints in func.

Flow
----

The chain took 2 h 18 min on this machine with nothing large beside it: synthesis 4 min (119,096 cells), floorplan and grid 5 min, global placement 22 min, detailed placement, scan stitching and the tree 4 min, repair 13 min, shift repair 2 min, global route 12 min (no overflow, core_clk setup -0.7 ps estimated on 2 endpoints), detailed routing 1 h 5 min and the ECO, finish, GDS and views 18 min. Detailed routing ended with 0 violations after 48 passes (34,931, 6,437, 5,081, 203, 23, 15, then 4 or fewer), 0 antenna violations and a router peak of 43.7 GB. The ECO's edit session read -33.7 ps of shift hold on 48 endpoints with ``scan_en`` timed, added 1 hold buffer and changed 2 nets. Its router session routed them with 0 violations and read +32.0, +17.6 and +5.2 ps at SS, TT and FF. The finish stage reads core_clk setup +18.7 ps at SS extracted, cap_clk +368.9 and apb_clk +3,841.0 ps.

The die and the LEF are unchanged. The Liberty views differ from release 1.1's in their figures and are committed from this run.

The tree stage printed ``core_clock has 15281 gated registers and 0 free subtrees, so nothing is padded``. On ``full_r10`` to ``full_r12`` it found a subtree of 2,714 free registers at the core_clk root and padded it. Here the free registers share their first-level subtrees with gated ones, so their padding did not apply, and the earliest core_clk sink is a free register of the output buffer (245.2 ps at SS). core_clk skew at SS rose from 85.8 to 103.0 ps. Clock work is outside this change, and the row in ``signoff/pending`` gives the new figures.

Sign-off and own checks
-----------------------

``signoff run signoff/wcp.toml -j 11 --record`` at 1ef5382 took 34 minutes:

.. code-block:: text

   PASS  lock (2 of 2), rebuilt (4 of 4), size, structure, placement, design, grid, bench, lvs (7 of 7),
         electrical (13 of 13), parasitics, slack (42 of 42), corners, coverage, equiv, power, macros,
         exceptions (3 of 3), constrained, clocks (16 of 16), sdc, ir, rtl, routing (6 of 6), drc (3 of 3),
         gatesim, mutants, goals
   FAIL  crossings    8 of 9 items passed
         fail unlisted/shift: 14 crossings with no [[crossing]] entry: apb_presetn (asynchronous) to
         u_apb_reset_sync.release_stage[1] (scan_clk), cap_rst_n (asynchronous) to ...
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=19517 power_mw=75.56 setup_slack_ns=0.018683 hold_slack_ns=0.005316
         timed_endpoints=89694 exceptions=20 excepted_endpoints=21919 ...
   SIGNOFF FAIL wcp (not signed off): 28 passed; failed: crossings

With ``scan_en`` held at 1, the crossing check of the shift mode found no path from the reset ports. With ``scan_en`` free it finds each reset port reaching the asynchronous stages of its synchronizers, which ``scan_clk`` clocks in shift. That is the reset scheme already listed for func, so the entry now names both modes, with the reason. ``signoff run --only crossings`` then passed 9 of 9.

Against release 1.1's record, timed endpoints rose from 67,373 to 89,694 (both modes), the exceptions fell from 21 to 20 (the case on ``scan_en``), setup slack went from +23.3 to +18.7 ps and hold slack at FF from +7.0 to +5.3 ps. The sign-off clock slew is 56.8 ps at TT over the register clock pins, against the limit of 60 ps.

The own checks on the same database: ``block_reports`` hold PASS (+32.0, +18.5 and +5.3 ps at SS, TT and FF in each mode, 44,259 endpoints in func and 45,372 in shift), clocks FAIL on the four pending items, cells PASS (SLVT 1.52%, utilization 53.67%); ``scan_shift`` PASS in 252 s (16 chains of 1,322 and 1,323 flops, 2,662 pattern bits each, ``scan_out`` low in all 32 samples with ``scan_mode`` low); ``reset_x`` PASS, and its two self-tests flagged ``m_axis_tvalid`` in 183 samples and ``apb_prdata`` in 4; ``check_floorplan --stage final`` 12 passed, 0 failed. Hold buffers are 7,390 cells and 754.14 um2, 3.86% of the standard-cell area.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (SS, extracted unless named)
     - ``full_r12`` (release 1.1's layout)
     - ``full_r13``
   * - core_clk setup
     - +23.3 ps
     - +18.7 ps
   * - hold at FF, sign-off
     - +7.0 ps
     - +5.3 ps
   * - core_clk insertion and skew
     - 359.5 and 85.8 ps
     - 357.2 and 103.0 ps
   * - scan_clk insertion and skew
     - 413.7 and 97.7 ps
     - 397.9 and 103.0 ps
   * - cap_clk insertion and skew
     - 240.3 and 45.8 ps
     - 215.2 and 27.6 ps
   * - standard cells, area
     - 125,001, 19,439.8 um2
     - 125,642, 19,517.0 um2
   * - hold buffers
     - 7,046 cells, 3.70%
     - 7,390 cells, 3.86%
   * - power, IR drop
     - 75.6 mW, 1.77%
     - 75.6 mW, 1.77%

The excerpts are in ``excerpts_full_r13.rst`` (``make excerpts``), the layout picture is ``layout_full_r13.png`` (``make layout-picture``), and ``doc/reports.rst``, the area account of the specification and the clock and chain tables of the integration notes are generated from this run.

Release run on full_r13
-----------------------

``signoff run signoff/wcp.toml --release -j 11 --out build/signoff/release`` ran at commit 15afb11 with a clean tree, on the layout and views of ``full_r13`` in its build folder, with the sign-off lock beside the clone. It took 38 minutes, beside the README's test command in a clone of its own:

.. code-block:: text

   PASS  lock (2 of 2), rebuilt (4 of 4), size, placement, structure, design, grid, bench, crossings (9 of 9),
         lvs (7 of 7), parasitics, electrical (13 of 13), corners, slack (42 of 42), coverage, equiv, power,
         exceptions (3 of 3), constrained, clocks (16 of 16), sdc, macros, ir, routing (6 of 6), rtl (6 of 6),
         drc (3 of 3), mutants, gatesim, goals, record (17 of 17)
   figures: ... cell_area_um2=19517 power_mw=75.56 setup_slack_ns=0.018683 hold_slack_ns=0.005316 timed_endpoints=89694 ...
   SIGNOFF PASS wcp: 30 passed; not applicable: frozen, antenna, levels, faults

Commit 15afb11 is release 1.2. The drc check ran its deck on 116 of the die's 580 windows.

The README's test command, ``.ci/run`` with an empty HOME at ``FLOW_THREADS=4 SIGNOFF_CORES=3``, passed at 15afb11 in a clone of its own in 49 minutes, beside the release run. Its constraint check read both modes' SDC as delivered with 0 findings, and its early sign-off run left open only the early row of ``signoff/pending``.
