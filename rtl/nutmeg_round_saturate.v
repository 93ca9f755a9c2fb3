module nutmeg_round_saturate #(
  parameter WIDTH = 40,
  parameter SHIFT = 14,
  parameter BIASED = 0
) (
  input  [WIDTH-1:0] value,
  output [15:0]      result
);

  localparam QUOTIENT = WIDTH - SHIFT;

  wire [QUOTIENT-1:0] quotient = value[WIDTH-1:SHIFT];
  wire [QUOTIENT:0] rounded;

  generate
    if (BIASED) begin : biased
      // half an LSB was added upstream, so a zero remainder is a tie and the LSB is cleared to make it even
      wire tie = ~|value[SHIFT-1:0];

      assign rounded = {quotient[QUOTIENT-1], quotient[QUOTIENT-1:1], quotient[0] & ~tie};
    end else begin : unbiased
      wire round_up = value[SHIFT-1] & ((|value[SHIFT-2:0]) | value[SHIFT]);

      assign rounded = {quotient[QUOTIENT-1], quotient} + {{QUOTIENT{1'b0}}, round_up};
    end
  endgenerate

  wire above = ~rounded[QUOTIENT] & (|rounded[QUOTIENT-1:15]);
  wire below = rounded[QUOTIENT] & ~(&rounded[QUOTIENT-1:15]);

  assign result = above ? 16'h7fff : below ? 16'h8000 : rounded[15:0];

endmodule
