module nutmeg_factor_slice #(
  parameter GROUPS = 2
) (
  input                   clk,
  input                   reset,
  input                   scan_en,

  input  [15:0]           return_value,
  input  [16*GROUPS-1:0]  weights,
  input                   weight_enable,
  input  [GROUPS-1:0]     weight_select,
  input                   projection_enable,
  input                   projection_load,
  input                   product_enable,
  input                   product_load,
  input  [GROUPS-1:0]     accumulator_enable,
  input  [GROUPS-1:0]     accumulator_update,
  input  [GROUPS-1:0]     accumulator_write,
  input                   accumulator_clear,
  input  [39:0]           accumulator_write_data,
  output [40*GROUPS-1:0]  accumulators,

  input                   snapshot_enable,
  input                   snapshot_load,
  input  [16*GROUPS-1:0]  loadings,
  input                   loading_enable,
  input  [GROUPS-1:0]     loading_select,
  input                   loading_product_enable,
  input                   loading_product_load,
  input                   lane_sum_enable,
  input                   lane_sum_load,
  output [33:0]           lane_sum
);

  wire clk_weight;
  wire clk_projection;
  wire clk_product;
  wire clk_snapshot;
  wire clk_loading;
  wire clk_loading_product;
  wire clk_lane_sum;

  nutmeg_clock_gate u_gate_weight (
    .clk       (clk),
    .enable    (weight_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_weight)
  );

  nutmeg_clock_gate u_gate_projection (
    .clk       (clk),
    .enable    (projection_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_projection)
  );

  nutmeg_clock_gate u_gate_product (
    .clk       (clk),
    .enable    (product_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_product)
  );

  nutmeg_clock_gate u_gate_snapshot (
    .clk       (clk),
    .enable    (snapshot_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_snapshot)
  );

  nutmeg_clock_gate u_gate_loading (
    .clk       (clk),
    .enable    (loading_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_loading)
  );

  nutmeg_clock_gate u_gate_loading_product (
    .clk       (clk),
    .enable    (loading_product_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_loading_product)
  );

  nutmeg_clock_gate u_gate_lane_sum (
    .clk       (clk),
    .enable    (lane_sum_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_lane_sum)
  );

  // weight operand, one factor group per cycle
  reg [15:0] weight_selected;
  integer    group_index;

  always @(*) begin
    weight_selected = 16'd0;
    for (group_index = 0; group_index < GROUPS; group_index = group_index + 1) begin
      if (weight_select[group_index]) begin
        weight_selected = weight_selected | weights[16*group_index +: 16];
      end
    end
  end

  reg [15:0] weight_operand;

  always @(posedge clk_weight) begin
    if (|weight_select) begin
      weight_operand <= weight_selected;
    end
  end

  // projection multiply
  wire [31:0] projection_sum_next;
  wire [31:0] projection_carry_next;

  nutmeg_booth_multiplier #(
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (16),
    .WIDTH              (32),
    .ROUND_BIT          (-1)
  ) u_projection_multiplier (
    .multiplicand (return_value),
    .multiplier   (weight_operand),
    .sum          (projection_sum_next),
    .carry        (projection_carry_next)
  );

  reg [31:0] projection_sum;
  reg [31:0] projection_carry;

  always @(posedge clk_projection) begin
    if (projection_load) begin
      projection_sum <= projection_sum_next;
      projection_carry <= projection_carry_next;
    end
  end

  reg [31:0] product;

  always @(posedge clk_product) begin
    if (product_load) begin
      product <= projection_sum + projection_carry;
    end
  end

  // accumulators, snapshot
  wire [16*GROUPS-1:0] snapshots;
  wire [40:0] product_extended = {{9{product[31]}}, product};

  genvar group;
  generate
    for (group = 0; group < GROUPS; group = group + 1) begin : factor
      wire clk_accumulator;

      nutmeg_clock_gate u_gate_accumulator (
        .clk       (clk),
        .enable    (accumulator_enable[group]),
        .scan_en   (scan_en),
        .gated_clk (clk_accumulator)
      );

      reg  [39:0] accumulator;
      wire [40:0] total = {accumulator[39], accumulator} + product_extended;
      wire [39:0] saturated = (total[40] == total[39]) ? total[39:0] : {total[40], {39{~total[40]}}};

      always @(posedge clk_accumulator) begin
        if (reset | accumulator_clear) begin
          accumulator <= 40'd0;
        end else if (accumulator_write[group]) begin
          accumulator <= accumulator_write_data;
        end else if (accumulator_update[group]) begin
          accumulator <= saturated;
        end
      end

      assign accumulators[40*group +: 40] = accumulator;

      wire [15:0] rounded;

      nutmeg_round_saturate #(
        .WIDTH  (40),
        .SHIFT  (14),
        .BIASED (0)
      ) u_snapshot_round (
        .value  (accumulator),
        .result (rounded)
      );

      reg [15:0] snapshot;

      always @(posedge clk_snapshot) begin
        if (snapshot_load) begin
          snapshot <= rounded;
        end
      end

      assign snapshots[16*group +: 16] = snapshot;
    end
  endgenerate

  // loading operand and the matching snapshot factor
  reg [15:0] loading_selected;

  always @(*) begin
    loading_selected = 16'd0;
    for (group_index = 0; group_index < GROUPS; group_index = group_index + 1) begin
      if (loading_select[group_index]) begin
        loading_selected = loading_selected | loadings[16*group_index +: 16];
      end
    end
  end

  reg [15:0]       loading_operand;
  reg [GROUPS-1:0] loading_group;

  always @(posedge clk_loading) begin
    if (|loading_select) begin
      loading_operand <= loading_selected;
      loading_group <= loading_select;
    end
  end

  reg [15:0] factor_selected;

  always @(*) begin
    factor_selected = 16'd0;
    for (group_index = 0; group_index < GROUPS; group_index = group_index + 1) begin
      if (loading_group[group_index]) begin
        factor_selected = factor_selected | snapshots[16*group_index +: 16];
      end
    end
  end

  // loading multiply, carried in 34 bits so the lane sum wraps correctly
  wire [33:0] loading_sum_next;
  wire [33:0] loading_carry_next;

  nutmeg_booth_multiplier #(
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (16),
    .WIDTH              (34),
    .ROUND_BIT          (-1)
  ) u_loading_multiplier (
    .multiplicand (factor_selected),
    .multiplier   (loading_operand),
    .sum          (loading_sum_next),
    .carry        (loading_carry_next)
  );

  reg [33:0] loading_sum;
  reg [33:0] loading_carry;
  reg        first_group;

  always @(posedge clk_loading_product) begin
    if (loading_product_load) begin
      loading_sum <= loading_sum_next;
      loading_carry <= loading_carry_next;
      first_group <= loading_group[0];
    end
  end

  // lane sum, one carry-save level ahead of a single adder
  reg  [33:0] lane_sum_q;
  wire [33:0] lane_sum_before = first_group ? 34'd0 : lane_sum_q;
  wire [33:0] lane_sum_partial;
  wire [33:0] lane_sum_carry;

  nutmeg_carry_save_tree #(
    .ROWS  (3),
    .WIDTH (34)
  ) u_lane_sum_tree (
    .rows  ({lane_sum_before, loading_carry, loading_sum}),
    .sum   (lane_sum_partial),
    .carry (lane_sum_carry)
  );

  always @(posedge clk_lane_sum) begin
    if (lane_sum_load) begin
      lane_sum_q <= lane_sum_partial + lane_sum_carry;
    end
  end

  assign lane_sum = lane_sum_q;

endmodule
