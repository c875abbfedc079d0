`timescale 1ns/1ps

module wcp_tb;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDRESS_MISSED = 12'h014;
  localparam logic [11:0] ADDRESS_HARD = 12'h018;
  localparam logic [11:0] ADDRESS_PASSES = 12'h01C;
  localparam logic [11:0] ADDRESS_CHOICE0 = 12'h020;
  localparam logic [11:0] ADDRESS_CHOICE1 = 12'h024;
  localparam logic [11:0] ADDRESS_KADDR = 12'h028;
  localparam logic [11:0] ADDRESS_KDATA = 12'h02C;
  localparam logic [11:0] ADDRESS_FLAGS = 12'h040;
  localparam logic [11:0] ADDRESS_ATT = 12'h080;
  localparam logic [11:0] ADDRESS_OFFSET = 12'h0C0;
  localparam logic [11:0] ADDRESS_GAIN = 12'h100;
  localparam logic [11:0] ADDRESS_COEF = 12'h200;

  localparam logic [31:0] ID_VALUE = 32'h5743_5001;
  localparam logic [31:0] ARM = 32'h1;
  localparam logic [31:0] DISARM = 32'h2;
  localparam logic [31:0] AUTO_REARM = 32'h4;
  localparam logic [31:0] DONE = 32'h1;
  localparam logic [31:0] ABORT = 32'h2;

  localparam real CORE_ORIGIN = 0.31;
  localparam real CAP_ORIGIN = 0.57;
  localparam real APB_ORIGIN = 2.0;
  localparam real APB_RESET_NS = 80.0;
  localparam real CORE_RESET_NS = 80.0;
  localparam int RECORD_LIMIT = 12500;

  real core_period = 0.8889;
  real cap_period = 1.6;
  real apb_period = 10.0;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cap_clk = 1'b0;
  logic         cap_rst_n = 1'b0;
  logic [255:0] cap_data = '0;
  logic         cap_valid = 1'b0;
  logic         cap_trig = 1'b0;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         m_axis_tlast;
  logic         apb_clk = 1'b0;
  logic         apb_presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  wcp dut (.*);

  bit judging = 1'b0;
  int stream_errors;

  wcp_axis_checker stream_rules (
    .clock   (core_clk),
    .reset_n (core_rst_n),
    .enable  (judging),
    .tvalid  (m_axis_tvalid),
    .tready  (m_axis_tready),
    .tlast   (m_axis_tlast),
    .tdata   (m_axis_tdata),
    .errors  (stream_errors)
  );

  // clocks
  // each edge is scheduled from the origin, so rounding to 1 ps never accumulates into the period

  initial begin
    longint half = 0;
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(CORE_ORIGIN + half * core_period / 2.0 - $realtime);
      core_clk = ~core_clk;
      half++;
    end
  end

  initial begin
    longint half = 0;
    void'($value$plusargs("cap_period_ns=%f", cap_period));
    forever begin
      #(CAP_ORIGIN + half * cap_period / 2.0 - $realtime);
      cap_clk = ~cap_clk;
      half++;
    end
  end

  initial begin
    longint half = 0;
    void'($value$plusargs("apb_period_ns=%f", apb_period));
    forever begin
      #(APB_ORIGIN + half * apb_period / 2.0 - $realtime);
      apb_clk = ~apb_clk;
      half++;
    end
  end

  // random numbers

  logic [31:0] random_state_test = 32'h1;
  logic [31:0] random_state_cap = 32'h2;
  logic [31:0] random_state_ready = 32'h3;

  function automatic logic [31:0] shuffle(input logic [31:0] state);
    logic [31:0] next = state;
    next ^= next << 13;
    next ^= next >> 17;
    next ^= next << 5;
    return next;
  endfunction

  function automatic int unsigned random_test(input int unsigned modulus);
    random_state_test = shuffle(random_state_test);
    return random_state_test % modulus;
  endfunction

  function automatic int unsigned random_cap(input int unsigned modulus);
    random_state_cap = shuffle(random_state_cap);
    return random_state_cap % modulus;
  endfunction

  function automatic int unsigned random_ready(input int unsigned modulus);
    random_state_ready = shuffle(random_state_ready);
    return random_state_ready % modulus;
  endfunction

  function automatic logic [255:0] random_word();
    logic [255:0] word = '0;
    for (int i = 0; i < 8; i++) word[32*i +: 32] = shuffle(random_state_cap ^ (32'h9E37_79B9 * (i + 1)));
    random_state_cap = shuffle(random_state_cap);
    return word;
  endfunction

  // failures

  int error_count = 0;
  real watchdog_us = 300.0;

  task automatic report_error(input string message);
    error_count++;
    if (error_count <= 40) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  task automatic stop_with_failure(input string message);
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #1;
    while ($realtime < watchdog_us * 1000.0) #1000;
    stop_with_failure($sformatf("watchdog: the run is still going after %0.0f us", watchdog_us));
  end

  // reference vectors

  string cases_folder = "tests/cases";
  string case_name = "";
  logic [43:0]  config_words [0:1124];
  logic [256:0] record_beats [0:2047];
  logic [63:0]  expected_beats [0:4095];
  logic [31:0]  expected_status [0:47];
  logic [31:0]  meta_words [0:2];
  int config_count = 0;
  int record_count = 0;
  int taps = 0;

  task automatic load_case(input string name);
    string folder = {cases_folder, "/", name, "/"};
    meta_words = '{default: '0};
    $readmemh({folder, "meta.hex"}, meta_words);
    $readmemh({folder, "config.hex"}, config_words);
    $readmemh({folder, "records.hex"}, record_beats);
    $readmemh({folder, "expect.hex"}, expected_beats);
    $readmemh({folder, "status.hex"}, expected_status);
    config_count = meta_words[0];
    record_count = meta_words[1];
    taps = meta_words[2];
    if (taps < 3 || taps > 6 || record_count < 1 || record_count > 4 || config_count != 4 + 16 * (2 + taps) + 1025)
      stop_with_failure($sformatf("case %s: unreadable meta.hex (%0d writes, %0d records, %0d taps)",
                                  name, config_count, record_count, taps));
    case_name = name;
  endtask

  // APB master
  // a transfer starts at least a tenth of a period after an apb_clk edge and a fifth before the next, and ends a fifth
  // after one, so back-to-back transfers need no idle cycle

  real apb_free_at = -1.0;
  real apb_setup_at = 0.0;
  bit apb_dropped = 1'b0;
  bit read_fill_on = 1'b0;
  logic [31:0] read_fill = '0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit refused);
    int waits = 0;
    real drive = 0.2 * apb_period;
    real phase = $realtime - APB_ORIGIN - apb_period * $floor(($realtime - APB_ORIGIN) / apb_period);
    if ($realtime != apb_free_at && (phase < 0.5 * drive || phase > 4.0 * drive))
      #((phase < 0.5 * drive ? drive : apb_period + drive) - phase);
    apb_dropped = 1'b0;
    read_data = '0;
    refused = 1'b0;
    apb_setup_at = $realtime;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : read_fill_on ? read_fill : random_test(32'hFFFF_FFFF);
    @(posedge apb_clk);
    #(drive);
    apb_penable = 1'b1;
    forever begin
      @(posedge apb_clk);
      if (apb_presetn !== 1'b1) begin
        apb_dropped = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) break;
      if (apb_pready !== 1'b0) report_error("apb_pready is unknown");
      if (++waits == 200) stop_with_failure($sformatf("APB %s of 0x%03h: no apb_pready in 200 cycles",
                                                      write ? "write" : "read", address));
    end
    if (!apb_dropped) begin
      read_data = apb_prdata;
      refused = apb_pslverr;
      if (refused !== 1'b0 && refused !== 1'b1) report_error($sformatf("apb_pslverr unknown at 0x%03h", address));
      if (!write && refused && read_data !== '0)
        report_error($sformatf("read of 0x%03h refused with apb_prdata 0x%08h, not 0", address, read_data));
    end
    #(drive);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_free_at = $realtime;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit refused;
    apb_access(1'b1, address, data, ignored, refused);
    if (refused) report_error($sformatf("write 0x%08h to 0x%03h refused", data, address));
  endtask

  task automatic apb_write_refused(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit refused;
    apb_access(1'b1, address, data, ignored, refused);
    if (!refused) report_error($sformatf("write 0x%08h to 0x%03h not refused", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit refused;
    apb_access(1'b0, address, '0, data, refused);
    if (refused) report_error($sformatf("read of 0x%03h refused", address));
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) report_error($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, data, expected));
  endtask

  // the inverse of the value on apb_pwdata, read twice
  task automatic apb_check_filled(input logic [11:0] address, input logic [31:0] expected);
    read_fill_on = 1'b1;
    read_fill = ~expected;
    apb_check(address, expected);
    apb_check(address, expected);
    read_fill_on = 1'b0;
  endtask

  task automatic apb_read_refused(input logic [11:0] address);
    logic [31:0] data;
    bit refused;
    apb_access(1'b0, address, '0, data, refused);
    if (!refused) report_error($sformatf("read of 0x%03h not refused (0x%08h)", address, data));
  endtask

  task automatic configure(input bit with_kernel);
    int count = with_kernel ? config_count : config_count - 1025;
    for (int i = 0; i < count; i++) apb_write(config_words[i][43:32], config_words[i][31:0]);
  endtask

  task automatic wait_state(input logic [31:0] wanted, input int attempts);
    logic [31:0] state;
    for (int i = 0; i < attempts; i++) begin
      apb_read(ADDRESS_STATUS, state);
      if (state == wanted) return;
    end
    report_error($sformatf("STATUS reads 0x%0h, expected 0x%0h", state, wanted));
  endtask

  // capture bus

  bit record_sending = 1'b0;
  int filler_valid = 60;
  int filler_triggers = 0;
  int filler_trigger_permille = 0;
  int gap_percent = 0;
  int burst_beats = 0;
  int burst_pause = 0;
  bit [511:0] extra_triggers = '0;
  bit [511:0] gap_beats = '0;
  int beat_driven = -1;
  real record_start_at = 0.0;
  int records_sent = 0;
  longint capture_end_cycle = 0;
  longint core_cycles = 0;

  always @(negedge cap_clk) begin
    if (!record_sending) begin
      cap_data = random_word();
      cap_valid = random_cap(100) < filler_valid || filler_triggers > 0;
      if (cap_valid && filler_triggers > 0) begin
        cap_trig = 1'b1;
        filler_triggers--;
      end else if (cap_valid) begin
        cap_trig = random_cap(1000) < filler_trigger_permille;
      end else begin
        cap_trig = random_cap(2);
      end
    end
  end

  // with stop_at set, cap_rst_n falls as that beat is driven and the record ends there
  // gap_beats puts one idle cycle ahead of each marked beat
  // with burst_beats set, every burst of that many beats is followed by burst_pause idle cycles
  task automatic send_record(input int index, input bit now, input int stop_at);
    int beat = 0;
    int pause = 0;
    bit gap_due = 1'b1;
    record_sending = 1'b1;
    beat_driven = -1;
    while (beat < 512) begin
      if (!now) @(negedge cap_clk);
      now = 1'b0;
      if (pause > 0) begin
        cap_valid = 1'b0;
        cap_trig = random_cap(2);
        cap_data = random_word();
        pause--;
        continue;
      end
      if (beat > 0 && ((gap_due && gap_beats[beat]) || random_cap(100) < gap_percent)) begin
        cap_valid = 1'b0;
        cap_trig = random_cap(2);
        cap_data = random_word();
        gap_due = 1'b0;
        continue;
      end
      gap_due = 1'b1;
      {cap_trig, cap_data} = record_beats[512 * index + beat];
      cap_trig = cap_trig | extra_triggers[beat];
      cap_valid = 1'b1;
      beat_driven = beat;
      if (beat == 0) record_start_at = $realtime;
      if (beat == stop_at) begin
        cap_rst_n = 1'b0;
        record_sending = 1'b0;
        return;
      end
      beat++;
      if (burst_beats > 0 && beat % burst_beats == 0) pause = burst_pause;
    end
    @(posedge cap_clk);
    capture_end_cycle = core_cycles;
    record_sending = 1'b0;
    records_sent++;
  endtask

  // output stream

  int ready_mode = 0;
  int ready_percent = 50;
  int ready_run = 0;
  bit ready_level = 1'b1;
  int drop_beat [0:7];
  int drop_length [0:7];
  int drop_total = 0;
  int drop_next = 0;
  int drop_left = 0;

  // 0 held high, 1 random runs, 2 drops at given beats, 3 held low
  initial begin
    forever begin
      @(posedge core_clk);
      #(core_period / 4.0);
      case (ready_mode)
        0: m_axis_tready = 1'b1;
        1: begin
          if (ready_run == 0) begin
            ready_level = random_ready(100) < ready_percent;
            ready_run = 1 + random_ready(ready_level ? 24 : 12);
          end
          ready_run--;
          m_axis_tready = ready_level;
        end
        2: begin
          if (drop_left == 0 && drop_next < drop_total && expect_mode == 1 && out_beat >= drop_beat[drop_next]) begin
            drop_left = drop_length[drop_next];
            drop_next++;
          end
          m_axis_tready = drop_left == 0;
          if (drop_left > 0) drop_left--;
        end
        default: m_axis_tready = 1'b0;
      endcase
    end
  end

  // scoreboard modes: 0 no beat due, 1 record expect_index, 2 any record

  int expect_mode = 0;
  int expect_index = 0;
  int out_beat = 0;
  int records_done = 0;
  bit quiet = 1'b0;
  longint first_beat_cycle = 0;
  longint last_beat_cycle = 0;
  int mismatches = 0;

  always @(posedge core_clk) begin
    core_cycles = core_cycles + 1;
    if (judging && scan_out !== '0) report_error($sformatf("scan_out is 0x%04h with scan_mode low", scan_out));
    if (judging && quiet && m_axis_tvalid !== 1'b0)
      report_error("m_axis_tvalid high while the core is in reset");
    if (judging && core_rst_n && !quiet && m_axis_tvalid === 1'b1) begin
      if (expect_mode == 0) begin
        report_error($sformatf("m_axis_tvalid high with no record due (beat %0d of the stream)", out_beat));
      end else if (m_axis_tready) begin
        if (out_beat == 0) first_beat_cycle = core_cycles;
        if (expect_mode == 1 && m_axis_tdata !== expected_beats[1024 * expect_index + out_beat]) begin
          mismatches++;
          report_error($sformatf("%s record %0d beat %0d: 0x%016h, expected 0x%016h", case_name, expect_index,
                                 out_beat, m_axis_tdata, expected_beats[1024 * expect_index + out_beat]));
        end
        if (m_axis_tlast !== (out_beat == 1023))
          report_error($sformatf("m_axis_tlast is %b on beat %0d", m_axis_tlast, out_beat));
        if (out_beat == 1023) begin
          last_beat_cycle = core_cycles;
          out_beat = 0;
          records_done++;
          if (expect_mode == 1) expect_mode = 0;
        end else begin
          out_beat++;
        end
      end
    end
  end

  task automatic wait_records(input int count, input int limit);
    longint start = core_cycles;
    while (records_done < count) begin
      @(posedge core_clk);
      if (core_cycles - start > limit)
        stop_with_failure($sformatf("record %0d of %s: %0d of 1024 beats after %0d core cycles",
                                    expect_index, case_name, out_beat, limit));
    end
  endtask

  // figures

  real lowest_rate = 1.0e9;
  longint highest_cycles = 0;
  int measured = 0;

  // beat 0 leaves with output 67 of the first pass and beat 1023 with output 127 of the last,
  // so a gapless engine needs exactly 256 (passes - 1) + 60 cycles between them
  task automatic note_figures(input int index);
    int passes = expected_status[12 * index];
    real rate = (256.0 * (passes - 1) + 60.0) / (last_beat_cycle - first_beat_cycle);
    longint cycles = last_beat_cycle - capture_end_cycle;
    if (cycles > RECORD_LIMIT)
      report_error($sformatf("%s record %0d: beat 1023 %0d core cycles after beat 511, over %0d", case_name, index, cycles, RECORD_LIMIT));
    if (rate < lowest_rate) lowest_rate = rate;
    if (cycles > highest_cycles) highest_cycles = cycles;
    measured++;
  endtask

  task automatic check_status(input int index);
    logic [11:0] address [0:11] = '{ADDRESS_PASSES, ADDRESS_HARD, ADDRESS_CHOICE0, ADDRESS_CHOICE1,
                                    ADDRESS_FLAGS, ADDRESS_FLAGS + 4, ADDRESS_FLAGS + 8, ADDRESS_FLAGS + 12,
                                    ADDRESS_FLAGS + 16, ADDRESS_FLAGS + 20, ADDRESS_FLAGS + 24, ADDRESS_FLAGS + 28};
    logic [31:0] value;
    for (int i = 0; i < 12; i++) begin
      apb_read(address[i], value);
      if (value !== expected_status[12 * index + i])
        report_error($sformatf("%s record %0d: register 0x%03h reads 0x%08h, expected 0x%08h",
                               case_name, index, address[i], value, expected_status[12 * index + i]));
    end
  endtask

  task automatic check_flags_clear();
    for (int i = 0; i < 8; i++) apb_check(ADDRESS_FLAGS + 4 * i, 32'h0);
  endtask

  // one record from an armed block
  task automatic run_record(input int index, input bit measure, input int limit);
    int target = records_done + 1;
    expect_index = index;
    expect_mode = 1;
    send_record(index, 1'b0, -1);
    wait_records(target, limit);
    $display("%s record %0d: %0d passes, beats 0 to 1023 in %0d cycles, beat 1023 %0d cycles after beat 511%s",
             case_name, index, expected_status[12 * index], last_beat_cycle - first_beat_cycle,
             last_beat_cycle - capture_end_cycle, measure ? "" : ", m_axis_tready toggling");
    if (measure) note_figures(index);
    check_status(index);
  endtask

  // records with saturation chosen by the bench
  // the output is not checked, only the flags and the schedule of the specification's channel choice

  logic [63:0] crafted_flags [0:3];

  task automatic craft_record(input int index);
    for (int beat = 0; beat < 512; beat++) begin
      logic [255:0] word;
      for (int i = 0; i < 32; i++) word[8 * i +: 8] = 8'(random_test(200) - 100);
      record_beats[512 * index + beat] = {beat == 0, word};
    end
    for (int c = 0; c < 4; c++) begin
      for (int segment = 0; segment < 64; segment++) begin
        if (crafted_flags[c][segment]) begin
          int beat = 512 * index + 8 * segment + random_test(8);
          record_beats[beat][64 * c + 8 * random_test(8) +: 8] = random_test(2) ? 8'h7F : 8'h80;
        end
      end
    end
  endtask

  task automatic random_flags(input int permille [0:3]);
    for (int c = 0; c < 4; c++)
      for (int segment = 0; segment < 64; segment++) crafted_flags[c][segment] = random_test(1000) < permille[c];
  endtask

  task automatic check_schedule();
    logic [3:0]  flagged [0:21];
    logic [1:0]  choice [0:21];
    logic [43:0] choice_bits;
    logic [31:0] value;
    int hard = 0;
    int passes = 22;
    for (int b = 0; b < 22; b++) begin
      for (int c = 0; c < 4; c++) begin
        flagged[b][c] = 1'b0;
        for (int segment = 3 * b - 1; segment <= 3 * b + 2; segment++)
          if (segment >= 0 && segment < 64 && crafted_flags[c][segment]) flagged[b][c] = 1'b1;
      end
      choice[b] = !flagged[b][0] ? 2'd0 : !flagged[b][1] ? 2'd1 : !flagged[b][2] ? 2'd2 : 2'd3;
      choice_bits[2 * b +: 2] = choice[b];
    end
    for (int b = 0; b < 21; b++) begin
      if (choice[b] != choice[b + 1]) begin
        if (choice[b] < choice[b + 1] ? flagged[b][choice[b + 1]] : flagged[b + 1][choice[b]]) hard++;
        else passes++;
      end
    end
    for (int i = 0; i < 8; i++) apb_check(ADDRESS_FLAGS + 4 * i, crafted_flags[i / 2][32 * (i % 2) +: 32]);
    apb_read(ADDRESS_PASSES, value);
    if (value !== passes) report_error($sformatf("crafted record: PASSES 0x%08h, expected %0d", value, passes));
    apb_read(ADDRESS_HARD, value);
    if (value !== hard) report_error($sformatf("crafted record: HARD 0x%08h, expected %0d", value, hard));
    apb_check(ADDRESS_CHOICE0, choice_bits[31:0]);
    apb_check(ADDRESS_CHOICE1, {20'd0, choice_bits[43:32]});
    $display("crafted record: %0d passes, %0d hard switches, choice 0x%011h", passes, hard, choice_bits);
  endtask

  task automatic run_crafted_record();
    int target = records_done + 1;
    craft_record(0);
    expect_mode = 2;
    apb_write(ADDRESS_CTRL, ARM);
    settle_cap(8);
    send_record(0, 1'b0, -1);
    wait_records(target, 20000);
    expect_mode = 0;
    check_schedule();
  endtask

  task automatic settle_cap(input int cycles);
    repeat (cycles) @(posedge cap_clk);
  endtask

  // resets

  real cap_reset_ns = 12.8;

  task automatic start_up();
    #150;
    @(posedge apb_clk);
    #1;
    apb_presetn = 1'b1;
    #0.4;
    core_rst_n = 1'b1;
    #0.3;
    cap_rst_n = 1'b1;
    judging = 1'b1;
    repeat (8) @(posedge apb_clk);
    apb_check(ADDRESS_ID, ID_VALUE);
  endtask

  // the core sees its reset two edges after assertion, so m_axis_tvalid is judged from the fourth
  task automatic core_reset_pulse(input real length, input int mode_after);
    real start = $realtime;
    core_rst_n = 1'b0;
    expect_mode = 2;
    repeat (4) @(posedge core_clk);
    quiet = 1'b1;
    out_beat = 0;
    expect_mode = mode_after;
    if (start + length > $realtime) #(start + length - $realtime);
    core_rst_n = 1'b1;
    quiet = 1'b0;
  endtask

  task automatic apb_reset_pulse(input real length);
    apb_presetn = 1'b0;
    #(length);
    apb_presetn = 1'b1;
  endtask

  task automatic cap_reset_pulse(input real length);
    cap_rst_n = 1'b0;
    #(length);
    cap_rst_n = 1'b1;
  endtask

  // refusals are allowed only while the core leaves reset
  task automatic first_access_after_core_reset();
    logic [31:0] data;
    bit refused;
    for (int attempt = 0; attempt < 8; attempt++) begin
      apb_access(1'b0, ADDRESS_ID, '0, data, refused);
      if (!refused) begin
        if (data !== ID_VALUE) report_error($sformatf("ID reads 0x%08h after core reset", data));
        return;
      end
    end
    report_error("APB still refused 8 transfers after core_rst_n rose");
  endtask

  task automatic check_record_clear();
    logic [11:0] address [0:3] = '{ADDRESS_HARD, ADDRESS_PASSES, ADDRESS_CHOICE0, ADDRESS_CHOICE1};
    string name [0:3] = '{"HARD", "PASSES", "CHOICE0", "CHOICE1"};
    logic [31:0] value;
    foreach (address[i]) begin
      apb_read(address[i], value);
      if (value !== 0) report_error($sformatf("%s reads 0x%08h after reset, expected 0", name[i], value));
    end
  endtask

  task automatic check_reset_values();
    apb_check(ADDRESS_CTRL, 0);
    apb_check(ADDRESS_STATUS, 0);
    apb_check(ADDRESS_IRQ_STATUS, 0);
    apb_check(ADDRESS_IRQ_ENABLE, 0);
    apb_check(ADDRESS_MISSED, 0);
    apb_check(ADDRESS_KADDR, 0);
    check_record_clear();
    check_flags_clear();
    apb_check(ADDRESS_ATT, 64);
    apb_check(ADDRESS_ATT + 4, 640);
    apb_check(ADDRESS_ATT + 8, 6400);
    apb_check(ADDRESS_ATT + 12, 64000);
    apb_check(ADDRESS_OFFSET + 4 * 5, 0);
    apb_check(ADDRESS_GAIN + 4 * 9, 1024);
    apb_check(ADDRESS_COEF + 4 * (8 * 14 + (taps - 1) / 2), 1024);
    apb_check(ADDRESS_COEF + 4 * (8 * 14), 0);
  endtask

  // core reset with APB inside and after
  task automatic core_reset_checked();
    logic [31:0] data;
    bit refused;
    @(posedge apb_clk);
    #5;
    filler_triggers = 6;
    fork
      core_reset_pulse(120.0, 0);
      begin
        #27;
        apb_access(1'b0, ADDRESS_ID, '0, data, refused);
        if (!refused) report_error("read during core reset not refused");
        apb_access(1'b1, ADDRESS_ATT, 32'h1, data, refused);
        if (!refused) report_error("write during core reset not refused");
      end
    join
    @(posedge apb_clk);
    #1;
    first_access_after_core_reset();
    check_reset_values();
  endtask

  // tests

  task automatic test_workload();
    watchdog_us = 200.0;
    load_case("workload");
    configure(1'b1);
    apb_write(ADDRESS_IRQ_ENABLE, DONE);
    apb_write(ADDRESS_CTRL, AUTO_REARM | ARM);
    apb_check(ADDRESS_CTRL, AUTO_REARM);
    apb_check(ADDRESS_STATUS, 1);
    settle_cap(60);
    for (int index = 0; index < record_count; index++) begin
      run_record(index, 1'b1, 20000);
      apb_check(ADDRESS_IRQ_STATUS, DONE);
      if (apb_irq !== 1'b1) report_error("apb_irq low with DONE set and enabled");
      apb_write(ADDRESS_IRQ_STATUS, DONE);
      apb_check(ADDRESS_STATUS, 1);
      settle_cap(8);
    end
    apb_check(ADDRESS_MISSED, 0);
    apb_check(ADDRESS_IRQ_STATUS, 0);
  endtask

  task automatic test_cases();
    string names [0:2] = '{"passes43", "choice", "ends"};
    watchdog_us = 250.0;
    load_case("passes43");
    configure(1'b1);
    foreach (names[n]) begin
      load_case(names[n]);
      for (int index = 0; index < record_count; index++) begin
        apb_write(ADDRESS_CTRL, ARM);
        settle_cap(8);
        run_record(index, 1'b1, 20000);
        apb_check(ADDRESS_STATUS, 0);
      end
    end
    apb_check(ADDRESS_MISSED, 0);

    // saturation chosen by the bench
    // channel 2 is flagged in block 8 alone, so the switch from block 7 on channel 2 to block 8 on channel 0 is hard
    crafted_flags = '{default: '0};
    crafted_flags[0][20] = 1'b1;
    crafted_flags[1][20] = 1'b1;
    crafted_flags[2][25] = 1'b1;
    run_crafted_record();
    for (int round = 0; round < 4; round++) begin
      random_flags('{300, 200, 120, 80});
      run_crafted_record();
    end
    apb_check(ADDRESS_MISSED, 0);
  endtask

  task automatic test_single(input string name);
    watchdog_us = 200.0;
    load_case(name);
    configure(1'b1);
    apb_write(ADDRESS_CTRL, AUTO_REARM | ARM);
    settle_cap(8);

    // beat 1 carries a second trigger, which counts as missed
    // with cap_clk at 0.8 ns it reaches the core in the cycle after the trigger beat, while control does not yet hold
    // the record, so only the capture unit's own state can count it
    extra_triggers[1] = 1'b1;
    for (int index = 0; index < record_count; index++) begin
      run_record(index, 1'b1, 20000);
      settle_cap(8);
    end
    extra_triggers = '0;
    apb_check(ADDRESS_MISSED, record_count);
  endtask

  task automatic test_backpressure();
    int lengths [0:4] = '{1, 2, 17, 30, 300};
    watchdog_us = 300.0;
    load_case("passes43");
    configure(1'b1);

    // drops at random beats
    ready_mode = 2;
    drop_total = 5;
    drop_next = 0;
    for (int i = 0; i < 5; i++) begin
      drop_beat[i] = 40 + 190 * i + random_test(60);
      drop_length[i] = lengths[i];
    end
    apb_write(ADDRESS_CTRL, ARM);
    settle_cap(8);
    run_record(0, 1'b0, 30000);
    if (drop_next != 5) report_error($sformatf("only %0d of 5 drops of m_axis_tready took place", drop_next));

    // random ready and capture gaps
    load_case("workload");
    ready_mode = 1;
    gap_percent = 20;
    apb_write(ADDRESS_CTRL, AUTO_REARM | ARM);
    settle_cap(8);
    for (int index = 1; index < 3; index++) begin
      ready_percent = index == 1 ? 50 : 85;
      run_record(index, 1'b0, 60000);
      settle_cap(8);
    end
    gap_percent = 0;
    ready_mode = 0;
    apb_check(ADDRESS_MISSED, 0);
  endtask

  // a CTRL write to an armed block against the trigger beat of a record, driven wanted ns after the write's setup phase
  // the two clocks slip by 0.4 ns in each apb_clk cycle, so the write waits for the cycle that puts a falling cap_clk
  // edge nearest to the wanted offset
  task automatic request_meets_trigger(input logic [31:0] request, input real wanted, output bit taken);
    real setup = 0.0;
    real beat = 0.0;
    real best = 1.0e9;
    real offset;
    string outcome;
    logic [31:0] state;
    logic [31:0] missed;
    apb_write(ADDRESS_CTRL, ARM);
    apb_check(ADDRESS_STATUS, 1);
    settle_cap(8);
    for (int cycle = 2; cycle < 10; cycle++) begin
      real start = APB_ORIGIN + apb_period * ($floor(($realtime - APB_ORIGIN) / apb_period) + cycle) + 0.2 * apb_period;
      real falling = CAP_ORIGIN + cap_period * ($floor((start + wanted - CAP_ORIGIN) / cap_period) + 0.5);
      real distance = falling - start - wanted;
      if (distance < 0.0) distance = -distance;
      if (distance < best) begin
        best = distance;
        setup = start;
        beat = falling;
      end
    end

    expect_index = 0;
    expect_mode = 1;
    fork
      begin
        #(setup - $realtime);
        apb_write(ADDRESS_CTRL, request);
      end
      begin
        #(beat - 0.75 * cap_period - $realtime);
        send_record(0, 1'b0, -1);
      end
    join
    offset = record_start_at - apb_setup_at;
    if (offset < beat - setup - 0.01 || offset > beat - setup + 0.01)
      report_error($sformatf("trigger beat %0.3f ns after the setup phase of CTRL 0x%0h, planned %0.3f ns", offset,
                             request, beat - setup));

    settle_cap(12);
    apb_read(ADDRESS_STATUS, state);
    taken = state == 7;
    if (taken) begin
      wait_records(records_done + 1, 20000);
      check_status(0);
      apb_check(ADDRESS_STATUS, 0);
      apb_check(ADDRESS_IRQ_STATUS, DONE);
      apb_write(ADDRESS_IRQ_STATUS, DONE);
    end else begin
      if (state != 0) report_error($sformatf("STATUS 0x%0h after CTRL 0x%0h met a trigger", state, request));
      expect_mode = 0;
      apb_check(ADDRESS_IRQ_STATUS, 0);
    end
    outcome = taken ? "record taken" : "disarmed";
    apb_read(ADDRESS_MISSED, missed);
    if (missed !== 0) begin
      report_error($sformatf("MISSED reads %0d after CTRL 0x%0h met a trigger %0.2f ns after its setup phase (%s)",
                             missed, request, offset, outcome));
      apb_write(ADDRESS_MISSED, 0);
    end
    $display("CTRL 0x%0h, trigger %0.2f ns after the setup phase: %s, MISSED %0d", request, offset, outcome, missed);
  endtask

  // both requests that disarm, swept in 0.4 ns steps of the trigger beat across the point where the outcome changes
  task automatic sweep_requests(input real first, input real last);
    logic [31:0] requests [0:1] = '{DISARM, ARM | DISARM};
    foreach (requests[r]) begin
      int records = 0;
      int steps = 0;
      for (real wanted = first; wanted < last + 0.2; wanted += 0.4) begin
        bit taken;
        request_meets_trigger(requests[r], wanted, taken);
        records += taken;
        steps++;
      end
      if (records == 0 || records == steps)
        report_error($sformatf("CTRL 0x%0h: %0d records in %0d steps, the outcome never changed", requests[r], records,
                               steps));
    end
  endtask

  task automatic test_control();
    logic [11:0] unmapped [0:11] = '{12'h030, 12'h034, 12'h03C, 12'h060, 12'h07C, 12'h090, 12'h0BC, 12'h140,
                                     12'h1FC, 12'h400, 12'h7F0, 12'hFFC};
    logic [31:0] data;
    int centre;
    watchdog_us = 800.0;
    load_case("passes43");
    centre = (taps - 1) / 2;
    filler_valid = 50;

    // reset values and decoding
    apb_check(12'h003, ID_VALUE);
    apb_check(ADDRESS_CTRL, 0);
    apb_check(ADDRESS_STATUS, 0);
    apb_check(ADDRESS_IRQ_STATUS, 0);
    apb_check(ADDRESS_IRQ_ENABLE, 0);
    apb_check(ADDRESS_MISSED, 0);
    apb_check(ADDRESS_KADDR, 0);
    check_record_clear();
    check_flags_clear();
    apb_check(ADDRESS_ATT, 64);
    apb_check(ADDRESS_ATT + 4, 640);
    apb_check(ADDRESS_ATT + 8, 6400);
    apb_check(ADDRESS_ATT + 12, 64000);
    for (int index = 0; index < 16; index++) begin
      apb_check(ADDRESS_OFFSET + 4 * index, 0);
      apb_check(ADDRESS_GAIN + 4 * index, 1024);
      for (int k = 0; k < 8; k++) apb_check(ADDRESS_COEF + 4 * (8 * index + k), k == centre ? 1024 : 0);
    end
    for (int i = 0; i < 12; i++) begin
      apb_read_refused(unmapped[i]);
      apb_write_refused(unmapped[i], 32'hFFFF_FFFF);
    end
    apb_write(ADDRESS_ID, 32'h0);
    apb_check(ADDRESS_ID, ID_VALUE);

    // configuration read-back
    configure(1'b1);
    apb_check(ADDRESS_KADDR, 0);
    for (int i = 0; i < config_count - 1025; i++) begin
      logic [11:0] address = config_words[i][43:32];
      logic [31:0] mask = address < ADDRESS_OFFSET ? 32'hFFFF : address < ADDRESS_GAIN ? 32'hFF : 32'hFFF;
      apb_check_filled(address, config_words[i][31:0] & mask);
    end
    for (int index = 0; index < 16; index++) begin
      for (int k = taps; k < 8; k++) begin
        apb_write(ADDRESS_COEF + 4 * (8 * index + k), 32'h7FF);
        apb_check(ADDRESS_COEF + 4 * (8 * index + k), 0);
      end
    end
    apb_write(ADDRESS_KADDR, 0);
    for (int i = 0; i < 1024; i++) apb_check(ADDRESS_KDATA, config_words[config_count - 1024 + i][31:0]);
    apb_check(ADDRESS_KADDR, 0);
    apb_write(ADDRESS_KADDR, 1023);
    apb_check(ADDRESS_KDATA, config_words[config_count - 1][31:0]);
    apb_check(ADDRESS_KADDR, 0);
    apb_write(ADDRESS_KADDR, 32'h155);
    apb_check(ADDRESS_KDATA, config_words[config_count - 1024 + 32'h155][31:0]);
    apb_check_filled(ADDRESS_KADDR, 32'h156);

    // triggers while idle
    filler_triggers = 5;
    settle_cap(40);
    apb_check(ADDRESS_STATUS, 0);
    apb_check(ADDRESS_MISSED, 0);

    // ARM and DISARM
    apb_write(ADDRESS_CTRL, ARM);
    apb_check(ADDRESS_STATUS, 1);
    apb_check(ADDRESS_CTRL, 0);
    apb_write(ADDRESS_CTRL, ARM);
    apb_check(ADDRESS_STATUS, 1);
    apb_write(ADDRESS_CTRL, DISARM);
    apb_check(ADDRESS_STATUS, 0);
    apb_write(ADDRESS_CTRL, ARM | DISARM);
    apb_check(ADDRESS_STATUS, 0);
    apb_write(ADDRESS_CTRL, ARM);
    apb_write(ADDRESS_CTRL, ARM | DISARM);
    apb_check(ADDRESS_STATUS, 0);
    apb_write(ADDRESS_CTRL, AUTO_REARM | ARM);
    apb_check(ADDRESS_CTRL, AUTO_REARM);
    apb_check(ADDRESS_STATUS, 1);
    apb_write(ADDRESS_CTRL, AUTO_REARM | DISARM);
    apb_check(ADDRESS_STATUS, 0);
    apb_write(ADDRESS_CTRL, 0);
    apb_check(ADDRESS_CTRL, 0);

    // reads leave registers alone whatever apb_pwdata holds
    for (int value = 0; value < 4; value++) begin
      apb_write(ADDRESS_IRQ_ENABLE, value);
      apb_check_filled(ADDRESS_IRQ_ENABLE, value);
    end
    read_fill_on = 1'b1;
    read_fill = AUTO_REARM | ARM;
    apb_check(ADDRESS_CTRL, 0);
    read_fill_on = 1'b0;
    apb_check(ADDRESS_STATUS, 0);

    // interrupt enable
    apb_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF);
    apb_check(ADDRESS_IRQ_ENABLE, 3);
    apb_write(ADDRESS_IRQ_ENABLE, DONE);
    if (apb_irq !== 1'b0) report_error("apb_irq high with IRQ_STATUS clear");

    // slow capture, requests while busy
    apb_write(ADDRESS_KADDR, 32'h2A);
    apb_write(ADDRESS_CTRL, ARM);
    settle_cap(8);
    gap_percent = 70;
    extra_triggers = '0;
    extra_triggers[1] = 1'b1;
    extra_triggers[200] = 1'b1;
    extra_triggers[511] = 1'b1;
    expect_index = 0;
    expect_mode = 1;
    fork
      send_record(0, 1'b0, -1);
      begin
        wait (beat_driven >= 40);
        apb_check(ADDRESS_STATUS, 6);
        apb_write(ADDRESS_CTRL, ARM);
        apb_write(ADDRESS_CTRL, DISARM);
        apb_write(ADDRESS_CTRL, ARM | DISARM);
        apb_check(ADDRESS_STATUS, 6);
        apb_read_refused(ADDRESS_KDATA);
        apb_write_refused(ADDRESS_KDATA, 32'h0);
        apb_check(ADDRESS_KADDR, 32'h2A);
        apb_write_refused(ADDRESS_ATT, 32'h1);
        apb_write_refused(ADDRESS_OFFSET + 4 * 3, 32'h55);
        apb_write_refused(ADDRESS_GAIN + 4 * 7, 32'h1);
        apb_write_refused(ADDRESS_COEF + 4 * (8 * 2 + centre), 32'h0);
        apb_check(ADDRESS_ATT, config_words[0][31:0]);
        apb_check(ADDRESS_CTRL, 0);
      end
    join
    gap_percent = 0;
    extra_triggers = '0;
    wait_state(7, 20);
    filler_triggers = 2;
    apb_read_refused(ADDRESS_KDATA);
    apb_check(ADDRESS_KADDR, 32'h2A);
    apb_write_refused(ADDRESS_ATT + 12, 32'h1);
    apb_write_refused(ADDRESS_COEF + 4 * (8 * 15), 32'h123);
    apb_write(ADDRESS_CTRL, DISARM);
    apb_check(ADDRESS_GAIN + 4 * 7, config_words[4 + 7 * (2 + taps) + 1][31:0]);
    wait_records(1, 20000);
    check_status(0);
    apb_check(ADDRESS_STATUS, 0);
    apb_check_filled(ADDRESS_MISSED, 5);
    read_fill_on = 1'b1;
    read_fill = DONE | ABORT;
    apb_check(ADDRESS_IRQ_STATUS, DONE);
    apb_check(ADDRESS_IRQ_STATUS, DONE);
    read_fill_on = 1'b0;
    settle_cap(20);
    if (apb_irq !== 1'b1) report_error("apb_irq low with DONE set and enabled");

    // write-1-to-clear and apb_irq
    apb_write(ADDRESS_IRQ_ENABLE, 0);
    settle_cap(20);
    if (apb_irq !== 1'b0) report_error("apb_irq high with its status bits disabled");
    apb_write(ADDRESS_IRQ_ENABLE, DONE);
    apb_write(ADDRESS_IRQ_STATUS, ABORT);
    apb_check(ADDRESS_IRQ_STATUS, DONE);
    settle_cap(20);
    if (apb_irq !== 1'b1) report_error("apb_irq low after DONE was enabled again");
    apb_write(ADDRESS_IRQ_STATUS, DONE);
    apb_check(ADDRESS_IRQ_STATUS, 0);
    settle_cap(20);
    if (apb_irq !== 1'b0) report_error("apb_irq high after DONE was cleared");
    apb_write(ADDRESS_MISSED, 32'h1234);
    apb_check(ADDRESS_MISSED, 0);
    filler_triggers = 3;
    settle_cap(40);
    apb_check(ADDRESS_MISSED, 0);

    // record after the refusals
    apb_write(ADDRESS_CTRL, AUTO_REARM | ARM);
    settle_cap(8);
    run_record(0, 1'b1, 20000);
    apb_check(ADDRESS_STATUS, 1);
    apb_check(ADDRESS_MISSED, 0);

    // DISARM against a trigger
    load_case("workload");
    apb_write(ADDRESS_CTRL, 0);
    sweep_requests(10.0, 18.0);
    apb_check(ADDRESS_MISSED, 0);
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    bit refused;
    watchdog_us = 300.0;

    // core reset after a record
    // extreme record 1 leaves HARD, PASSES, CHOICE0 and CHOICE1 all non-zero
    load_case("extreme");
    configure(1'b1);
    apb_write(ADDRESS_CTRL, ARM);
    settle_cap(8);
    run_record(1, 1'b1, 20000);
    apb_check(ADDRESS_IRQ_STATUS, DONE);
    @(posedge apb_clk);
    #5;
    core_reset_pulse(CORE_RESET_NS, 0);
    first_access_after_core_reset();
    check_reset_values();

    load_case("workload");
    configure(1'b1);
    apb_write(ADDRESS_IRQ_ENABLE, DONE);
    apb_write(ADDRESS_CTRL, ARM);
    settle_cap(8);
    run_record(0, 1'b1, 20000);

    // APB reset during output
    apb_write(ADDRESS_CTRL, ARM);
    settle_cap(8);
    expect_index = 1;
    expect_mode = 1;
    send_record(1, 1'b0, -1);
    wait (out_beat >= 200);
    if (apb_irq !== 1'b1) report_error("apb_irq low with DONE set and enabled");
    fork
      begin
        apb_access(1'b0, ADDRESS_ID, '0, data, refused);
        if (!apb_dropped && (refused || data !== ID_VALUE)) report_error("read cut by the APB reset returned a wrong answer");
      end
      begin
        @(posedge apb_clk);
        #13;
        apb_presetn = 1'b0;
      end
    join
    repeat (3) @(posedge apb_clk);
    repeat (5) begin
      @(posedge apb_clk);
      if (apb_irq !== 1'b0) report_error("apb_irq high during the APB reset");
    end
    #1;
    apb_presetn = 1'b1;
    first_access_after_apb_reset();
    repeat (8) @(posedge apb_clk);
    if (apb_irq !== 1'b1) report_error("apb_irq did not return 8 cycles after the APB reset");
    apb_check(ADDRESS_IRQ_ENABLE, DONE);
    apb_check(ADDRESS_ATT, config_words[0][31:0]);
    apb_check(ADDRESS_STATUS, 7);
    wait_records(records_done + 1, 20000);
    check_status(1);

    // core reset in each phase
    for (int point = 0; point < 3; point++) begin
      apb_write(ADDRESS_CTRL, AUTO_REARM | ARM);
      settle_cap(8);
      expect_index = 2;
      expect_mode = 1;
      if (point == 0) begin
        fork
          send_record(2, 1'b0, -1);
          begin
            wait (beat_driven >= 200);
            core_reset_checked();
          end
        join
      end else begin
        send_record(2, 1'b0, -1);
        if (point == 1) repeat (100) @(posedge core_clk);
        else wait (out_beat >= 300);
        core_reset_checked();
      end
      settle_cap(20);
      apb_check(ADDRESS_STATUS, 0);
      apb_check(ADDRESS_MISSED, 0);
      configure(1'b0);
      apb_write(ADDRESS_CTRL, ARM);
      settle_cap(8);
      run_record(point + 1, 1'b1, 20000);
    end
  endtask

  task automatic first_access_after_apb_reset();
    logic [31:0] data;
    bit refused;
    apb_access(1'b0, ADDRESS_ID, '0, data, refused);
    if (refused || data !== ID_VALUE)
      report_error($sformatf("first read after the APB reset: 0x%08h, refused %b", data, refused));
  endtask

  // abort or no effect
  task automatic abort_outcome(input bit abort_expected, input logic [31:0] state_expected);
    logic [31:0] status;
    settle_cap(12);
    apb_check(ADDRESS_STATUS, state_expected);
    apb_read(ADDRESS_IRQ_STATUS, status);
    if (status[1] !== abort_expected) report_error($sformatf("IRQ_STATUS.ABORT is %b, expected %b", status[1], abort_expected));
    if (abort_expected) begin
      check_flags_clear();
      apb_write(ADDRESS_IRQ_STATUS, ABORT);
    end
  endtask

  task automatic test_reset_cap();
    logic [31:0] status;
    watchdog_us = 300.0;
    cap_reset_ns = 8.0 * (core_period > cap_period ? core_period : cap_period);
    load_case("workload");
    configure(1'b1);
    apb_write(ADDRESS_IRQ_ENABLE, ABORT);
    apb_write(ADDRESS_CTRL, ARM);
    settle_cap(8);
    run_record(2, 1'b1, 20000);

    // abort at beat 300
    apb_write(ADDRESS_CTRL, ARM);
    settle_cap(8);
    send_record(1, 1'b0, 300);
    #(cap_reset_ns);
    cap_rst_n = 1'b1;
    settle_cap(20);
    if (apb_irq !== 1'b1) report_error("apb_irq low with ABORT set and enabled");
    abort_outcome(1'b1, 0);
    settle_cap(8);
    if (apb_irq !== 1'b0) report_error("apb_irq high after ABORT was cleared");

    // during processing
    apb_write(ADDRESS_CTRL, ARM);
    settle_cap(8);
    expect_index = 1;
    expect_mode = 1;
    send_record(1, 1'b0, -1);
    repeat (200) @(posedge core_clk);
    cap_reset_pulse(cap_reset_ns);
    wait_records(records_done + 1, 20000);
    check_status(1);
    abort_outcome(1'b0, 0);

    // abort at beat 511, record in the first cycle after
    apb_write(ADDRESS_CTRL, AUTO_REARM | ARM);
    settle_cap(8);
    send_record(3, 1'b0, 511);
    #(cap_reset_ns);
    @(negedge cap_clk);
    cap_rst_n = 1'b1;
    expect_index = 0;
    expect_mode = 1;
    gap_beats[100] = 1'b1;
    send_record(0, 1'b1, -1);
    gap_beats = '0;

    // during output
    wait (out_beat >= 500);
    cap_reset_pulse(cap_reset_ns);
    wait_records(records_done + 1, 20000);
    check_status(0);
    apb_read(ADDRESS_IRQ_STATUS, status);
    if (status[1] !== 1'b1) report_error("IRQ_STATUS.ABORT not set by the abort at beat 511");
    apb_write(ADDRESS_IRQ_STATUS, ABORT);

    // reset with beat 0
    apb_write(ADDRESS_CTRL, 0);
    apb_check(ADDRESS_STATUS, 1);
    send_record(1, 1'b0, 0);
    #(cap_reset_ns);
    cap_rst_n = 1'b1;
    abort_outcome(1'b0, 1);
    run_record(1, 1'b1, 20000);

    // reset with beat 1
    // the trigger beat may still sit in the FIFO and be cleared with it, so either outcome is accepted
    apb_write(ADDRESS_CTRL, ARM);
    settle_cap(8);
    send_record(3, 1'b0, 1);
    #(cap_reset_ns);
    cap_rst_n = 1'b1;
    settle_cap(12);
    apb_read(ADDRESS_IRQ_STATUS, status);
    if (status[1]) begin
      abort_outcome(1'b1, 0);
      apb_write(ADDRESS_CTRL, ARM);
    end else begin
      abort_outcome(1'b0, 1);
    end
    settle_cap(8);
    run_record(3, 1'b1, 20000);

    // aborts with saturated trigger beats left in the FIFO
    // AUTO_REARM arms the block while the FIFO read side is still in reset, where no beat may start a record
    // or set a flag, and the number of beats moves the FIFO pointers through all 16 values at the reset
    for (int beat = 0; beat < 512; beat++) record_beats[512 * 3 + beat] = {1'b1, {32{8'h7F}}};
    filler_valid = 0;
    apb_write(ADDRESS_CTRL, AUTO_REARM | ARM);
    for (int stop = 24; stop < 40; stop++) begin
      settle_cap(8);
      send_record(3, 1'b0, stop);
      #(cap_reset_ns);
      cap_rst_n = 1'b1;
      abort_outcome(1'b1, 1);
    end
    filler_valid = 60;
    apb_write(ADDRESS_MISSED, 0);
    run_record(2, 1'b1, 20000);
    apb_check(ADDRESS_MISSED, 0);
  endtask

  // a reset that falls offset ns after one transfer starts
  // a write in flight when apb_presetn falls may have landed or not, so IRQ_ENABLE may hold either value after it
  logic [31:0] irq_enable_value = '0;
  logic [31:0] att_value = '0;
  int transfer_served = 0;
  int transfer_refused = 0;
  int transfer_dropped = 0;

  task automatic transfer_meets_reset(input bit core, input bit write, input real offset);
    logic [11:0] address = write ? ADDRESS_IRQ_ENABLE : ADDRESS_ATT + 4;
    logic [31:0] written = (irq_enable_value + 1) & 32'h3;
    logic [31:0] data;
    string kind = write ? "write" : "read";
    bit refused;
    bit dropped;
    @(posedge apb_clk);
    #(0.2 * apb_period);
    fork
      apb_access(write, address, written, data, refused);
      begin
        #(offset);
        if (core) core_rst_n = 1'b0;
        else apb_presetn = 1'b0;
        #(core ? CORE_RESET_NS : APB_RESET_NS);
        core_rst_n = 1'b1;
        apb_presetn = 1'b1;
      end
    join
    dropped = apb_dropped;
    if (dropped) transfer_dropped++;
    else if (refused) transfer_refused++;
    else transfer_served++;
    if (!core && !dropped && refused)
      report_error($sformatf("%s of 0x%03h refused before apb_presetn fell", kind, address));
    if (!dropped && !refused && !write && data !== att_value)
      report_error($sformatf("read of ATT1 ahead of a reset at %0.1f ns returned 0x%08h, expected 0x%08h", offset, data,
                             att_value));

    if (core) first_access_after_core_reset();
    else first_access_after_apb_reset();
    if (core) begin
      irq_enable_value = 0;
      att_value = 640;
    end
    apb_read(ADDRESS_IRQ_ENABLE, data);
    if (write && !core && (data === written || !dropped)) irq_enable_value = written;
    if (data !== irq_enable_value)
      report_error($sformatf("IRQ_ENABLE reads 0x%08h after a reset at %0.1f ns, expected 0x%08h", data, offset,
                             irq_enable_value));
    apb_check(ADDRESS_ATT + 4, att_value);
  endtask

  // from the setup phase until acknowledge has fallen on the APB side, in steps shorter than a core_clk period
  task automatic sweep_transfer(input bit core);
    string name = core ? "core_rst_n" : "apb_presetn";
    transfer_served = 0;
    transfer_refused = 0;
    transfer_dropped = 0;
    for (int step = 0; step < 90; step++) begin
      transfer_meets_reset(core, 1'b0, 0.8 * step);
      transfer_meets_reset(core, 1'b1, 0.8 * step);
    end
    $display("%s against 90 reads and 90 writes: %0d served, %0d refused, %0d dropped", name, transfer_served,
             transfer_refused, transfer_dropped);
  endtask

  // core_rst_n leaves an idle block with reset values and no output
  task automatic core_reset_outcome(input real offset);
    logic [31:0] state;
    settle_cap(12);
    first_access_after_core_reset();
    apb_read(ADDRESS_STATUS, state);
    if (state !== 0) report_error($sformatf("STATUS 0x%0h after core_rst_n at %0.2f ns", state, offset));
    apb_check(ADDRESS_IRQ_STATUS, 0);
    apb_check(ADDRESS_MISSED, 0);
    check_record_clear();
    check_flags_clear();
  endtask

  // reset sweeps
  task automatic test_reset_sweep();
    logic [31:0] state, status;
    int continued = 0;
    watchdog_us = 900.0;
    cap_reset_ns = 8.0 * (core_period > cap_period ? core_period : cap_period);
    load_case("workload");
    configure(1'b1);

    for (int step = 0; step < 8; step++) begin
      apb_write(ADDRESS_CTRL, ARM);
      settle_cap(8);
      fork
        send_record(1, 1'b0, -1);
        begin
          wait (beat_driven == 299);
          #(0.8 + 0.4 * step);
          cap_rst_n = 1'b0;
        end
      join_any
      wait (!record_sending);
      #(cap_reset_ns);
      cap_rst_n = 1'b1;
      abort_outcome(1'b1, 0);
    end
    apb_write(ADDRESS_CTRL, ARM);
    settle_cap(8);
    run_record(1, 1'b1, 20000);

    // across the end of capture, either a clean abort or a whole record
    for (int step = 0; step < 64 && continued < 4; step++) begin
      real offset = -1.6 + 0.3 * step;
      apb_write(ADDRESS_CTRL, ARM);
      settle_cap(8);
      expect_index = 0;
      expect_mode = 1;
      fork
        send_record(0, 1'b0, -1);
        begin
          wait (beat_driven == 509);
          #(2.0 * cap_period + 0.8 + offset);
          cap_rst_n = 1'b0;
          #(cap_reset_ns);
          cap_rst_n = 1'b1;
        end
      join
      settle_cap(12);
      apb_read(ADDRESS_STATUS, state);
      apb_read(ADDRESS_IRQ_STATUS, status);
      if (state == 7 && status[1] == 1'b0) begin
        continued++;
        wait_records(records_done + 1, 20000);
        check_status(0);
      end else if (state == 0 && status[1] == 1'b1) begin
        continued = 0;
        expect_mode = 0;
        check_flags_clear();
        apb_write(ADDRESS_IRQ_STATUS, ABORT);
      end else begin
        report_error($sformatf("reset %0.2f ns after beat 511: STATUS 0x%0h, IRQ_STATUS 0x%0h", offset, state, status));
        expect_mode = 0;
      end
      $display("reset %0.2f ns from the edge of beat 511: %s", offset, state == 7 ? "record kept" : "aborted");
    end
    if (continued < 4) report_error("no record survived a reset late in the sweep");

    // apb_presetn and core_rst_n across an APB transfer
    apb_write(ADDRESS_IRQ_ENABLE, 0);
    apb_write(ADDRESS_ATT + 4, 32'h5A5A);
    irq_enable_value = 0;
    att_value = 32'h5A5A;
    sweep_transfer(1'b0);
    sweep_transfer(1'b1);

    // core_rst_n across the capture crossing, at beat 300 and then across the end of capture
    for (int step = 0; step < 8; step++) begin
      apb_write(ADDRESS_CTRL, ARM);
      settle_cap(8);
      fork
        send_record(1, 1'b0, -1);
        begin
          wait (beat_driven == 299);
          #(0.8 + 0.4 * step);
          core_rst_n = 1'b0;
          #(CORE_RESET_NS);
          core_rst_n = 1'b1;
        end
      join
      core_reset_outcome(0.8 + 0.4 * step);
    end
    for (int step = 0; step < 36; step++) begin
      real offset = -1.6 + 0.3 * step;
      apb_write(ADDRESS_CTRL, ARM);
      settle_cap(8);
      fork
        send_record(0, 1'b0, -1);
        begin
          wait (beat_driven == 509);
          #(2.0 * cap_period + 0.8 + offset);
          core_rst_n = 1'b0;
          #(CORE_RESET_NS);
          core_rst_n = 1'b1;
        end
      join
      core_reset_outcome(offset);
    end
    configure(1'b0);
    apb_write(ADDRESS_CTRL, ARM);
    settle_cap(8);
    run_record(2, 1'b1, 20000);
    apb_check(ADDRESS_MISSED, 0);
  endtask

  // random traffic and resets
  bit traffic_on = 1'b0;

  task automatic random_apb_traffic();
    logic [11:0] readable [0:9] = '{ADDRESS_ID, ADDRESS_CTRL, ADDRESS_STATUS, ADDRESS_IRQ_STATUS, ADDRESS_MISSED,
                                     ADDRESS_PASSES, ADDRESS_KADDR, ADDRESS_KDATA, ADDRESS_FLAGS + 8, ADDRESS_ATT + 4};
    logic [31:0] data;
    bit refused;
    while (traffic_on) begin
      case (random_test(6))
        0: apb_access(1'b1, ADDRESS_CTRL, AUTO_REARM | ARM, data, refused);
        1: apb_access(1'b1, ADDRESS_IRQ_STATUS, random_test(4), data, refused);
        2: apb_access(1'b1, ADDRESS_MISSED, 0, data, refused);
        3: apb_access(1'b1, ADDRESS_ATT + 4 * random_test(4), random_test(65536), data, refused);
        default: apb_access(1'b0, readable[random_test(10)], '0, data, refused);
      endcase
      if (apb_presetn !== 1'b1) wait (apb_presetn === 1'b1);
      repeat (random_test(4)) @(posedge apb_clk);
    end
  endtask

  task automatic random_resets(input logic [2:0] chosen);
    real length [0:2];
    real start [0:2];
    length[0] = CORE_RESET_NS * (1.0 + random_test(25) / 100.0);
    length[1] = cap_reset_ns * (1.0 + random_test(25) / 100.0);
    length[2] = APB_RESET_NS * (1.0 + random_test(25) / 100.0);
    for (int i = 0; i < 3; i++) start[i] = random_test(60000) / 1000.0;
    $display("resets%s%s%s from %0.3f ns, at output beat %0d", chosen[0] ? " core" : "", chosen[1] ? " cap" : "",
             chosen[2] ? " apb" : "", $realtime, out_beat);
    fork
      if (chosen[0]) begin #(start[0]); core_reset_pulse(length[0], 2); end
      if (chosen[1]) begin #(start[1]); cap_reset_pulse(length[1]); end
      if (chosen[2]) begin #(start[2]); apb_reset_pulse(length[2]); end
    join
  endtask

  // back to idle
  task automatic recover();
    logic [31:0] state;
    bit refused;
    filler_trigger_permille = 0;
    ready_mode = 0;
    for (int attempt = 0; attempt < 400; attempt++) begin
      apb_access(1'b0, ADDRESS_STATUS, '0, state, refused);
      if (refused) continue;
      if (state == 0) break;
      if (state == 1) apb_write(ADDRESS_CTRL, DISARM);
      else repeat (100) @(posedge core_clk);
    end
    apb_check(ADDRESS_STATUS, 0);
    if (out_beat != 0) report_error($sformatf("the stream stopped at beat %0d of a record", out_beat));
    expect_mode = 0;
  endtask

  task automatic test_reset_random();
    watchdog_us = 600.0;
    cap_reset_ns = 8.0 * (core_period > cap_period ? core_period : cap_period);
    load_case("workload");
    configure(1'b1);
    for (int round = 1; round < 8; round++) begin
      int index = random_test(4);
      expect_mode = 2;
      ready_mode = 1;
      ready_percent = 70;
      filler_valid = 70;
      filler_trigger_permille = 4;
      traffic_on = 1'b1;
      fork
        random_apb_traffic();
        begin
          #(1000.0 + random_test(6000));
          random_resets(round[2:0]);
          #(200.0 + random_test(400));
          traffic_on = 1'b0;
        end
      join
      recover();
      configure(1'b0);
      apb_write(ADDRESS_IRQ_STATUS, DONE | ABORT);
      apb_write(ADDRESS_MISSED, 0);
      apb_write(ADDRESS_CTRL, ARM);
      settle_cap(8);
      run_record(index, 1'b1, 20000);
      apb_check(ADDRESS_MISSED, 0);
    end
  endtask

  // dispatch

  initial begin
    string test = "workload";
    int seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_folder));
    void'($value$plusargs("period_ns=%f", core_period));
    random_state_test = shuffle(32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B));
    random_state_cap = shuffle(random_state_test ^ 32'h5bd1_e995);
    random_state_ready = shuffle(random_state_cap ^ 32'h27d4_eb2f);
    void'($value$plusargs("cap_period_ns=%f", cap_period));
    void'($value$plusargs("apb_period_ns=%f", apb_period));
    void'($value$plusargs("burst=%d", burst_beats));
    void'($value$plusargs("pause=%d", burst_pause));
    $display("test %s, seed %0d, core_clk %0.4f ns, cap_clk %0.4f ns, apb_clk %0.4f ns", test, seed, core_period,
             cap_period, apb_period);
    start_up();
    case (test)
      "workload": test_workload();
      "cases": test_cases();
      "step65": test_single("step65");
      "extreme": test_single("extreme");
      "backpressure": test_backpressure();
      "control": test_control();
      "reset_core": test_reset_core();
      "reset_cap": test_reset_cap();
      "reset_sweep": test_reset_sweep();
      "reset_random": test_reset_random();
      default: stop_with_failure($sformatf("unknown test %s", test));
    endcase
    repeat (50) @(posedge core_clk);
    if (measured > 0) begin
      $display("FIGURE engine_samples_per_cycle %0.4f", lowest_rate);
      $display("FIGURE record_cycles %0d", highest_cycles);
    end
    if (error_count == 0 && stream_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors, %0d stream rule violations", error_count, stream_errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
