// Chain input 9 stuck at 1 inside the block.
module scan_stuck_input;
  initial force scan_shift_tb.dut.scan_in[9] = 1'b1;
endmodule
