=========================
Wiarton-WCP interface
=========================

The block ``wcp`` captures one record of 4,096 samples from each of four attenuated copies of a laser pulse, corrects the interleaving errors of each converter, deconvolves the record and streams one 4,096-sample power waveform to the host. This document gives everything that is seen at the ports and in the registers. The internal organization is given in the specification.

Ports
=====

Every port is a scalar or a packed vector. Active-low resets end in ``_n``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - main clock, 1.125 GHz (888.9 ps)
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low
   * - ``cap_clk``
     - in
     -
     - capture clock forwarded with the bus, 625 MHz (1.6 ns)
   * - ``cap_rst_n``
     - in
     - async
     - capture reset, active low
   * - ``cap_data[255:0]``
     - in
     - cap_clk
     - four channels of eight 8-bit samples; channel c in bits 64c+63 to 64c, sample i of the beat in bits 64c+8i+7 to 64c+8i, the oldest in the low byte
   * - ``cap_valid``
     - in
     - cap_clk
     - the beat is valid
   * - ``cap_trig``
     - in
     - cap_clk
     - trigger, read only with ``cap_valid``
   * - ``m_axis_tdata[63:0]``
     - out
     - core_clk
     - four 16-bit output samples, the oldest in bits 15 to 0
   * - ``m_axis_tvalid``
     - out
     - core_clk
     - AXI4-Stream valid
   * - ``m_axis_tready``
     - in
     - core_clk
     - AXI4-Stream ready
   * - ``m_axis_tlast``
     - out
     - core_clk
     - last beat of a record
   * - ``apb_clk``
     - in
     -
     - APB clock, 100 MHz (10 ns)
   * - ``apb_presetn``
     - in
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - apb_clk
     - APB control (AMBA APB protocol, version APB3)
   * - ``apb_paddr[11:0]``
     - in
     - apb_clk
     - byte address; bits 1 and 0 are ignored
   * - ``apb_pwdata[31:0]``
     - in
     - apb_clk
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - apb_clk
     - read data, zero when ``apb_pslverr`` is high
   * - ``apb_pready``
     - out
     - apb_clk
     - transfer complete
   * - ``apb_pslverr``
     - out
     - apb_clk
     - transfer refused; the access had no effect
   * - ``apb_irq``
     - out
     - apb_clk
     - interrupt, active high level
   * - ``scan_clk``
     - in
     -
     - scan shift clock, 100 MHz
   * - ``scan_mode``
     - in
     - static
     - selects ``scan_clk`` for all three clock trees
   * - ``scan_en``
     - in
     - scan_clk
     - scan shift enable
   * - ``scan_in[15:0]``
     - in
     - scan_clk
     - scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - scan_clk
     - scan chain outputs, low while ``scan_mode`` is low

The three functional clocks are asynchronous to each other. ``scan_mode`` may change only while every clock is stopped, and is low in functional operation.

Record flow
===========

Software loads the configuration and the kernels, then writes ``CTRL.ARM``. While the block is armed, capturing or processing, every beat with ``cap_valid`` high is accepted.

#. Armed, the block waits for a beat with ``cap_valid`` and ``cap_trig`` high. That beat is beat 0 of the record. Earlier beats are discarded.
#. The record holds 512 beats, which is samples 0 to 4095 of each channel. Sample n of channel c is sample n mod 8 of the channel's part of beat n div 8. ``cap_trig`` on beats 1 to 511 is a missed trigger.
#. At the end of capture (the core cycle in which the last word is stored) processing starts. Beats that arrive while the block is processing are discarded, and each such beat with ``cap_trig`` high counts as a missed trigger.
#. The output record is 1,024 beats. Beat m carries output samples 4m to 4m+3, with sample 4m in bits 15 to 0. ``m_axis_tlast`` is high on beat 1023 only, and low whenever ``m_axis_tvalid`` is low.
#. The record ends when beat 1023 is accepted. ``IRQ_STATUS.DONE`` is then set and the block returns to idle, or to armed when ``CTRL.AUTO_REARM`` is set.

The output samples are defined bit by bit in the specification, section Arithmetic. With ``m_axis_tready`` held high, beat 1023 is accepted within 12,500 core cycles of the end of capture. While ``m_axis_tready`` is low the block holds ``m_axis_tdata``, ``m_axis_tlast`` and ``m_axis_tvalid`` (AXI4-Stream rules), and stalls its engine when its output buffer fills, with no sample lost.

A capture beat is accepted only on a rising edge of ``cap_clk`` with ``cap_valid`` high, the block armed, capturing or processing, and neither ``cap_rst_n`` nor ``core_rst_n`` asserted.

Registers
=========

Registers are 32 bits wide, at word addresses. Bits not listed read as 0 and ignore writes. Every access crosses into ``core_clk`` and takes a few cycles of each clock, with wait states on ``apb_pready``.

Busy is the time from the trigger beat to the acceptance of beat 1023 of the record. An access marked *refused while busy* completes with ``apb_pslverr`` high and no effect when it is made while busy. An access to an address that is not listed also completes with ``apb_pslverr`` high, reads 0 and has no effect. A write to an RO register completes without error and has no effect. Every write returns 0 on ``apb_prdata``.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - offset
     - name
     - access
     - function
   * - 0x000
     - ``ID``
     - RO
     - 0x57435001
   * - 0x004
     - ``CTRL``
     - RW
     - bit 0 ``ARM``: writing 1 arms an idle block; ignored while armed or busy; reads 0. Bit 1 ``DISARM``: writing 1 returns an armed block to idle; ignored while busy; reads 0. Bit 2 ``AUTO_REARM``: read and write; when set, the block arms again at the end of each record. Reset 0.
   * - 0x008
     - ``STATUS``
     - RO
     - bits 1:0 state (0 idle, 1 armed, 2 capturing, 3 processing; processing lasts until beat 1023 is accepted); bit 2 busy
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - bit 0 ``DONE``: a record has ended. Bit 1 ``ABORT``: a capture was aborted by ``cap_rst_n``. Writing 1 to a bit clears it. Reset 0.
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - bits 1:0 enable the bits of ``IRQ_STATUS``. ``apb_irq`` is high while any enabled status bit is set. Reset 0.
   * - 0x014
     - ``MISSED``
     - RW
     - bits 15:0, missed triggers, saturating at 0xFFFF. Any write clears it. Reset 0.
   * - 0x018
     - ``HARD``
     - RO
     - bits 5:0, hard channel switches of the latest record. Reset 0. Updated when processing of a record starts.
   * - 0x01C
     - ``PASSES``
     - RO
     - bits 5:0, passes of the latest record, 22 to 43 after a record. Reset 0. Updated when processing of a record starts.
   * - 0x020
     - ``CHOICE0``
     - RO
     - channel chosen for blocks 0 to 15 of the latest record, block b in bits 2b+1:2b. Reset 0. Updated when processing of a record starts.
   * - 0x024
     - ``CHOICE1``
     - RO
     - blocks 16 to 21 in bits 11:0, block b in bits 2(b-16)+1:2(b-16). Reset 0. Updated when processing of a record starts.
   * - 0x028
     - ``KADDR``
     - RW
     - kernel window address, bits 9:8 channel, bits 7:0 bin. Reset 0.
   * - 0x02C
     - ``KDATA``
     - RW
     - kernel bin at ``KADDR``: bits 15:0 real part, bits 31:16 imaginary part, each signed with 14 fraction bits. Every access that is not refused increments ``KADDR`` by 1, from 1023 to 0. Refused while busy.
   * - 0x040 + 4i
     - ``FLAGS0`` to ``FLAGS7``
     - RO
     - saturation flags of the latest capture: register i = 2c + h holds channel c, segments 32h to 32h+31, segment s in bit s-32h. Cleared at the trigger beat and set as the capture's beats arrive.
   * - 0x080 + 4c
     - ``ATT0`` to ``ATT3``
     - RW
     - bits 15:0, unsigned attenuation scale of channel c, 64 is 1.0. Reset 64, 640, 6400, 64000. Writes refused while busy.
   * - 0x0C0 + 4(4c+p)
     - ``OFFSET``
     - RW
     - bits 7:0, signed offset of channel c, phase p. Reset 0. Writes refused while busy.
   * - 0x100 + 4(4c+p)
     - ``GAIN``
     - RW
     - bits 11:0, unsigned gain of channel c, phase p, 1024 is 1.0. Reset 1024. Writes refused while busy.
   * - 0x200 + 4(8(4c+p)+k)
     - ``COEF``
     - RW
     - bits 11:0, signed FIR coefficient k of channel c, phase p, 1024 is 1.0. Only k below TAPS is present. Coefficients k from TAPS to 7 read 0 and ignore writes without an error. Reset 1024 for the centre tap k = (TAPS-1) div 2, else 0. While busy, a write to any k is refused.

Reads of ``OFFSET``, ``GAIN``, ``COEF`` and ``ATT`` are never refused. ``HARD``, ``PASSES``, ``CHOICE0`` and ``CHOICE1`` hold the new record's values within 5 ``core_clk`` cycles of the start of processing. The kernel SRAM has no reset value, so every bin in use must be written after power-up. A kernel must have an impulse response that is zero outside taps 0 to 64 (specification, section Arithmetic).

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - trigger while idle (disarmed)
     - the beat is not accepted and not counted
   * - trigger while armed
     - starts the record
   * - trigger on any later beat until the record ends
     - ignored and counted in ``MISSED``
   * - ``CTRL.ARM`` while armed or busy
     - ignored, no error
   * - ``CTRL.DISARM`` while busy
     - ignored, no error
   * - ``CTRL.ARM`` and ``CTRL.DISARM`` in one write
     - ``DISARM`` wins: an armed block goes idle and an idle block stays idle
   * - trigger and a ``CTRL`` write, the end of a record or an abort in the same period
     - the order in which the core domain sees them decides
   * - capture SRAM write against read
     - cannot meet: the record is single-buffered, written only while capturing and read only while processing, and no capture starts before the previous record has ended
   * - kernel access (``KDATA``) while busy
     - refused with ``apb_pslverr``, no effect, ``KADDR`` unchanged
   * - write to ``ATT``, ``OFFSET``, ``GAIN`` or ``COEF`` while busy
     - refused with ``apb_pslverr``, no effect; every record is processed with the configuration that stood at its trigger
   * - configuration write and trigger in the same period
     - the order in which the core domain sees them decides; a write that completes without error before the trigger beat is accepted applies to that record
   * - delay SRAM read against write
     - cannot meet: the read address always leads the write address
   * - ``IRQ_STATUS`` write-1-to-clear in the cycle a new event sets the bit
     - the bit stays set
   * - ``MISSED`` write in the cycle a trigger is missed
     - the counter is cleared and the missed trigger is lost
   * - APB access while the core domain is in reset
     - completes with ``apb_pslverr`` high, reads 0, no effect
   * - ``m_axis_tready`` low during a pass
     - the output holds; once the output buffer reaches its high mark the engine stops until it drains; no sample is lost or repeated

Resets
======

Each reset is asserted asynchronously and released inside the block in step with its clock. Every clock named below must run while a reset is asserted. Each reset must be held low for at least 8 cycles of the slowest clock that it reaches.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - reset
     - minimum
     - a reset of this domain alone
   * - ``core_rst_n``
     - 80 ns (8 ``apb_clk`` cycles)
     - returns the whole core to idle: record state, flags, engine, output buffer and stream, every register to its reset value. The capture FIFO and the APB bridge are cleared too. ``m_axis_tvalid`` and ``m_axis_tlast`` are low from the first ``core_clk`` edge after the reset is seen, capture beats are dropped, and APB transfers complete with ``apb_pslverr``. Kernel bins are kept.
   * - ``cap_rst_n``
     - 8 cycles of the slower of ``cap_clk`` and ``core_clk``
     - clears the input registers and the capture FIFO, and drops beats. A capture in progress is aborted: the flags are cleared, ``IRQ_STATUS.ABORT`` is set and the block returns to idle, or to armed when ``CTRL.AUTO_REARM`` is set. An armed block stays armed. Processing and the output stream go on unchanged.
   * - ``apb_presetn``
     - 80 ns (8 ``apb_clk`` cycles)
     - returns the APB slave and both sides of the bridge to idle. An access in flight is dropped and takes effect either wholly or not at all (a write or ``KDATA`` access that has already reached the core can complete there). ``apb_irq`` is low until the first ``apb_clk`` cycles after the release show the interrupt level again. Core registers and the record are unchanged.

An APB transfer that starts in the first ``apb_clk`` cycle after ``apb_presetn`` rises alone is served normally. After ``core_rst_n`` rises, a transfer whose setup phase falls in the first 3 ``apb_clk`` cycles, counting the cycle in which the reset rises, completes with ``apb_pslverr`` and no effect, one in the 4th may do so, and later ones are served. Where ``apb_presetn`` rises in the same ``apb_clk`` cycle as ``core_rst_n`` or in the one before, a transfer in those first 3 cycles may also be served, and where it rises in a later cycle, every transfer is served: the slave holds a transfer in wait states while its own reset synchronizer is in reset, and refuses it only if the ``apb_clk`` copy of ``core_rst_n`` is still in reset at the edge at which it answers. A beat in the first ``cap_clk`` cycle after ``cap_rst_n`` rises is accepted once the core domain has also left reset. The stream is ready for a new record as soon as the block is armed.

Scan
====

The block has full scan in 16 chains of equal length within 5%. In shift, ``scan_mode`` and ``scan_en`` are high and ``scan_clk`` clocks every scan flop through the clock muxes of the three trees. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Chains may invert, since the kit's scan flop has only an inverting output, and the inversion count of each chain is given with the scan report of the flow. The reset synchronizers' first two stages are not on a chain.
