module nutmeg_sram_256x128 (
  input           clk,
  input           scan_en,
  input           clock_enable,
  input           enable,
  input           write,
  input  [7:0]    address,
  input  [127:0]  write_data,
  output [127:0]  read_data
);

  wire gated_clk;

  nutmeg_clock_gate u_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
