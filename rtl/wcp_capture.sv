module wcp_capture (
    input  logic         cap_clock,
    input  logic         core_clock,
    input  logic         engine_clock,
    input  logic         cap_reset,
    input  logic         core_reset,
    input  logic         cap_reset_core,
    input  logic [255:0] cap_data,
    input  logic         cap_valid,
    input  logic         cap_trig,
    input  logic         capture_enable,
    input  logic         wait_trigger,
    input  logic         record_active,
    input  logic         sample_read_enable,
    input  logic [1:0]   sample_read_channel,
    input  logic [7:0]   sample_read_address,
    output logic [127:0] sample_read_data,
    output logic         capture_started,
    output logic         capture_done,
    output logic         capture_aborted,
    output logic         trigger_missed,
    output logic [255:0] flags
);

    logic         read_reset;
    logic         beat_valid;
    logic [255:0] beat_data;
    logic         beat_trigger;

    assign read_reset = core_reset | cap_reset_core;

    wcp_capture_fifo u_fifo (
        .cap_clock      (cap_clock),
        .cap_reset      (cap_reset),
        .cap_data       (cap_data),
        .cap_valid      (cap_valid),
        .cap_trig       (cap_trig),
        .capture_enable (capture_enable),
        .core_clock     (core_clock),
        .read_reset     (read_reset),
        .beat_valid     (beat_valid),
        .beat_data      (beat_data),
        .beat_trigger   (beat_trigger)
    );

    // record control
    logic       capturing;
    logic [8:0] beat_count;
    logic       start;
    logic       record_beat;
    logic       missed;
    logic       abort;

    assign start = beat_valid & beat_trigger & wait_trigger & ~capturing;
    assign record_beat = beat_valid & capturing;
    // a trigger is counted as missed only while a record is under way: while this unit captures, or while control
    // holds the record (capturing or processing). control keeps capture_enable one cycle past a DISARM, so the
    // enable does not tell an idle block from a busy one.
    assign missed = beat_valid & beat_trigger & (capturing | record_active);
    assign abort = cap_reset_core & capturing;

    always_ff @(posedge core_clock) begin
        if (read_reset) begin
            capturing <= 1'b0;
            beat_count <= '0;
        end else if (start) begin
            capturing <= 1'b1;
            beat_count <= 9'd1;
        end else if (record_beat) begin
            beat_count <= beat_count + 9'd1;
            if (beat_count == 9'd511) begin
                capturing <= 1'b0;
            end
        end
    end

    always_ff @(posedge core_clock) begin
        if (read_reset) begin
            capture_started <= 1'b0;
            trigger_missed <= 1'b0;
        end else begin
            capture_started <= start;
            trigger_missed <= missed;
        end
    end

    always_ff @(posedge core_clock) begin
        if (core_reset) begin
            capture_aborted <= 1'b0;
        end else begin
            capture_aborted <= abort;
        end
    end

    // word pairing
    logic [255:0] even_data;
    logic [255:0] odd_data;
    logic         write_enable;
    logic [7:0]   write_address;

    always_ff @(posedge core_clock) begin
        if (start | (record_beat & ~beat_count[0])) begin
            even_data <= beat_data;
        end
        if (record_beat & beat_count[0]) begin
            odd_data <= beat_data;
            write_address <= beat_count[8:1];
        end
    end

    always_ff @(posedge core_clock) begin
        if (read_reset) begin
            write_enable <= 1'b0;
            capture_done <= 1'b0;
        end else begin
            write_enable <= record_beat & beat_count[0];
            capture_done <= record_beat & (beat_count == 9'd511);
        end
    end

    // saturation flags
    logic [3:0]   saturated;
    logic [255:0] flag_set;

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            saturated[c] = 1'b0;
            for (int i = 0; i < 8; i++) begin
                if (beat_data[64 * c + 8 * i +: 8] == 8'h80 || beat_data[64 * c + 8 * i +: 8] == 8'h7f) begin
                    saturated[c] = 1'b1;
                end
            end
        end
    end

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            for (int s = 0; s < 64; s++) begin
                flag_set[64 * c + s] = saturated[c] & (beat_count[8:3] == 6'(s));
            end
        end
    end

    // beat_count is zero at the trigger beat, so the trigger beat lands in segment 0
    always_ff @(posedge core_clock) begin
        if (core_reset | abort) begin
            flags <= '0;
        end else if (start) begin
            flags <= flag_set;
        end else if (record_beat) begin
            flags <= flags | flag_set;
        end
    end

    // capture SRAMs
    logic [3:0]   sram_enable;
    logic [7:0]   sram_address;
    logic [127:0] sram_read_data [0:3];

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            sram_enable[c] = write_enable | (sample_read_enable & (sample_read_channel == 2'(c)));
        end
    end

    assign sram_address = write_enable ? write_address : sample_read_address;

    wcp_sram_256x128 u_sram_ch0 (
        .clock      (engine_clock),
        .enable     (sram_enable[0]),
        .write      (write_enable),
        .address    (sram_address),
        .write_data ({odd_data[63:0], even_data[63:0]}),
        .read_data  (sram_read_data[0])
    );

    wcp_sram_256x128 u_sram_ch1 (
        .clock      (engine_clock),
        .enable     (sram_enable[1]),
        .write      (write_enable),
        .address    (sram_address),
        .write_data ({odd_data[127:64], even_data[127:64]}),
        .read_data  (sram_read_data[1])
    );

    wcp_sram_256x128 u_sram_ch2 (
        .clock      (engine_clock),
        .enable     (sram_enable[2]),
        .write      (write_enable),
        .address    (sram_address),
        .write_data ({odd_data[191:128], even_data[191:128]}),
        .read_data  (sram_read_data[2])
    );

    wcp_sram_256x128 u_sram_ch3 (
        .clock      (engine_clock),
        .enable     (sram_enable[3]),
        .write      (write_enable),
        .address    (sram_address),
        .write_data ({odd_data[255:192], even_data[255:192]}),
        .read_data  (sram_read_data[3])
    );

    // read channel select
    logic [1:0] read_channel;

    always_ff @(posedge engine_clock) begin
        read_channel <= sample_read_channel;
    end

    assign sample_read_data = sram_read_data[read_channel];

endmodule
