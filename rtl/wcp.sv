module wcp #(
    parameter int TAPS = 3
) (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         cap_clk,
    input  logic         cap_rst_n,
    input  logic [255:0] cap_data,
    input  logic         cap_valid,
    input  logic         cap_trig,
    output logic [63:0]  m_axis_tdata,
    output logic         m_axis_tvalid,
    input  logic         m_axis_tready,
    output logic         m_axis_tlast,
    input  logic         apb_clk,
    input  logic         apb_presetn,
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,
    output logic         apb_irq,
    input  logic         scan_clk,
    input  logic         scan_mode,
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // scan chains are stitched by the flow
    logic unused_scan_in;

    assign unused_scan_in = ^scan_in;
    assign scan_out = '0;

    // clock tree roots
    logic core_clock;
    logic cap_clock;
    logic apb_clock;

    wcp_clock_mux u_core_clock_mux (
        .clock      (core_clk),
        .test_clock (scan_clk),
        .select     (scan_mode),
        .clock_out  (core_clock)
    );

    wcp_clock_mux u_cap_clock_mux (
        .clock      (cap_clk),
        .test_clock (scan_clk),
        .select     (scan_mode),
        .clock_out  (cap_clock)
    );

    wcp_clock_mux u_apb_clock_mux (
        .clock      (apb_clk),
        .test_clock (scan_clk),
        .select     (scan_mode),
        .clock_out  (apb_clock)
    );

    // reset synchronizers
    logic core_reset;
    logic core_reset_cap;
    logic core_reset_apb;
    logic cap_reset_own;
    logic cap_reset_core;
    logic apb_reset;
    logic apb_reset_core;

    wcp_reset_sync u_core_reset_sync (
        .clock      (core_clock),
        .reset_n_in (core_rst_n),
        .reset      (core_reset)
    );

    wcp_reset_sync u_core_reset_cap_sync (
        .clock      (cap_clock),
        .reset_n_in (core_rst_n),
        .reset      (core_reset_cap)
    );

    wcp_reset_sync u_core_reset_apb_sync (
        .clock      (apb_clock),
        .reset_n_in (core_rst_n),
        .reset      (core_reset_apb)
    );

    wcp_reset_sync u_cap_reset_sync (
        .clock      (cap_clock),
        .reset_n_in (cap_rst_n),
        .reset      (cap_reset_own)
    );

    wcp_reset_sync u_cap_reset_core_sync (
        .clock      (core_clock),
        .reset_n_in (cap_rst_n),
        .reset      (cap_reset_core)
    );

    wcp_reset_sync u_apb_reset_sync (
        .clock      (apb_clock),
        .reset_n_in (apb_presetn),
        .reset      (apb_reset)
    );

    wcp_reset_sync u_apb_reset_core_sync (
        .clock      (core_clock),
        .reset_n_in (apb_presetn),
        .reset      (apb_reset_core)
    );

    // engine clock gates
    logic       record_active;
    logic       kernel_access_valid;
    logic [4:0] stall;
    logic       correction_clock;
    logic       forward_clock;
    logic       multiply_clock;
    logic       inverse_clock;
    logic       stitch_clock;

    wcp_clock_gate u_gate_correction (
        .clock       (core_clock),
        .enable      (core_reset | (record_active & ~stall[0])),
        .test_enable (scan_en),
        .gated_clock (correction_clock)
    );

    wcp_clock_gate u_gate_forward (
        .clock       (core_clock),
        .enable      (core_reset | (record_active & ~stall[1])),
        .test_enable (scan_en),
        .gated_clock (forward_clock)
    );

    wcp_clock_gate u_gate_multiply (
        .clock       (core_clock),
        .enable      (core_reset | (record_active & ~stall[2]) | kernel_access_valid),
        .test_enable (scan_en),
        .gated_clock (multiply_clock)
    );

    wcp_clock_gate u_gate_inverse (
        .clock       (core_clock),
        .enable      (core_reset | (record_active & ~stall[3])),
        .test_enable (scan_en),
        .gated_clock (inverse_clock)
    );

    wcp_clock_gate u_gate_stitch (
        .clock       (core_clock),
        .enable      (core_reset | (record_active & ~stall[4])),
        .test_enable (scan_en),
        .gated_clock (stitch_clock)
    );

    // capture
    logic                  capture_enable;
    logic                  wait_trigger;
    logic                  sample_read_enable;
    logic [1:0]            sample_read_channel;
    logic [7:0]            sample_read_address;
    logic [127:0]          sample_read_data;
    logic                  capture_started;
    logic                  capture_done;
    logic                  capture_aborted;
    logic                  trigger_missed;
    logic [255:0]          flags;

    wcp_capture u_capture (
        .cap_clock           (cap_clock),
        .core_clock          (core_clock),
        .engine_clock        (correction_clock),
        .cap_reset           (cap_reset_own | core_reset_cap),
        .core_reset          (core_reset),
        .cap_reset_core      (cap_reset_core),
        .cap_data            (cap_data),
        .cap_valid           (cap_valid),
        .cap_trig            (cap_trig),
        .capture_enable      (capture_enable),
        .wait_trigger        (wait_trigger),
        .record_active       (record_active),
        .sample_read_enable  (sample_read_enable),
        .sample_read_channel (sample_read_channel),
        .sample_read_address (sample_read_address),
        .sample_read_data    (sample_read_data),
        .capture_started     (capture_started),
        .capture_done        (capture_done),
        .capture_aborted     (capture_aborted),
        .trigger_missed      (trigger_missed),
        .flags               (flags)
    );

    // engine
    logic                  pass_valid;
    logic                  pass_ready;
    logic [10:0]           pass_tag;
    logic [127:0]          offsets;
    logic [191:0]          gains;
    logic [16*TAPS*12-1:0] coefficients;
    logic [63:0]           attenuations;

    logic                  corrected_valid;
    logic                  corrected_first;
    logic [10:0]           corrected_tag;
    logic [15:0]           corrected_data;

    wcp_correction #(
        .TAPS (TAPS)
    ) u_correction (
        .clock               (correction_clock),
        .reset               (core_reset),
        .pass_valid          (pass_valid),
        .pass_ready          (pass_ready),
        .pass_tag            (pass_tag),
        .offsets             (offsets),
        .gains               (gains),
        .coefficients        (coefficients),
        .sample_read_enable  (sample_read_enable),
        .sample_read_channel (sample_read_channel),
        .sample_read_address (sample_read_address),
        .sample_read_data    (sample_read_data),
        .out_valid           (corrected_valid),
        .out_first           (corrected_first),
        .out_tag             (corrected_tag),
        .out_data            (corrected_data)
    );

    logic        spectrum_valid;
    logic        spectrum_first;
    logic [10:0] spectrum_tag;
    logic [23:0] spectrum_re;
    logic [23:0] spectrum_im;

    wcp_fft_forward u_forward (
        .clock     (forward_clock),
        .reset     (core_reset),
        .in_valid  (corrected_valid),
        .in_first  (corrected_first),
        .in_tag    (corrected_tag),
        .in_data   (corrected_data),
        .out_valid (spectrum_valid),
        .out_first (spectrum_first),
        .out_tag   (spectrum_tag),
        .out_re    (spectrum_re),
        .out_im    (spectrum_im)
    );

    logic        product_valid;
    logic        product_first;
    logic [10:0] product_tag;
    logic [23:0] product_re;
    logic [23:0] product_im;
    logic        kernel_access_write;
    logic [9:0]  kernel_access_address;
    logic [31:0] kernel_access_wdata;
    logic        kernel_access_done;
    logic [31:0] kernel_access_rdata;

    wcp_kernel_multiply u_multiply (
        .clock                 (multiply_clock),
        .reset                 (core_reset),
        .in_valid              (spectrum_valid),
        .in_first              (spectrum_first),
        .in_tag                (spectrum_tag),
        .in_re                 (spectrum_re),
        .in_im                 (spectrum_im),
        .kernel_access_valid   (kernel_access_valid),
        .kernel_access_write   (kernel_access_write),
        .kernel_access_address (kernel_access_address),
        .kernel_access_wdata   (kernel_access_wdata),
        .out_valid             (product_valid),
        .out_first             (product_first),
        .out_tag               (product_tag),
        .out_re                (product_re),
        .out_im                (product_im),
        .kernel_access_done    (kernel_access_done),
        .kernel_access_rdata   (kernel_access_rdata)
    );

    logic        waveform_valid;
    logic        waveform_first;
    logic [10:0] waveform_tag;
    logic [24:0] waveform_data;

    wcp_fft_inverse u_inverse (
        .clock     (inverse_clock),
        .reset     (core_reset),
        .in_valid  (product_valid),
        .in_first  (product_first),
        .in_tag    (product_tag),
        .in_re     (product_re),
        .in_im     (product_im),
        .out_valid (waveform_valid),
        .out_first (waveform_first),
        .out_tag   (waveform_tag),
        .out_data  (waveform_data)
    );

    logic        process_start;
    logic        record_done;
    logic [5:0]  pass_count;
    logic [5:0]  hard_count;
    logic [43:0] block_choice;

    wcp_stitch u_stitch (
        .clock         (core_clock),
        .engine_clock  (stitch_clock),
        .reset         (core_reset),
        .process_start (process_start),
        .flags         (flags),
        .attenuations  (attenuations),
        .pass_valid    (pass_valid),
        .pass_ready    (pass_ready),
        .pass_tag      (pass_tag),
        .in_valid      (waveform_valid),
        .in_first      (waveform_first),
        .in_tag        (waveform_tag),
        .in_data       (waveform_data),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tlast  (m_axis_tlast),
        .stall         (stall),
        .record_done   (record_done),
        .pass_count    (pass_count),
        .hard_count    (hard_count),
        .block_choice  (block_choice)
    );

    // control
    wcp_control #(
        .TAPS (TAPS)
    ) u_control (
        .apb_clock             (apb_clock),
        .core_clock            (core_clock),
        .apb_reset             (apb_reset),
        .core_reset_apb        (core_reset_apb),
        .core_reset            (core_reset),
        .apb_reset_core        (apb_reset_core),
        .apb_psel              (apb_psel),
        .apb_penable           (apb_penable),
        .apb_pwrite            (apb_pwrite),
        .apb_paddr             (apb_paddr),
        .apb_pwdata            (apb_pwdata),
        .apb_prdata            (apb_prdata),
        .apb_pready            (apb_pready),
        .apb_pslverr           (apb_pslverr),
        .apb_irq               (apb_irq),
        .capture_started       (capture_started),
        .capture_done          (capture_done),
        .capture_aborted       (capture_aborted),
        .trigger_missed        (trigger_missed),
        .flags                 (flags),
        .record_done           (record_done),
        .pass_count            (pass_count),
        .hard_count            (hard_count),
        .block_choice          (block_choice),
        .kernel_access_done    (kernel_access_done),
        .kernel_access_rdata   (kernel_access_rdata),
        .capture_enable        (capture_enable),
        .wait_trigger          (wait_trigger),
        .process_start         (process_start),
        .record_active         (record_active),
        .offsets               (offsets),
        .gains                 (gains),
        .coefficients          (coefficients),
        .attenuations          (attenuations),
        .kernel_access_valid   (kernel_access_valid),
        .kernel_access_write   (kernel_access_write),
        .kernel_access_address (kernel_access_address),
        .kernel_access_wdata   (kernel_access_wdata)
    );

endmodule
