// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLES = `SCAN_CYCLES;

  logic clock;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_shift_dut.svh"

  // Shift clock at 100 MHz
  initial begin
    clock = 1'b0;
    forever #5 clock = ~clock;
  end

  // One xorshift stream per chain
  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Shift and print what goes in and what comes out
  // scan_out is read at the falling edge, before scan_in changes.
  initial begin
    logic [31:0] state [CHAINS];
    logic [CHAINS-1:0] seen;
    logic [CHAINS-1:0] sent;
    scan_en = 1'b1;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) state[chain] = 32'h2545_F491 + 32'(chain) * 32'h9E37_79B9;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      seen = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        sent[chain] = state[chain][7];
      end
      scan_in = sent;
      $display("SHIFT %0d %h %h", cycle, sent, seen);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
