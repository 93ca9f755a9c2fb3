module nutmeg_residual_unit #(
  parameter LANES = 6,
  parameter GROUPS = 12 / LANES
) (
  input               clk,
  input               reset,
  input               write_allow,
  input               scan_en,

  input               valid7,
  input               valid8,
  input               token8,
  input  [7:0]        symbol8,
  input  [31:0]       tag8,
  input  [15:0]       inverse_volatility8,
  input               trigger_enable8,
  input  [15:0]       cumulative8,

  input               table_access_next,
  input               table_access,
  input               table_write,
  input  [7:0]        table_row,

  output              loading_clock_enable,
  output              loading_enable,
  output              loading_write,
  output [7:0]        loading_address,

  output              snapshot_enable,
  output              snapshot_load,
  output              loading_operand_enable,
  output [GROUPS-1:0] loading_select,
  output              loading_product_enable,
  output              loading_product_load,
  output              lane_sum_enable,
  output              lane_sum_load,
  input  [34*LANES-1:0] lane_sums,

  output              residual_valid_ahead,
  output              residual_valid,
  output              residual_token,
  output [7:0]        residual_symbol,
  output [31:0]       residual_tag,
  output [15:0]       residual_inverse_volatility,
  output              residual_trigger_enable,
  output [15:0]       residual,
  output              busy
);

  localparam SNAPSHOT = 11 + GROUPS;
  localparam COMBINE = 13 + 2 * GROUPS;
  localparam FACTOR_SUM = 14 + 2 * GROUPS;
  localparam LAST = 15 + 2 * GROUPS;
  localparam CONTEXT = 74;

  // item valid by stage, stages 7 and 8 from the tick unit
  reg  [LAST:9] valid_line;
  wire [LAST:7] valid = {valid_line, valid8, valid7};

  always @(posedge clk) begin
    if (reset) begin
      valid_line <= {(LAST-8){1'b0}};
    end else begin
      valid_line <= valid[LAST-1:8];
    end
  end

  assign busy = |valid_line;

  // item context, one gated register per stage
  wire [CONTEXT*(LAST-8)-1:0] context_line;

  assign context_line[CONTEXT-1:0] = {token8, symbol8, tag8, inverse_volatility8, trigger_enable8, cumulative8};

  genvar stage;
  generate
    for (stage = 9; stage < LAST; stage = stage + 1) begin : pipe
      reg  context_enable;
      wire clk_context;
      reg  [CONTEXT-1:0] item;

      always @(posedge clk) begin
        context_enable <= reset | valid[stage-2];
      end

      nutmeg_clock_gate u_gate_context (
        .clk       (clk),
        .enable    (context_enable),
        .scan_en   (scan_en),
        .gated_clk (clk_context)
      );

      always @(posedge clk_context) begin
        if (valid[stage-1]) begin
          item <= context_line[CONTEXT*(stage-9) +: CONTEXT];
        end
      end

      assign context_line[CONTEXT*(stage-8) +: CONTEXT] = item;
    end
  endgenerate

  // loading read port, latched at the edge before the snapshot
  wire [7:0] read_symbol = context_line[CONTEXT*(SNAPSHOT-10) + 65 +: 8];

  reg loading_clock_enable_q;

  always @(posedge clk) begin
    loading_clock_enable_q <= reset | valid[SNAPSHOT-3] | table_access_next;
  end

  assign loading_clock_enable = loading_clock_enable_q;
  assign loading_enable = loading_clock_enable_q & ~reset;
  assign loading_write = table_access & table_write & write_allow;
  assign loading_address = table_access ? table_row : read_symbol;

  // loading lane phases: operand at SNAPSHOT + g, carry-save one later, lane sum two later
  wire [GROUPS-1:0] operand_phase = valid[SNAPSHOT-1 +: GROUPS];
  wire [GROUPS-1:0] operand_phase_ahead = valid[SNAPSHOT-2 +: GROUPS];
  wire [GROUPS-1:0] product_phase = valid[SNAPSHOT +: GROUPS];
  wire [GROUPS-1:0] sum_phase = valid[SNAPSHOT+1 +: GROUPS];

  reg snapshot_enable_q;
  reg loading_operand_enable_q;
  reg loading_product_enable_q;
  reg lane_sum_enable_q;

  always @(posedge clk) begin
    snapshot_enable_q <= reset | valid[SNAPSHOT-2];
    loading_operand_enable_q <= reset | (|operand_phase_ahead);
    loading_product_enable_q <= reset | (|operand_phase);
    lane_sum_enable_q <= reset | (|product_phase);
  end

  assign snapshot_enable = snapshot_enable_q;
  assign snapshot_load = valid[SNAPSHOT-1];
  assign loading_operand_enable = loading_operand_enable_q;
  assign loading_select = operand_phase;
  assign loading_product_enable = loading_product_enable_q;
  assign loading_product_load = |product_phase;
  assign lane_sum_enable = lane_sum_enable_q;
  assign lane_sum_load = |sum_phase;

  // gates of the factor sum and residual
  reg  combine_enable;
  reg  factor_sum_enable;
  reg  residual_enable;
  wire clk_combine;
  wire clk_factor_sum;
  wire clk_residual;

  always @(posedge clk) begin
    combine_enable <= reset | valid[COMBINE-2];
    factor_sum_enable <= reset | valid[FACTOR_SUM-2];
    residual_enable <= reset | valid[LAST-2];
  end

  nutmeg_clock_gate u_gate_combine (
    .clk       (clk),
    .enable    (combine_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_combine)
  );

  nutmeg_clock_gate u_gate_factor_sum (
    .clk       (clk),
    .enable    (factor_sum_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_factor_sum)
  );

  nutmeg_clock_gate u_gate_residual (
    .clk       (clk),
    .enable    (residual_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_residual)
  );

  // lane sums into carry-save form, with half an LSB of p added for rounding
  wire [36*(LANES+1)-1:0] rows;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : extend
      assign rows[36*lane +: 36] = {{2{lane_sums[34*lane+33]}}, lane_sums[34*lane +: 34]};
    end
  endgenerate

  assign rows[36*LANES +: 36] = 36'h000002000;

  wire [35:0] combine_sum_next;
  wire [35:0] combine_carry_next;

  nutmeg_carry_save_tree #(
    .ROWS  (LANES + 1),
    .WIDTH (36)
  ) u_combine (
    .rows  (rows),
    .sum   (combine_sum_next),
    .carry (combine_carry_next)
  );

  reg [35:0] combine_sum;
  reg [35:0] combine_carry;

  always @(posedge clk_combine) begin
    if (valid[COMBINE-1]) begin
      combine_sum <= combine_sum_next;
      combine_carry <= combine_carry_next;
    end
  end

  reg [35:0] factor_sum;

  always @(posedge clk_factor_sum) begin
    if (valid[FACTOR_SUM-1]) begin
      factor_sum <= combine_sum + combine_carry;
    end
  end

  // p narrowed first, then the residual
  wire [15:0] factor_term;

  nutmeg_round_saturate #(
    .WIDTH  (36),
    .SHIFT  (14),
    .BIASED (1)
  ) u_factor_round (
    .value  (factor_sum),
    .result (factor_term)
  );

  wire [15:0] cumulative = context_line[CONTEXT*(LAST-9) +: 16];
  wire [16:0] difference = {cumulative[15], cumulative} - {factor_term[15], factor_term};
  wire [15:0] residual_next = (difference[16] == difference[15]) ? difference[15:0] : {difference[16], {15{~difference[16]}}};

  reg [15:0] residual_q;

  always @(posedge clk_residual) begin
    if (valid[LAST-1]) begin
      residual_q <= residual_next;
    end
  end

  // context of the last stage, which no longer needs the cumulative return
  reg [CONTEXT-1:16] last_item;

  always @(posedge clk_residual) begin
    if (valid[LAST-1]) begin
      last_item <= context_line[CONTEXT*(LAST-9) + 16 +: CONTEXT-16];
    end
  end

  assign residual_valid_ahead = valid[LAST-1];
  assign residual_valid = valid[LAST];
  assign residual_token = last_item[73];
  assign residual_symbol = last_item[72:65];
  assign residual_tag = last_item[64:33];
  assign residual_inverse_volatility = last_item[32:17];
  assign residual_trigger_enable = last_item[16];
  assign residual = residual_q;

endmodule
