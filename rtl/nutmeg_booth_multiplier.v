module nutmeg_booth_multiplier #(
  parameter MULTIPLICAND_WIDTH = 16,
  parameter MULTIPLIER_WIDTH = 16,
  parameter WIDTH = 32,
  parameter ROUND_BIT = -1
) (
  input  [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  [MULTIPLIER_WIDTH-1:0]   multiplier,
  output [WIDTH-1:0]              sum,
  output [WIDTH-1:0]              carry
);

  localparam DIGITS = (MULTIPLIER_WIDTH + 1) / 2;
  localparam ROWS = DIGITS + 1;

  wire [2*DIGITS:0] code_bits;
  wire [WIDTH-1:0] single = {{(WIDTH - MULTIPLICAND_WIDTH){multiplicand[MULTIPLICAND_WIDTH-1]}}, multiplicand};
  wire [WIDTH-1:0] double = {single[WIDTH-2:0], 1'b0};
  wire [DIGITS-1:0] negative;
  wire [ROWS*WIDTH-1:0] rows;

  generate
    if (2 * DIGITS > MULTIPLIER_WIDTH) begin : odd_width
      assign code_bits = {multiplier[MULTIPLIER_WIDTH-1], multiplier, 1'b0};
    end else begin : even_width
      assign code_bits = {multiplier, 1'b0};
    end
  endgenerate

  // radix-4 booth rows
  genvar digit;
  generate
    for (digit = 0; digit < DIGITS; digit = digit + 1) begin : partial
      wire [2:0] code = code_bits[2*digit +: 3];
      wire one = code[1] ^ code[0];
      wire two = (code[2] & ~code[1] & ~code[0]) | (~code[2] & code[1] & code[0]);
      wire [WIDTH-1-2*digit:0] magnitude = ({(WIDTH-2*digit){one}} & single[WIDTH-1-2*digit:0]) | ({(WIDTH-2*digit){two}} & double[WIDTH-1-2*digit:0]);
      wire [WIDTH-1-2*digit:0] row = magnitude ^ {(WIDTH-2*digit){code[2]}};

      assign negative[digit] = code[2];

      if (digit == 0) begin : unshifted
        assign rows[0 +: WIDTH] = row;
      end else begin : shifted
        assign rows[digit*WIDTH +: WIDTH] = {row, {(2*digit){1'b0}}};
      end
    end
  endgenerate

  // negation ones and the rounding half share the last row
  genvar position;
  generate
    for (position = 0; position < WIDTH; position = position + 1) begin : correction
      if (position % 2 == 0 && position / 2 < DIGITS) begin : sign
        assign rows[DIGITS*WIDTH + position] = negative[position / 2];
      end else if (position == ROUND_BIT) begin : round
        assign rows[DIGITS*WIDTH + position] = 1'b1;
      end else begin : zero
        assign rows[DIGITS*WIDTH + position] = 1'b0;
      end
    end
  endgenerate

  nutmeg_carry_save_tree #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
