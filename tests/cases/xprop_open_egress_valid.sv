// Data pin of the egr_valid port register left open.
module xprop_open_egress_valid;
  initial force xprop_tb.dut.\u_egress.u_wbr_egr_valid.u_cell .D = 1'bz;
endmodule
