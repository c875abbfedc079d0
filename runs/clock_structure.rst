===============
Clock structure
===============

The clock trees of run ``full_r5`` missed their targets by a wide margin: core_clk insertion 465 ps and skew 137 ps at SS on the routed block, cap_clk and apb_clk 507 ps after the alignment delay on their roots, and scan_clk 713 ps over the three trees with 248 ps of skew. Its trace put the five engine clock gates deep in the core tree (ICGx1 at 296 ps), so gated registers came about 100 ps after free ones. This record follows the tree stage through the attempts of this pass. Figures at the tree stage are from placement parasitics with the clock wires estimated on M5, at SS, from ``::clock_arrival::latencies`` over every register and macro clock pin.

Runs ``full_r8a`` and ``full_r8b`` took the scan and tree stages on the placement of ``full_r8`` (the 53% outline, synthesis before the register-name change). Run ``full_r9`` is the pass from synthesis with every change below.

Changes
=======

Each engine gate is cloned per placement cluster of at most 20 registers, found by bisecting the cluster along its longer side, and each clone drives its cluster directly. A macro takes a clone of its own beside its clock pins, so each SRAM's clock comes from the gate that clocks its read register (finding C1). The five gates became 1,033 clones of ICGx4 in SLVT, each with the gate's own enable and test enable.

The cap_clk and apb_clk roots lost their alignment delay, so each functional tree keeps its own shortest insertion. scan_clk reaches the three clock muxes over branches of BUFx12f. The branch to the cap_clk mux on the south edge is a trunk of three buffers at 60 um spacing, and the shorter branches are padded with the same buffer, ahead of the muxes, until the three trees' mean scan_clk arrivals agree within 8 ps (finding R9 and C2). scan_clk takes the lowest place on the west edge.

Clock wires are estimated and routed on M5 to M7. Every scan chain now starts and ends on a core_clk flop beside the west scan pins, with a lockup latch where it first leaves the core_clk tree (finding C4).

Attempts at the tree stage
==========================

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - core_clk earliest, mean, latest (ps)
     - cap_clk earliest, latest (ps)
     - cells after the tree
   * - ``full_r8a``
     - clones, with the tree builder's own trees below each clone
     - 352.6, 374.6, 403.3
     - 172.3, 211.0
     - 121,473
   * - ``full_r8b``
     - clones drive their registers; trees for the three roots only, leaf clusters of 30 within 50 um
     - 310.2, 345.3, 391.7
     - 172.5, 212.5
     - 117,418
   * - ``full_r9``
     - as ``full_r8b``, with the clock muxes fixed beside their ports
     - 289.5, 343.6, 401.9
     - 190.9, 226.1
     - 116,965
   * - ``full_r9``, not kept
     - each clone moved up to the input of the leaf buffer that drove it
     - 289.5, 347.1, 411.6
     - 190.9, 226.1
     - 116,707

The trace of the latest core_clk sink in ``full_r8a`` showed the two costs that ``full_r8b`` removed. The tree builder gave every clone a tree of its own (two levels of BUFx16f, 33 ps) and balanced them with 63 delay buffers. It also moved the core_clk mux from its port to the centre of its sinks, so that the port's driving cell drove 26.6 fF over 140 um (74.6 ps):

.. code-block:: text

     1   26.6   77.0   74.6  963.5 ^ core_clk (in)
     2    9.4   53.3   48.1 1011.5 ^ _208186_/Y (AO21x2_ASAP7_75t_SL)
     ...
     1    2.0   11.1   17.2 1229.4 ^ u_gate_forward.u_cell_clone_83/GCLK (ICGx4_ASAP7_75t_SL)
     2    4.0    9.7   16.2 1245.6 ^ clkbuf_0_forward_clock_clone_83/Y (BUFx16f_ASAP7_75t_SL)
    10    5.3   10.5   16.4 1262.0 ^ clkbuf_1_0__f_forward_clock_clone_83/Y (BUFx16f_ASAP7_75t_SL)

With the muxes fixed at their ports, the earliest core_clk sinks came 20 ps earlier, but the trunk from the west edge to the centre of the sinks now lies behind the mux, and the mean did not move. The core tree is bimodal: about 2,000 sinks arrive at 280 to 320 ps, and 14,100 of the gated ones at 340 to 360 ps, since a clone sits where a free register's leaf buffer sits but adds its own delay below it. Moving each clone up one level made the level above slower by its load and the mean later, so that attempt was dropped.

In shift, the mean scan_clk arrival before padding was 368.4 ps over the core tree, 317.7 ps over the cap_clk tree and 113.2 ps over the apb_clk tree. The padding added 1, 5 and 20 buffers and brought the three means to 385.0, 389.6 and 385.0 ps.

Run full_r9 after the tree
==========================

The shift hold repair stage found -83.9 ps (TNS -1,319.9 ps) at the start and left +15.0 ps with 49 hold buffers. Global routing had no overflow, with clock wires on M5 and M6 (1.99% and 7.24% of those layers), and core_clk setup at SS was -0.6 ps on 3 endpoints from the global-route estimates. Detailed routing ended with 0 violations. The whole chain from the tree stage took 3 h 2 min at 10 threads, with a peak of 44.8 GB in detailed routing. The finish stage first stopped on its own SPEF (STA-1670), because the pad buffers were named after the whole table of pad counts, with spaces. The tree stage now names them by their count (commit 7f6c116), and the 26 cells and nets of the routed database were renamed to those names before the finish stage ran again. On the finished block, with parasitics extracted by the platform's rules, core_clk setup at SS is +22.1 ps, cap_clk +371.5 ps and apb_clk +3,825.9 ps, and the worst func hold at SS is +37.4 ps (``final_timing.rpt`` and ``final_hold.rpt`` of the finish stage). The clock report, the hold report at three corners and the full sign-off on this layout were not run before landing.
