// Stored value of the egr_data[300] boundary cell held at 0 inside the block.
module ws_extest_stuck_output;
  initial force ws_extest_tb.dut.\u_egress.u_wbr_egr_data[300].u_wbr.u_cell .QN = 1'b1;
endmodule
