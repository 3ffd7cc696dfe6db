// Activity dump around the top-level bench

`timescale 1ns/1ps

module power_tb;

  vsr_tb bench ();

  // Open the dump named by +vcd
  // What is traced is chosen in the Verilator control file, by scope.
  initial begin
    string path;
    if ($value$plusargs("vcd=%s", path)) begin
      $dumpfile(path);
      $dumpvars(0, power_tb);
    end
  end

endmodule
