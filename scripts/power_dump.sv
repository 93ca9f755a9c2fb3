`timescale 1ns/1ps

module power_dump;

  nutmeg_fre_tb bench ();

  // The dump holds the whole bench whatever scope is named here, and goes on
  // past $dumpoff in Verilator, so power_sim.py keeps only the netlist's
  // wires up to the window's end.
  real start_ns = -1.0;
  real end_ns = -1.0;
  string file_name = "activity.vcd";

  initial begin
    void'($value$plusargs("dump_start_ns=%f", start_ns));
    void'($value$plusargs("dump_end_ns=%f", end_ns));
    void'($value$plusargs("dump_file=%s", file_name));
    if (start_ns >= 0.0 && end_ns > start_ns) begin
      #(start_ns);
      $dumpfile(file_name);
      $dumpvars(0, bench.dut);
      #(end_ns - start_ns);
      $dumpoff;
    end
  end

endmodule
