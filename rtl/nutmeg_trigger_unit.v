module nutmeg_trigger_unit (
  input         clk,
  input         rst_n,
  input         reset,
  input         scan_en,

  input         residual_valid_ahead,
  input         residual_valid,
  input         residual_token,
  input  [7:0]  residual_symbol,
  input  [31:0] residual_tag,
  input  [15:0] residual_inverse_volatility,
  input         residual_trigger_enable,
  input  [15:0] residual,

  input  [15:0] upper_threshold,
  input  [15:0] lower_threshold,

  output        trig_valid,
  output [7:0]  trig_symbol,
  output [15:0] trig_zscore,
  output [31:0] trig_seq,
  output        trig_source,

  output        busy
);

  // stage 1 only carries the residual across to the east edge
  reg valid1;
  reg valid2;
  reg valid3;

  always @(posedge clk) begin
    if (reset) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else begin
      valid1 <= residual_valid;
      valid2 <= valid1;
      valid3 <= valid2;
    end
  end

  reg enable1;
  reg enable2;
  reg enable3;

  always @(posedge clk) begin
    enable1 <= reset | residual_valid_ahead;
    enable2 <= reset | residual_valid;
    enable3 <= reset | valid1;
  end

  wire clk1;
  wire clk2;
  wire clk3;

  nutmeg_clock_gate u_gate1 (
    .clk       (clk),
    .enable    (enable1),
    .scan_en   (scan_en),
    .gated_clk (clk1)
  );

  nutmeg_clock_gate u_gate2 (
    .clk       (clk),
    .enable    (enable2),
    .scan_en   (scan_en),
    .gated_clk (clk2)
  );

  nutmeg_clock_gate u_gate3 (
    .clk       (clk),
    .enable    (enable3),
    .scan_en   (scan_en),
    .gated_clk (clk3)
  );

  // stage 1
  reg [15:0] residual1;
  reg [15:0] inverse_volatility1;
  reg        token1;
  reg [7:0]  symbol1;
  reg [31:0] tag1;
  reg        trigger_enable1;

  always @(posedge clk1) begin
    if (residual_valid) begin
      residual1 <= residual;
      inverse_volatility1 <= residual_inverse_volatility;
      token1 <= residual_token;
      symbol1 <= residual_symbol;
      tag1 <= residual_tag;
      trigger_enable1 <= residual_trigger_enable;
    end
  end

  // stage 2: z-score multiply, carry-save, with half an LSB added for rounding
  wire [32:0] score_sum_next;
  wire [32:0] score_carry_next;

  nutmeg_booth_multiplier #(
    .MULTIPLICAND_WIDTH (17),
    .MULTIPLIER_WIDTH   (16),
    .WIDTH              (33),
    .ROUND_BIT          (11)
  ) u_score_multiplier (
    .multiplicand ({1'b0, inverse_volatility1}),
    .multiplier   (residual1),
    .sum          (score_sum_next),
    .carry        (score_carry_next)
  );

  reg [32:0] score_sum;
  reg [32:0] score_carry;
  reg        token2;
  reg [7:0]  symbol2;
  reg [31:0] tag2;
  reg        trigger_enable2;

  always @(posedge clk2) begin
    if (valid1) begin
      score_sum <= score_sum_next;
      score_carry <= score_carry_next;
      token2 <= token1;
      symbol2 <= symbol1;
      tag2 <= tag1;
      trigger_enable2 <= trigger_enable1;
    end
  end

  // stage 3
  reg [32:0] score3;
  reg        token3;
  reg [7:0]  symbol3;
  reg [31:0] tag3;
  reg        trigger_enable3;

  always @(posedge clk3) begin
    if (valid2) begin
      score3 <= score_sum + score_carry;
      token3 <= token2;
      symbol3 <= symbol2;
      tag3 <= tag2;
      trigger_enable3 <= trigger_enable2;
    end
  end

  // round, saturate, compare
  wire [15:0] zscore;

  nutmeg_round_saturate #(
    .WIDTH  (33),
    .SHIFT  (12),
    .BIASED (1)
  ) u_score_round (
    .value  (score3),
    .result (zscore)
  );

  wire above = $signed(zscore) >= $signed(upper_threshold);
  wire below = $signed(zscore) <= $signed(lower_threshold);
  wire fire = valid3 & trigger_enable3 & (above | below);

  // output registers at the east pins, cleared at every edge that samples rst_n low
  reg  output_enable;
  wire clk_output;

  always @(posedge clk) begin
    output_enable <= reset | valid2 | fire;
  end

  nutmeg_clock_gate u_gate_output (
    .clk       (clk),
    .enable    (output_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_output)
  );

  reg        trig_valid_q;
  reg [7:0]  trig_symbol_q;
  reg [15:0] trig_zscore_q;
  reg [31:0] trig_seq_q;
  reg        trig_source_q;

  wire clear = reset | ~rst_n | ~fire;

  always @(posedge clk_output) begin
    if (clear) begin
      trig_valid_q <= 1'b0;
      trig_symbol_q <= 8'd0;
      trig_zscore_q <= 16'd0;
      trig_seq_q <= 32'd0;
      trig_source_q <= 1'b0;
    end else begin
      trig_valid_q <= 1'b1;
      trig_symbol_q <= symbol3;
      trig_zscore_q <= zscore;
      trig_seq_q <= tag3;
      trig_source_q <= token3;
    end
  end

  assign trig_valid = trig_valid_q;
  assign trig_symbol = trig_symbol_q;
  assign trig_zscore = trig_zscore_q;
  assign trig_seq = trig_seq_q;
  assign trig_source = trig_source_q;
  assign busy = valid1 | valid2 | valid3 | trig_valid_q;

endmodule
