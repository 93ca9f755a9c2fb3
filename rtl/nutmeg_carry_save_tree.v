module nutmeg_carry_save_tree #(
  parameter ROWS = 3,
  parameter WIDTH = 32
) (
  input  [ROWS*WIDTH-1:0] rows,
  output [WIDTH-1:0]      sum,
  output [WIDTH-1:0]      carry
);

  function integer rows_after;
    input integer count;
    input integer levels;
    integer level;
    begin
      rows_after = count;
      for (level = 0; level < levels; level = level + 1)
        rows_after = rows_after - rows_after / 3;
    end
  endfunction

  function integer level_count;
    input integer count;
    integer remaining;
    begin
      level_count = 0;
      remaining = count;
      while (remaining > 2) begin
        remaining = remaining - remaining / 3;
        level_count = level_count + 1;
      end
    end
  endfunction

  function integer first_row;
    input integer count;
    input integer level;
    integer index;
    begin
      first_row = 0;
      for (index = 0; index < level; index = index + 1)
        first_row = first_row + rows_after(count, index);
    end
  endfunction

  localparam LEVELS = level_count(ROWS);
  localparam TOTAL = first_row(ROWS, LEVELS + 1);
  localparam LAST = first_row(ROWS, LEVELS);
  localparam REMAINING = rows_after(ROWS, LEVELS);

  // every level of the tree, first level at the bottom
  wire [TOTAL*WIDTH-1:0] tree;

  assign tree[ROWS*WIDTH-1:0] = rows;

  genvar level;
  genvar group;
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : reduce
      localparam IN_BASE = first_row(ROWS, level);
      localparam IN_COUNT = rows_after(ROWS, level);
      localparam OUT_BASE = first_row(ROWS, level + 1);
      localparam GROUPS = IN_COUNT / 3;
      localparam LEFT = IN_COUNT - 3 * GROUPS;

      for (group = 0; group < GROUPS; group = group + 1) begin : adder
        wire [WIDTH-1:0] a = tree[(IN_BASE + 3 * group) * WIDTH +: WIDTH];
        wire [WIDTH-1:0] b = tree[(IN_BASE + 3 * group + 1) * WIDTH +: WIDTH];
        wire [WIDTH-1:0] c = tree[(IN_BASE + 3 * group + 2) * WIDTH +: WIDTH];
        wire [WIDTH-2:0] majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);

        assign tree[(OUT_BASE + 2 * group) * WIDTH +: WIDTH] = a ^ b ^ c;
        assign tree[(OUT_BASE + 2 * group + 1) * WIDTH +: WIDTH] = {majority, 1'b0};
      end

      if (LEFT > 0) begin : pass
        assign tree[(OUT_BASE + 2 * GROUPS) * WIDTH +: LEFT * WIDTH] = tree[(IN_BASE + 3 * GROUPS) * WIDTH +: LEFT * WIDTH];
      end
    end

    if (REMAINING == 2) begin : two_rows
      assign sum = tree[LAST * WIDTH +: WIDTH];
      assign carry = tree[(LAST + 1) * WIDTH +: WIDTH];
    end else begin : one_row
      assign sum = tree[LAST * WIDTH +: WIDTH];
      assign carry = {WIDTH{1'b0}};
    end
  endgenerate

endmodule
