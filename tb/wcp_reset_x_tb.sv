`timescale 1ns/1ps

module wcp_reset_x_tb;

  localparam real CORE_PERIOD = 0.8889;
  localparam real CAP_PERIOD = 1.6;
  localparam real APB_PERIOD = 10.0;
  localparam real CORE_ORIGIN = 0.31;
  localparam real CAP_ORIGIN = 0.57;
  localparam real APB_ORIGIN = 2.0;
  localparam real RESET_NS = 120.0;

  // a domain sees a reset 2 edges after assertion and its registers take the reset value on the third
  localparam int SEEN_EDGES = 3;
  // and leaves it 4 edges after release
  localparam int RELEASE_EDGES = 5;

  localparam int FREE = 0;
  localparam int KNOWN = 1;
  localparam int LOW = 2;

  localparam int TVALID = 0;
  localparam int TLAST = 1;
  localparam int PREADY = 2;
  localparam int PSLVERR = 3;
  localparam int IRQ = 4;
  localparam int SCAN_OUT = 5;
  localparam int PRDATA = 6;
  localparam int OUTPUTS = 7;

  int window_cycles = 200;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         cap_clk = 1'b0;
  logic         cap_rst_n = 1'b1;
  logic [255:0] cap_data = '0;
  logic         cap_valid = 1'b0;
  logic         cap_trig = 1'b0;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         m_axis_tlast;
  logic         apb_clk = 1'b0;
  logic         apb_presetn = 1'b1;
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

  // clocks

  initial begin
    longint half;
    half = 0;
    forever begin
      #(CORE_ORIGIN + half * CORE_PERIOD / 2.0 - $realtime);
      core_clk = ~core_clk;
      half++;
    end
  end

  initial begin
    longint half;
    half = 0;
    forever begin
      #(CAP_ORIGIN + half * CAP_PERIOD / 2.0 - $realtime);
      cap_clk = ~cap_clk;
      half++;
    end
  end

  initial begin
    longint half;
    half = 0;
    forever begin
      #(APB_ORIGIN + half * APB_PERIOD / 2.0 - $realtime);
      apb_clk = ~apb_clk;
      half++;
    end
  end

  // requirements and counts

  int mode [OUTPUTS];
  int samples_known [OUTPUTS];
  int samples_low [OUTPUTS];
  int samples_free [OUTPUTS];
  int unknown [OUTPUTS];
  int high [OUTPUTS];
  int errors = 0;
  string phase = "power-up";

  initial
    for (int index = 0; index < OUTPUTS; index++) begin
      mode[index] = FREE;
      samples_known[index] = 0;
      samples_low[index] = 0;
      samples_free[index] = 0;
      unknown[index] = 0;
      high[index] = 0;
    end

  function automatic string name_of(input int index);
    case (index)
      TVALID: return "m_axis_tvalid";
      TLAST: return "m_axis_tlast";
      PREADY: return "apb_pready";
      PSLVERR: return "apb_pslverr";
      IRQ: return "apb_irq";
      PRDATA: return "apb_prdata";
      default: return "scan_out";
    endcase
  endfunction

  function automatic string clock_of(input int index);
    return (index == PREADY || index == PSLVERR || index == IRQ || index == PRDATA) ? "apb_clk" : "core_clk";
  endfunction

  logic [11:0] read_address = '0;

  task automatic judge(input int index, input logic [31:0] value, input int width);
    bit is_unknown = 1'b0;
    bit is_high = 1'b0;
    string required;
    string label;
    if (mode[index] == FREE) begin
      samples_free[index]++;
      return;
    end
    for (int b = 0; b < width; b++) begin
      if (value[b] === 1'b1) is_high = 1'b1;
      else if (value[b] !== 1'b0) is_unknown = 1'b1;
    end
    if (mode[index] == LOW) samples_low[index]++;
    else samples_known[index]++;
    if (is_unknown) unknown[index]++;
    else if (mode[index] == LOW && is_high) high[index]++;
    if (is_unknown || (mode[index] == LOW && is_high)) begin
      errors++;
      if (unknown[index] + high[index] <= 3) begin
        required = mode[index] == LOW ? "0" : "a known value";
        if (index == PRDATA) label = $sformatf("apb_prdata of a read of 0x%03h", read_address);
        else label = name_of(index);
        if (width == 1)
          $display("reset_x: ERROR at %0.3f ns (%s): %s is %b, %s required", $realtime, phase, label, value[0],
                   required);
        else if (width == 16)
          $display("reset_x: ERROR at %0.3f ns (%s): %s is %b, %s required", $realtime, phase, label, value[15:0],
                   required);
        else
          $display("reset_x: ERROR at %0.3f ns (%s): %s is %h, %s required", $realtime, phase, label, value,
                   required);
      end
    end
  endtask

  // sampled mid-cycle, away from every edge of the output's clock
  always @(negedge core_clk) begin
    judge(TVALID, {15'd0, m_axis_tvalid}, 1);
    judge(TLAST, {15'd0, m_axis_tlast}, 1);
    judge(SCAN_OUT, scan_out, 16);
  end

  always @(negedge apb_clk) begin
    judge(PREADY, {15'd0, apb_pready}, 1);
    judge(PSLVERR, {15'd0, apb_pslverr}, 1);
    judge(IRQ, {15'd0, apb_irq}, 1);
  end

  task automatic set_mode(input int index, input int value);
    mode[index] = value;
  endtask

  // apb_prdata on the edge that completes a read
  // a refused read returns 0, and KDATA is left unjudged because the kernel SRAM has no reset
  int record_reads = 0;

  task automatic judge_read(input logic [11:0] address);
    if (apb_pslverr === 1'b1) mode[PRDATA] = LOW;
    else if (address == 12'h02C) mode[PRDATA] = FREE;
    else mode[PRDATA] = KNOWN;
    read_address = address;
    judge(PRDATA, apb_prdata, 32);
    if (mode[PRDATA] == KNOWN && address >= 12'h018 && address <= 12'h024) record_reads++;
  endtask

  // stimulus

  logic [31:0] random_state = 32'h1;

  function automatic logic [31:0] shuffle(input logic [31:0] state);
    logic [31:0] next = state;
    next ^= next << 13;
    next ^= next >> 17;
    next ^= next << 5;
    return next;
  endfunction

  bit traffic = 1'b0;

  always @(posedge core_clk) begin
    #(CORE_PERIOD / 4.0);
    random_state = shuffle(random_state);
    m_axis_tready = traffic ? random_state[7] : 1'b0;
  end

  logic refused;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waits = 0;
    @(posedge apb_clk);
    #2.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_clk);
    #2.0;
    apb_penable = 1'b1;
    forever begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1 || ++waits == 200) break;
    end
    if (!write && apb_pready === 1'b1) judge_read(address);
    refused = apb_pslverr;
    #2.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (waits == 200) begin
      errors++;
      $display("reset_x: ERROR at %0.3f ns (%s): no apb_pready in 200 cycles for 0x%03h", $realtime, phase, address);
    end
  endtask

  // one register of each kind that has a reset value, and KDATA from the unwritten kernel SRAM
  task automatic apb_traffic();
    apb_access(1'b1, 12'h010, 32'h3);
    apb_access(1'b0, 12'h000, '0);
    apb_access(1'b0, 12'h018, '0);
    apb_access(1'b0, 12'h01C, '0);
    apb_access(1'b0, 12'h020, '0);
    apb_access(1'b0, 12'h024, '0);
    apb_access(1'b0, 12'h004, '0);
    apb_access(1'b0, 12'h010, '0);
    apb_access(1'b0, 12'h014, '0);
    apb_access(1'b0, 12'h028, '0);
    apb_access(1'b0, 12'h040, '0);
    apb_access(1'b0, 12'h080, '0);
    apb_access(1'b0, 12'h0C0, '0);
    apb_access(1'b0, 12'h100, '0);
    apb_access(1'b0, 12'h200, '0);
    apb_access(1'b1, 12'h004, 32'h1);
    apb_access(1'b0, 12'h008, '0);
    apb_access(1'b1, 12'h004, 32'h2);
    apb_access(1'b1, 12'h028, 32'h5);
    apb_access(1'b0, 12'h02C, '0);
    apb_access(1'b0, 12'h00C, '0);
    apb_access(1'b0, 12'h3FC, '0);
  endtask

  task automatic window(input string name);
    phase = name;
    traffic = 1'b1;
    fork
      apb_traffic();
      repeat (window_cycles) @(posedge apb_clk);
    join
    traffic = 1'b0;
  endtask

  // reset sequences

  task automatic reset_seen(input int clock_index, input int index, input int value);
    if (clock_index == 0) repeat (SEEN_EDGES) @(posedge core_clk);
    else repeat (SEEN_EDGES) @(posedge apb_clk);
    set_mode(index, value);
  endtask

  task automatic reset_left(input int clock_index, input int index);
    if (clock_index == 0) repeat (RELEASE_EDGES) @(posedge core_clk);
    else repeat (RELEASE_EDGES) @(posedge apb_clk);
    set_mode(index, KNOWN);
  endtask

  task automatic assert_after_apb_edge();
    @(posedge apb_clk);
    #3.0;
  endtask

  initial begin
    real asserted;
    void'($value$plusargs("window=%d", window_cycles));

    // power-up: the three resets from the start
    core_rst_n = 1'b0;
    cap_rst_n = 1'b0;
    apb_presetn = 1'b0;
    #1.0;
    set_mode(SCAN_OUT, LOW);
    fork
      reset_seen(0, TVALID, LOW);
      reset_seen(1, IRQ, LOW);
    join
    #(RESET_NS - $realtime);
    core_rst_n = 1'b1;
    cap_rst_n = 1'b1;
    apb_presetn = 1'b1;
    phase = "power-up release";
    fork
      reset_left(0, TVALID);
      reset_left(0, TLAST);
      reset_left(1, PREADY);
      reset_left(1, PSLVERR);
      reset_left(1, IRQ);
    join
    window("after power-up");

    // core_rst_n alone, with an APB read that must be refused while the core is held
    assert_after_apb_edge();
    phase = "core_rst_n";
    core_rst_n = 1'b0;
    asserted = $realtime;
    fork
      reset_seen(0, TVALID, LOW);
      reset_seen(0, TLAST, FREE);
    join
    repeat (4) @(posedge apb_clk);
    apb_access(1'b0, 12'h008, '0);
    if (refused !== 1'b1) begin
      errors++;
      $display("reset_x: ERROR at %0.3f ns (%s): apb_pslverr is %b on a read while the core is in reset, 1 required",
               $realtime, phase, refused);
    end
    #(asserted + RESET_NS - $realtime);
    core_rst_n = 1'b1;
    phase = "core_rst_n release";
    fork
      reset_left(0, TVALID);
      reset_left(0, TLAST);
    join
    window("after core_rst_n");

    // cap_rst_n alone: no output is reset by it
    assert_after_apb_edge();
    phase = "cap_rst_n";
    cap_rst_n = 1'b0;
    #(RESET_NS);
    cap_rst_n = 1'b1;
    window("after cap_rst_n");

    // apb_presetn alone
    assert_after_apb_edge();
    phase = "apb_presetn";
    apb_presetn = 1'b0;
    asserted = $realtime;
    fork
      reset_seen(1, IRQ, LOW);
      reset_seen(1, PREADY, FREE);
      reset_seen(1, PSLVERR, FREE);
    join
    #(asserted + RESET_NS - $realtime);
    apb_presetn = 1'b1;
    phase = "apb_presetn release";
    fork
      reset_left(1, IRQ);
      reset_left(1, PREADY);
      reset_left(1, PSLVERR);
    join
    window("after apb_presetn");

    // summary
    $display("reset_x: %-14s %-9s %8s %8s %10s %7s %7s", "output", "clock", "low", "known", "not judged", "X or Z", "high");
    for (int index = 0; index < OUTPUTS; index++)
      $display("reset_x: %-14s %-9s %8d %8d %10d %7d %7d", name_of(index), clock_of(index), samples_low[index],
               samples_known[index], samples_free[index], unknown[index], high[index]);
    if (record_reads != 16) begin
      errors++;
      $display("reset_x: ERROR: %0d of 16 reads of HARD, PASSES, CHOICE0 and CHOICE1 were judged", record_reads);
    end
    $display("reset_x: %0d errors at %0.1f ns", errors, $realtime);
    $display("RESET X %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
