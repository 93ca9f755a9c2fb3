module nutmeg_regfile_128x64 (
  input         clk,
  input         scan_en,
  input         read_clock_enable,
  input         read_enable,
  input  [6:0]  read_address,
  output [63:0] read_data,
  input         write_clock_enable,
  input         write_enable,
  input  [6:0]  write_address,
  input  [63:0] write_data
);

  wire read_clk;
  wire write_clk;

  nutmeg_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  nutmeg_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  // rows are always written whole
  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
