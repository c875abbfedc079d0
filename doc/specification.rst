==========================
Wiarton-WCP specification
==========================

Wiarton-WCP is the waveform capture and deconvolution processor of a laser pulse-shape digitizer. Four 5 GS/s channels see the same pulse at 0, 10, 20 and 30 dB of attenuation. Each comes from a four-way interleaved 8-bit converter, and all four arrive on one 256-bit capture bus with valid, trigger and a forwarded clock. The block is one flat ASAP7 level named ``wcp``, with nine SRAMs, closed at 1.125 GHz in every mode and corner. What is seen at the ports and in the registers is given in the interface document, and the arithmetic below defines every output bit.

Record flow
===========

A record is 4,096 samples per channel, captured into four 256x128 SRAMs (one per channel, 16 samples a word, sample n of a channel in word n div 16, byte n mod 16). The capture unit sets one saturation flag per channel and 64-sample segment, 256 flags in all. A sample of -128 or +127 is saturated.

Processing runs overlap-save over 22 blocks. Block b covers samples 192b-64 to 192b+191 (its window, four segments 3b-1 to 3b+2) and produces output samples 192b to 192b+191. Block 21 produces only samples 4032 to 4095. For each block the stitch unit chooses a channel and runs one or more passes of 256 samples through correction, forward transform, kernel multiply and inverse transform. The engine takes one sample a cycle with no idle cycle between the passes of a record, so a record of at most 43 passes needs 11,008 cycles plus the pipeline latency, against 12,500 cycles from capture end to the last beat with ``m_axis_tready`` held high.

Channel choice
--------------

Channel 0 is the most sensitive, channel 3 the least. A segment outside 0 to 63 is unflagged.

- The choice ``C(b)`` is the lowest channel with no flag in the window of block b, or channel 3 when every channel is flagged there.
- At a boundary between blocks b and b+1 with ``C(b) != C(b+1)``, the block with the lower (more sensitive) choice is the *fading* block. Let ``o`` be the other block's choice. If channel ``o`` has no flag in the fading block's window, the fading block is also run on channel ``o`` and its 64 outputs next to the boundary cross-fade from one channel to the other. Otherwise the switch is hard: no extra pass is run, each block keeps its own channel, and ``HARD`` counts the boundary.
- Passes of block b run in this order: the left neighbour's channel when b fades at its start, then ``C(b)``, then the right neighbour's channel when b fades at its end. Block 21 never fades at its end, since its last 128 outputs lie past the record.

Each pass is 256 corrected samples of the block's window on one channel. The stitch unit keeps pass outputs 64 to 255 (samples 192b to 192b+191):

- left pass (role 1): keeps outputs 64 to 127 in the cross-fade buffer;
- own pass (role 0): outputs 64 to 127 are faded with the buffer when the block fades at its start, outputs 128 to 191 pass straight, outputs 192 to 255 go to the buffer when the block fades at its end and out straight otherwise;
- right pass (role 2): outputs 192 to 255 are faded with the buffer.

Block 21's own pass sends only its outputs 64 to 127. The buffer is 64 entries of one scaled 16-bit sample.

Arithmetic
==========

Every operation is on two's-complement integers. ``rnd(v, s)`` is ``(v + 2^(s-1)) >> s`` with an arithmetic (flooring) shift. ``clamp16(v)`` limits v to -32768 to 32767. The reference model in model/ implements this section exactly and is the tie-breaker for any reading of it.

Correction
----------

For channel c, raw sample ``x[m]`` (8 bits), phase ``p(m) = m mod 4``, TAPS taps and centre ``K = (TAPS-1) div 2``:

- ``u[m] = x[m] - OFFSET[c][p(m)]`` for m in 0 to 4095, and ``u[m] = 0`` outside (9 bits).
- ``w[n] = rnd(sum over k of COEF[c][p(n)][k] * u[n+k-K], 10)`` for k from 0 to TAPS-1 (13 bits; with TAPS = 4, taps reach ``u[n-1]`` to ``u[n+2]``).
- ``y[n] = rnd(w[n] * GAIN[c][p(n)], 10)`` for n from 0, and ``y[n] = 0`` for n below 0 (15 bits, never more than 12,237 in magnitude).

The offset is removed per input phase, the timing-skew filter and the gain act per output phase. The FIR delay line of each pass is loaded at the pass start with the TAPS-1 neighbouring samples of the window, so a pass needs no extra cycles.

Forward transform
-----------------

A 256-point DFT ``X[k] = sum y[n] W^(nk)``, ``W = exp(-2 pi j / 256)``, computed as radix-2^2 decimation in frequency with no scaling. Twiddles are ``T[m] = (floor(16384 cos(2 pi m/256) + 0.5), floor(-16384 sin(2 pi m/256) + 0.5))``. A complex product ``(a + jb)(c + jd)`` is ``(rnd(ac - bd, 14), rnd(ad + bc, 14))``.

The transform of length N (256, 64, 16, 4) on a sequence ``x`` is, for every n from 0 to N/4-1, with ``a_q = x[n + qN/4]``:

- first stage: ``e0 = a0 + a2``, ``e1 = a0 - a2``, ``f0 = a1 + a3``, ``f1 = a1 - a3``;
- second stage: ``b0 = e0 + f0``, ``b2 = e0 - f0``, ``b1 = e1 - j f1``, ``b3 = e1 + j f1``;
- twiddle (N above 4): ``b_k[n] = b_k[n] * T[nk 256/N]``, rounded as above;
- ``X[4m + k]`` is bin m of the transform of length N/4 of ``b_k``.

The input is real. After s stages every component is at most ``2^(14+s)`` in magnitude, so 16+s bits hold it, 24 bits at the output. The output leaves in bit-reversed order: the sample at position t of a pass is bin ``bitrev8(t)``.

Kernel multiply
---------------

``Z[k] = X[k] * H_c[k]``, with the complex product rounded as above and ``H_c[k]`` the kernel bin k of the pass's channel (16-bit parts, 14 fraction bits). The kernel SRAM is read at bin ``bitrev8(t)``. For the output to equal the linear convolution of y with the kernel's impulse response h (``H_c = DFT(h)``, scaled by 16384), h must be zero outside taps 0 to 64. Output sample n then depends on ``y[n-64]`` to ``y[n]``, and the kernel's own delay shifts the output's time reference by that delay. Since every corrected sample is at most 12,237 in magnitude, every bin is at most 256 x 12,237 in modulus and every product component stays below 6.3 x 10^6, so 24 bits hold Z with no saturation.

Inverse transform
-----------------

A 256-point inverse DFT with a scale of 1/2 in every stage (1/256 overall), radix-2^2 decimation in time, bit-reversed input and natural output. Twiddles are the conjugates ``T*[m]``. The transform of length N on a sequence ``Z`` is: for q from 0 to 3, ``z_q`` is the transform of length N/4 of ``Z[4i + q]`` (i from 0 to N/4-1); then for every n from 0 to N/4-1:

- twiddle (N above 4): ``c_q = z_q[n] * T*[nq 256/N]``, rounded as above; for N = 4, ``c_q = z_q[0]``;
- first stage: ``e0 = rnd(c0 + c2, 1)``, ``e1 = rnd(c0 - c2, 1)``, ``f0 = rnd(c1 + c3, 1)``, ``f1 = rnd(c1 - c3, 1)``;
- second stage: ``x[n] = rnd(e0 + f0, 1)``, ``x[n + N/2] = rnd(e0 - f0, 1)``, ``x[n + N/4] = rnd(e1 + j f1, 1)``, ``x[n + 3N/4] = rnd(e1 - j f1, 1)``.

``rnd(., 1)`` applies to each component. Every component stays below 2^24 in magnitude, so 25 bits hold it. The output sample r at position t of a pass is the real part of ``x[t]``. The imaginary part is dropped.

Stitch
------

- Scaling: ``s = clamp16(rnd(r * ATT[c], 6))`` for the pass's channel c.
- Cross-fade over the 64 samples of a fading region, j from 0 (oldest) to 63, from channel F (the channel of the block before the boundary) to channel T: ``out = (sF (64-j) + sT j + 32) >> 6``.
- Packing: four samples a beat, the oldest in bits 15 to 0, 1,024 beats a record.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - unit (instance)
     - clock
     - function
   * - capture (``u_capture``)
     - cap_clk, core_clk
     - input registers with no logic ahead, asynchronous FIFO of 8 x 257 bits (256 data bits and the trigger) with Gray pointers, trigger and record control, word pairing, capture SRAM writes, saturation flags
   * - correction (``u_correction``)
     - core_clk, gated
     - window reader from the capture SRAMs, offset, FIR of TAPS taps with parallel load at each pass start, gain
   * - forward transform (``u_forward``)
     - core_clk, gated
     - 256-point radix-2^2 single-path delay feedback, decimation in frequency; delay-128 and delay-64 stages in two-port SRAMs, delay 32 to 1 in flops
   * - kernel multiply (``u_multiply``)
     - core_clk, gated
     - kernel SRAM, bit-reversed bin read, complex multiply, saturation, kernel window read-modify-write for APB
   * - inverse transform (``u_inverse``)
     - core_clk, gated
     - 256-point radix-2^2 single-path delay feedback, decimation in time, bit-reversed in and natural out; delay 1 to 32 in flops, delay-64 and delay-128 stages in two-port SRAMs
   * - stitch (``u_stitch``)
     - core_clk, gated input, free output
     - selector, pass sequencer, scaling, cross-fade buffer, clamp, packing, output buffer, stall registers, AXI4-Stream register slice
   * - control (``u_control``)
     - apb_clk, core_clk
     - APB slave, four-phase bridge into core_clk, registers, kernel window, interrupt, reset synchronizers

TAPS is the sizing parameter of the correction unit (3 to 6). It sets 4 x 4 x TAPS coefficient registers and TAPS multipliers and never the throughput.

Engine stream
-------------

The units from correction to stitch pass samples on one stream form: ``valid``, ``first`` (first sample of a pass), ``tag[10:0]`` and the data. The tag is constant within a pass and valid with every sample: bits 1:0 channel, bits 6:2 block, bits 8:7 role (0 own, 1 left, 2 right), bit 9 fade at the block start, bit 10 fade at the block end. Each unit has a fixed latency and no flow control: the whole engine stops together by its clock gates. The stitch unit's sequencer issues one pass command (``valid``, ``ready``, tag) per pass to the correction unit.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 24 10 22 44

   * - instance
     - macro
     - word
     - access
   * - ``u_capture.u_sram_ch0`` to ``_ch3``
     - fakeram_256x128
     - 16 samples of one channel
     - written by capture, read by correction, clocked by the correction gate
   * - ``u_multiply.u_kernel_sram``
     - fakeram_256x128
     - bin k of channels 0 to 3, channel c in bits 32c+31 to 32c
     - read by the engine every cycle of a pass, read-modify-write by the kernel window when not busy
   * - ``u_forward.u_delay128``, ``u_inverse.u_delay128``
     - fakeregfile_128x64
     - one complex sample
     - delay-128 stage, read address leads write address
   * - ``u_forward.u_delay64``, ``u_inverse.u_delay64``
     - fakeregfile_64x64
     - one complex sample
     - delay-64 stage, read address leads write address

Each macro sits behind a wrapper (``wcp_sram_256x128``, ``wcp_sram_128x64``, ``wcp_sram_64x64``) whose macro instance is ``u_macro``. The kit ships no two-port model with the macro's ports, so the project keeps its own models of all three macros in models/. Read data is taken into a register on the clock edge after the read and never used later, because a macro's output is undefined while it is not enabled. Every SRAM that the engine reads is clocked by the same clock gate as the register that takes its read data, so a stall freezes both.

Clocks, resets and gating
=========================

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 56

   * - clock
     - period
     - source
     - domain
   * - core_clk
     - 888.9 ps
     - chip PLL, west
     - everything but the items below
   * - cap_clk
     - 1.6 ns
     - forwarded, south
     - input registers, FIFO write side, capture reset synchronizer
   * - apb_clk
     - 10 ns
     - control fabric, west
     - APB slave, bridge APB side, interrupt output
   * - scan_clk
     - 10 ns
     - test controller, west
     - all three trees in shift

Each tree root has a clock mux wrapper (``wcp_clock_mux``) that selects ``scan_clk`` when ``scan_mode`` is high. Clock gates are integrated cells behind ``wcp_clock_gate``, with the test enable on ``scan_en``. Each engine unit has its own gate (``u_gate_correction``, ``u_gate_forward``, ``u_gate_multiply``, ``u_gate_inverse``, ``u_gate_stitch``). A gate is open while the core reset is asserted, and otherwise while a record is being captured or processed and the unit's stall copy is low. The multiply unit's gate also opens for a kernel window access.

Each reset port is synchronized in its own domain by ``wcp_reset_sync``: two flops with asynchronous reset, then two plain flops, whose last output is the domain's synchronous reset. Assertion and release both reach the logic in step with the clock, so no reset edge falls inside a clock gate's enable window or between a write enable and its address. Copies go to the other domains that the reset must clear, each through its own ``wcp_reset_sync`` in that domain:

- ``core_rst_n`` to cap_clk (FIFO write side) and apb_clk (bridge APB side);
- ``cap_rst_n`` to core_clk (FIFO read side and capture abort);
- ``apb_presetn`` to core_clk (bridge core side).

A domain sees its reset 2 cycles after assertion and leaves it 4 cycles after release, so the minimum lengths of the interface document (8 cycles of the slowest clock reached) cover every synchronizer with margin. Functional flops have a synchronous reset or none, because the kit's scan flops have no asynchronous reset. Only the first two stages of each reset synchronizer have one.

Crossings are the FIFO pointers (two-flop ``wcp_sync``), the FIFO words (qualified by the synchronized write pointer), the capture enable level into cap_clk, the bridge's request and acknowledge levels with held address, data and response, the interrupt level into apb_clk, and the reset copies. No other signal crosses.

Output stall
------------

``m_axis_tready`` drives the load enables of the output register slice directly. A registered copy feeds the output buffer's level. When the buffer reaches its high mark, a registered stall, one copy per gate, closes the engine's clock gates from correction to the stitch unit's input, with the SRAMs behind them. The output buffer, the register slice and the stall registers stay on the free clock, so the buffer drains while the engine waits. The buffer holds the samples that the engine delivers after the high mark is reached. With ``m_axis_tready`` high the engine never stalls.

Floorplan
=========

The core is sized for 53% utilization (standard cells, taps and macros over the core) in a 1.5:1 rectangle. The macros are 5 x 1,404.5 um2 (16.72 x 84.0 um), 2 x 280.9 um2 (8.36 x 33.6 um) and 2 x 234.1 um2 (8.36 x 28.0 um), 8,052 um2 in all. The floorplan and pin scripts derive every position from the core size, which follows the measured area of the placed design.

Data flows from south to north. The cap_clk input registers and the FIFO storage lie in a band along the south edge, under their pins, channel c's pins in the c-th quarter of the edge from the west. The four capture SRAMs stand in two pairs at the west and east sides of the southern half, flush with the core edge, pins facing the centre, with the capture writer and the correction unit between them. The forward transform and its delay SRAMs sit in the middle, the kernel SRAM and multiply above them, and the inverse transform with its delay SRAMs in the northern part. The stitch unit and the output slice sit along the north edge under the ``m_axis_*`` pins. The control unit sits along the west edge under the APB, clock and scan pins. Channels in front of macro pin edges carry soft blockages.

Signals route on M1 to M7. Standard-cell rails are on M1 and M2, and the grid's straps on M8 (horizontal) and M9 (vertical), tied down to the rails and to the macros' M4 pins by via stacks. The static drop stays under 3% of the supply on each of VDD and VSS, with 4 mW for each 256x128 macro and 2 mW for each two-port macro.

Timing
======

Setup is met at SS (0.63 V, 100 C) with extracted parasitics, 5% OCV on cells and nets, 10% on the macros (typical view only) and a setup uncertainty of 3% of each period. Hold is met at SS, TT and FF in both modes with 8 ps uncertainty. The transform multipliers and the feedback loops through the delay SRAMs (240 ps of clock to output after derate) are pipelined in the RTL. Cells are LVT, with SLVT only where a path needs it, at most 28% of cells. Hold buffers stay under 10% of standard-cell area. Each tree keeps skew within 80 ps and insertion delay within 350 ps, with the SRAMs' clock pins on the register tree.

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - clock
     - input delay (min, max)
     - output delay (min, max)
   * - ``cap_data``, ``cap_valid``, ``cap_trig``
     - cap_clk
     - 250 ps, 1,040 ps
     -
   * - ``m_axis_*``
     - core_clk
     - 0, 400 ps
     - 0, 400 ps
   * - ``apb_*``
     - apb_clk
     - 0, 5.5 ns
     - 0, 5.5 ns
   * - every timed port in shift
     - scan_clk
     - 0, 5.5 ns
     - 0, 5.5 ns

Delays count from the mean clock arrival at the port registers. Every input is driven by BUFx4_ASAP7_75t_L and every output sees 10 fF. The capture bus leaves 1,600 - 1,040 - 48 = 512 ps for the wire and the first flop's setup.

Area account
============

The account below divides the standard cells of the final netlist among the units, and among the parts that set the block's size, against the planned size of about 120,000 cells. A cell belongs to the unit whose instance path its name keeps. Where synthesis named a register after a net of the top level, the register belongs to the unit whose registers feed it most. Combinational logic, with the buffers of timing repair, is counted with the register, macro or output port that it feeds, nearest first, so each complex multiplier includes its partial products and the twiddle table that feeds its Booth registers. The clock network is every cell reached from a clock port before a register, including the clock muxes, the clock gates with their clones and the buffers of the ``scan_clk`` branches. Hold buffers, port buffers and scan cells are counted by the names and masters that the flow gives them. Shares are of the standard-cell area, the macros are listed apart, and taps, fillers and decaps are left out. A cell that feeds no register, macro or port is listed as unattributed.

.. area account: generated by scripts/area_account.py, do not edit

Generated by ``scripts/area_account.py`` from ``build/wcp/final.v`` of run ``full_r15``, commit 8236c0c. Its standard-cell count, macro count and standard-cell area agree with the flow's own figures for the same netlist in ``build/wcp/reports.json``.

.. list-table:: Standard cells by unit
   :header-rows: 1
   :widths: 46 12 12 16 14

   * - unit
     - cells
     - flops
     - area (um2)
     - share
   * - capture (``u_capture``)
     - 18,590
     - 4,176
     - 2,831.6
     - 14.5%
   * - correction (``u_correction``)
     - 8,243
     - 1,136
     - 1,148.0
     - 5.9%
   * - forward transform (``u_forward``)
     - 27,471
     - 5,025
     - 4,428.2
     - 22.7%
   * - kernel multiply (``u_multiply``)
     - 7,791
     - 834
     - 1,114.5
     - 5.7%
   * - inverse transform (``u_inverse``)
     - 35,587
     - 6,181
     - 5,622.4
     - 28.9%
   * - stitch (``u_stitch``)
     - 10,271
     - 2,432
     - 1,686.4
     - 8.7%
   * - control (``u_control``)
     - 7,173
     - 1,358
     - 1,045.3
     - 5.4%
   * - top level: reset synchronizers, clock gate enables
     - 172
     - 28
     - 34.3
     - 0.2%
   * - clock trees, clock muxes and clock gates
     - 1,823
     - 0
     - 563.4
     - 2.9%
   * - hold buffers
     - 6,817
     - 0
     - 695.7
     - 3.6%
   * - port buffers
     - 410
     - 0
     - 30.0
     - 0.2%
   * - scan: lockup latches, output gates, scan enable tree
     - 788
     - 7
     - 280.3
     - 1.4%
   * - unattributed (drives no register, macro or port)
     - 0
     - 0
     - 0.0
     - 0.0%
   * - standard cells in all
     - 125,136
     - 21,177
     - 19,480.1
     - 100.0%

.. list-table:: Standard cells by part
   :header-rows: 1
   :widths: 52 16 16 16

   * - part
     - cells
     - area (um2)
     - share
   * - complex multipliers (7)
     - 38,174
     - 5,621.3
     - 28.9%
   * - transform delay lines in flops, delay SRAM read and write registers
     - 16,282
     - 3,006.0
     - 15.4%
   * - capture FIFO (``u_capture.u_fifo``)
     - 11,315
     - 1,880.9
     - 9.7%
   * - other flops and latches
     - 9,230
     - 3,364.5
     - 17.3%
   * - other logic
     - 40,297
     - 4,037.9
     - 20.7%
   * - clock trees, clock muxes and clock gates
     - 1,823
     - 563.4
     - 2.9%
   * - hold buffers
     - 6,817
     - 695.7
     - 3.6%
   * - port buffers
     - 410
     - 30.0
     - 0.2%
   * - scan: lockup latches, output gates, scan enable tree
     - 788
     - 280.3
     - 1.4%
   * - unattributed (drives no register, macro or port)
     - 0
     - 0.0
     - 0.0%
   * - standard cells in all
     - 125,136
     - 19,480.1
     - 100.0%
   * - planned size
     - about 120,000
     -
     - 104.3% of the planned count
   * - SRAM macros (9), outside the shares
     - 9
     - 8,052.4
     -

Taps, fillers and decaps are left out, and the netlist holds none.

.. end of area account
