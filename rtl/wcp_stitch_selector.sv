module wcp_stitch_selector (
  input  logic         clock,
  input  logic         reset,
  input  logic         start,
  input  logic [255:0] flags,
  output logic         done,
  output logic [43:0]  choice,
  output logic [21:0]  fade_start,
  output logic [21:0]  fade_end,
  output logic [5:0]   hard_count,
  output logic [5:0]   pass_count
);

  localparam int BLOCKS = 22;

  logic [3:0] stage;

  always_ff @(posedge clock) begin
    if (reset) begin
      stage <= '0;
      done <= 1'b0;
    end else begin
      stage <= {stage[2:0], start};
      done <= stage[3];
    end
  end

  // window flags
  logic [BLOCKS-1:0] flagged [4];

  always_ff @(posedge clock) begin
    if (stage[0]) begin
      for (int c = 0; c < 4; c++) begin
        for (int b = 0; b < BLOCKS; b++) begin
          logic any;
          any = 1'b0;
          for (int s = 3 * b - 1; s <= 3 * b + 2; s++)
            if (s >= 0 && s < 64)
              any = any | flags[64*c + s];
          flagged[c][b] <= any;
        end
      end
    end
  end

  // lowest clean channel; choice is read as CHOICE0 and CHOICE1, so it has a reset value
  always_ff @(posedge clock) begin
    if (reset) begin
      choice <= '0;
    end else if (stage[1]) begin
      for (int b = 0; b < BLOCKS; b++) begin
        if (!flagged[0][b])
          choice[2*b +: 2] <= 2'd0;
        else if (!flagged[1][b])
          choice[2*b +: 2] <= 2'd1;
        else if (!flagged[2][b])
          choice[2*b +: 2] <= 2'd2;
        else
          choice[2*b +: 2] <= 2'd3;
      end
    end
  end

  // boundaries: fade in the more sensitive block, or a hard switch
  logic [BLOCKS-2:0] hard;

  always_ff @(posedge clock) begin
    if (stage[2]) begin
      fade_start[0] <= 1'b0;
      fade_end[BLOCKS-1] <= 1'b0;
      for (int b = 0; b < BLOCKS - 1; b++) begin
        logic [1:0] left;
        logic [1:0] right;
        logic rising;
        logic blocked;
        left = choice[2*b +: 2];
        right = choice[2*(b+1) +: 2];
        rising = left < right;
        blocked = rising ? flagged[right][b] : flagged[left][b + 1];
        fade_end[b] <= rising && !blocked;
        fade_start[b + 1] <= left > right && !blocked;
        hard[b] <= left != right && blocked;
      end
    end
  end

  // counts, read as HARD and PASSES, so they have a reset value
  always_ff @(posedge clock) begin
    if (reset) begin
      hard_count <= '0;
      pass_count <= '0;
    end else if (stage[3]) begin
      logic [5:0] hard_total;
      logic [5:0] pass_total;
      hard_total = '0;
      pass_total = 6'(BLOCKS);
      for (int b = 0; b < BLOCKS - 1; b++) begin
        hard_total = hard_total + 6'(hard[b]);
        pass_total = pass_total + 6'(fade_end[b]) + 6'(fade_start[b + 1]);
      end
      hard_count <= hard_total;
      pass_count <= pass_total;
    end
  end

endmodule
