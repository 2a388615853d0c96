// tdo and bit 8 of axi_rdata stuck at 0 inside the block.
module xprop_stuck_test_outputs;
  initial begin
    force xprop_tb.dut.tdo = 1'b0;
    force xprop_tb.dut.axi_rdata[8] = 1'b0;
  end
endmodule
