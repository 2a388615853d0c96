// Core reset pin held inactive inside the block, as if it were left open.
module xprop_open_core_reset;
  initial force xprop_tb.dut.rst_core_n = 1'b1;
endmodule
