=============
Design review
=============

The plan was reviewed before design work by working concrete cases through it. A second review of the plan added the cases S1 to S4. Each finding below was accepted and the plan fixed. The last column names the test or run that covers it, and its state on the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 25 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The correction FIR's look-back and look-ahead at a pass edge came from the neighbouring pass, so outputs 192b+190 to 192b+192 were wrong at every block edge. Feeding guard samples serially would cost 3 cycles a pass.
     - high
     - The FIR delay line is loaded in parallel at each pass start from the adjacent SRAM words, with zeros outside the record.
     - bench case step65 (65-tap kernel with its last tap set, steps at 192b+192), checked beat by beat against the model, which corrects the whole record before overlap-save; the assertion on the FIR contents at pass start is not yet written
   * - R2
     - A smoothing rule forced block 5 of a two-lobe pulse onto channel 1 although it was clean on channel 0.
     - high
     - Rule dropped. A block more sensitive than both neighbours runs the left neighbour's channel, its own, then the right neighbour's, at most 43 passes a record, with one 64-entry buffer.
     - bench case choice (two lobes, block 5 on channel 0 with fades at 960 to 1023 and 1088 to 1151; block 5 between channels 1 and 2) and passes43 (record_cycles at most 12,500); model test test_schedule_cases
   * - R3
     - Zeros inserted before offset removal became an fs/4 tone and a step in outputs 0 to 63, and block 21's window wrapped to segments 0 and 1.
     - medium
     - Offset-removed samples outside the record and corrected samples before 0 are zero, segments past the record are unflagged, no index wraps.
     - bench case ends (flat record at the offset codes gives all-zero output; channel 0 saturated only in segments 0 and 1 puts block 21 on channel 0); model test test_flat_record_at_offset_codes_is_zero
   * - R4
     - The 4 KB APB space could not hold 1,024 kernel bins and the rest of the registers.
     - low
     - Kernel bins through an indirect window with auto-increment.
     - bench run control (all 1,024 bins and every coefficient register written and read back)
   * - R5
     - A stall closed the read-data registers' gates while the SRAM clocked on with its enable low, so one bin and one sample per delay stage were lost.
     - high
     - Each SRAM the engine reads is clocked behind the same gate as its read-data register. The output buffer, slice and stall registers stay on the free clock.
     - bench run backpressure (tready low for 1, 2, 17, 30 and 300 cycles inside passes, then random), every beat checked; the gate-level run and an assertion that no read-data register loads X are not yet run
   * - R6
     - Synchronous reset behind a closed gate left gated registers at X or stale after power-up or a stall.
     - high
     - The gate wrapper's enable is forced while the synchronized core reset is asserted, and the minimum reset length counts the gated leaves.
     - bench run reset_core (core reset during capture, processing and output, then a full record) and the four-state simulation ``make reset-x``, which found ``m_axis_tlast`` unknown after every reset until the output slice reset it and loaded it only with a valid head entry; a core reset during a stall is not yet run
   * - R7
     - apb_irq driven from core_clk missed the 5.5 ns output budget by about 5.8 ns.
     - medium
     - The interrupt level is synchronized into apb_clk and apb_irq comes from an apb_clk flop.
     - apb_irq leaves an apb_clk flop behind wcp_sync; its 5.5 ns output budget is in the SDC and passed the early sign-off run; slack at SS after routing not yet measured
   * - R8
     - cap_rst_n alone mid-record spliced two records with no error.
     - medium
     - A cap_clk reset during a capture aborts the record, clears the flags, sets IRQ_STATUS.ABORT and returns to idle.
     - bench runs reset_cap and reset_sweep (cap_rst_n at beats 0, 1, 300 and 511 and swept across pointer updates, then a full record)
   * - R9
     - In shift, the three trees form one scan_clk domain whose skew was near 200 ps when each was balanced alone.
     - medium
     - The three trees are built to one insertion target and measured from scan_clk too.
     - clock report of ``scripts/block_reports.py`` in shift at SS, TT and FF on the routed block. Still open: on run full_r10 scan_clk spreads over 97.7 ps at SS (62.3 at TT, 54.8 at FF) across the three trees against 80, down from 248 ps in full_r5, with the alignment on the scan_clk branches ahead of the muxes and the trees' mean arrivals padded to within 8 ps at the tree stage (see C2). On run full_r15 it is 80.1 ps at SS (55.5 at TT, 51.7 at FF), from the earliest core_clk register to the latest apb_clk register; 103.0 ps at SS on full_r13
   * - R10
     - A slice driven only by a registered tready held each beat for two handshakes, 2,048 beats a record.
     - high
     - tready drives the slice's load enables directly; only the buffer level and stall use a registered copy.
     - bench runs with tready high and random, 1,024 beats a record against the model; AXI4-Stream hold assertion in the bench
   * - R11
     - The standard-cell estimate was too low: about 15,000 flops and 35 multipliers come to about 10,000 um2, so the core is about 226 x 151 um.
     - low
     - Estimate corrected; the floorplan scripts derive every position from the core size, refitted from the measured area.
     - synthesis report (16,231 um2 of standard cells at TAPS 3, so the core is 290.1 x 193.3 um) and the floorplan check on the placed design
   * - C1
     - A capture SRAM or the kernel SRAM on an engine gate, or on a clone of it, gets no edge while the engine is idle, so capture writes and kernel writes over APB are lost unless the gate's enable covers them.
     - high
     - A gate's enable covers every access of the SRAMs behind it, writes included, and each clone takes its gate's enable.
     - each clone in ``flow/cts.tcl`` connects the enable and test-enable nets of its gate; sign-off gatesim runs the bench on the final netlist with the 1,033 clones and passes 24 of 24 items on runs full_r9 and full_r10
   * - C2
     - scan_clk insertion is the largest branch-plus-tree sum, and the branch to the cap_clk mux on the south edge cost about 206 ps at SS.
     - medium
     - The cap_clk branch is a buffered trunk, scan_clk takes the lowest west place, and all branches use the same buffer.
     - the clock report in shift on the routed block of run full_r10 (``doc/reports.rst``): scan_clk insertion 413.7 ps at SS (worse edge), 310.4 at TT and 270.1 at FF, skew 97.7, 62.3 and 54.8 ps; the three branches are built from BUFx12f in SLVT on M5 to M7 and their tree-stage trace is in ``runs/closure.rst``. Still open at SS: insertion 397.3 ps and skew 80.1 ps on run full_r15, latest at the apb_clk tree (397.9 and 103.0 ps on full_r13)
   * - C3
     - A gate one or two levels below the root loses 200 ps or more of the enable check, and free-to-gated paths lose common clock path.
     - medium
     - Gates are cloned per placement cluster, one level above their registers, in ICGx4.
     - 1,033 clones in runs full_r9 and full_r10; core_clk setup at SS -89.5 ps after the tree in full_r5, +22.1 ps (full_r9) and +23.3 ps (full_r10) routed and extracted. The free registers arrived 39 ps before the gated ones in full_r9; full_r10 pads their subtree to the gated mean, and core_clk skew at SS fell from 105.3 to 85.8 ps (``runs/closure.rst``). On run full_r13 the tree stage looked for such a subtree only among the root's own loads, found none under the root's single repeater, and core_clk skew at SS rose to 103.0 ps. From run full_r14 the stage searches each tree down to the highest subtrees with no gate (one subtree of 2,699 registers, 3 pads), and from full_r15 the tree stage builds each macro's gate clone as ICGx6p67DC: core_clk insertion 348.9 ps and skew 65.8 ps at SS, setup +20.6 ps
   * - C4
     - scan_in into cap-tree chain heads missed hold by 157 ps.
     - high
     - Every chain starts and ends in the core_clk tree beside the west scan pins, and the remaining scan port paths get hold buffers.
     - chain ends in ``flow/scan.tcl`` and the shift hold repair stage. On run full_r10: sign-off slack passes in shift at SS, TT and FF, and the scan shift simulation of the final netlist passes. The own hold report, which also times scan_en as a shift input, found 20 SE pins beside the west scan pins 21.2 ps short at SS (20.8 at TT, 19.2 at FF). On run full_r11e the ECO stage adds two hold buffers on scan_en after routing, and the own hold report passes in shift at +35.1, +18.4 and +7.0 ps at SS, TT and FF, with the scan shift simulation passing on its final netlist. From run full_r13 the delivered shift constraints time scan_en themselves: sign-off slack passes in shift at every corner (+5.3 ps at FF), and the own hold report reads +32.0, +18.5 and +5.3 ps; on run full_r15 it reads +28.3, +16.0 and +6.9 ps
   * - S1
     - A reset synchronizer's output fell asynchronously and reached clock-gate enables and SRAM write controls inside their setup window, so the kernel SRAM could lose a word.
     - high
     - Each synchronizer's output passes two plain flops in its domain, so assertion and release are both synchronous; minimum reset lengths cover the longer chain.
     - wcp_reset_sync (two asynchronous stages, two plain flops); bench run reset_core, whose records after each core reset use the kernels loaded before it
   * - S2
     - The kernel's allowed impulse response was not stated; a two-sided response broke the last outputs of every block while the model agreed with the RTL.
     - high
     - The specification requires the response to lie in taps 0 to 64 and states the time reference. The model is checked against direct linear convolution.
     - model tests test_overlap_save_equals_linear_convolution and test_two_sided_kernel_breaks_block_ends
   * - S3
     - Only kernel writes were refused while processing, so kernel reads took the engine's port and calibration writes changed a record in flight.
     - medium
     - Kernel reads and writes and writes to ATT, OFFSET, GAIN and COEF are refused with PSLVERR while busy.
     - bench run control (each refused access while busy, record unchanged)
   * - S4
     - Triggers during processing never reached the counter, since beats entered the FIFO only while armed.
     - medium
     - The FIFO accepts beats while armed, capturing or processing; the core drains them and counts their triggers.
     - bench run control (trigger while processing counted in MISSED)
