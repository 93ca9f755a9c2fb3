module nutmeg_projection_unit #(
  parameter GROUPS = 2
) (
  input               clk,
  input               reset,
  input               write_allow,
  input               scan_en,

  input               processed5,
  input               processed6,
  input               processed7,
  input  [7:0]        symbol6,
  input  [15:0]       return7,

  input               table_access_next,
  input               table_access,
  input               table_write,
  input  [7:0]        table_row,
  input               accumulator_access_next,

  output              weight_clock_enable,
  output              weight_enable,
  output              weight_write,
  output [7:0]        weight_address,

  output [15:0]       return_value,
  output              weight_operand_enable,
  output [GROUPS-1:0] weight_select,
  output              projection_enable,
  output              projection_load,
  output              product_enable,
  output              product_load,
  output [GROUPS-1:0] accumulator_enable,
  output [GROUPS-1:0] accumulator_update
);

  // processed ticks by stage, stages 6 and 7 from the tick unit
  localparam LAST = 9 + GROUPS;

  reg  [LAST:8] processed_line;
  wire [LAST:6] processed = {processed_line, processed7, processed6};

  always @(posedge clk) begin
    if (reset) begin
      processed_line <= {(LAST-7){1'b0}};
    end else begin
      processed_line <= processed[LAST-1:7];
    end
  end

  // group phases: weight operand at 8 + g, carry-save at 9 + g, product at 10 + g, accumulator at 11 + g
  wire [GROUPS-1:0] weight_phase = processed[7 +: GROUPS];
  wire [GROUPS-1:0] weight_phase_ahead = processed[6 +: GROUPS];
  wire [GROUPS-1:0] projection_phase = processed[8 +: GROUPS];
  wire [GROUPS-1:0] product_phase = processed[9 +: GROUPS];
  wire [GROUPS-1:0] accumulator_phase = processed[10 +: GROUPS];

  // weight read port
  reg weight_clock_enable_q;

  always @(posedge clk) begin
    weight_clock_enable_q <= reset | processed5 | table_access_next;
  end

  assign weight_clock_enable = weight_clock_enable_q;
  assign weight_enable = weight_clock_enable_q & ~reset;
  assign weight_write = table_access & table_write & write_allow;
  assign weight_address = table_access ? table_row : symbol6;

  // return operand, registered again in the centre of the die
  reg return_enable;
  reg weight_operand_enable_q;
  reg projection_enable_q;
  reg product_enable_q;
  reg [GROUPS-1:0] accumulator_enable_q;

  always @(posedge clk) begin
    return_enable <= reset | processed6;
    weight_operand_enable_q <= reset | (|weight_phase_ahead);
    projection_enable_q <= reset | (|weight_phase);
    product_enable_q <= reset | (|projection_phase);
    accumulator_enable_q <= {GROUPS{reset | accumulator_access_next}} | product_phase;
  end

  wire clk_return;

  nutmeg_clock_gate u_gate_return (
    .clk       (clk),
    .enable    (return_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_return)
  );

  reg [15:0] return_centre;

  always @(posedge clk_return) begin
    if (processed7) begin
      return_centre <= return7;
    end
  end

  assign return_value = return_centre;
  assign weight_operand_enable = weight_operand_enable_q;
  assign weight_select = weight_phase;
  assign projection_enable = projection_enable_q;
  assign projection_load = |projection_phase;
  assign product_enable = product_enable_q;
  assign product_load = |product_phase;
  assign accumulator_enable = accumulator_enable_q;
  assign accumulator_update = accumulator_phase;

endmodule
