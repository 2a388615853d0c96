// Data pin of the R4 line register bit 17 stuck at 0 inside the block. It takes bit 17 of R3, off the shift path.
module loc_stuck_capture;
  initial force loc_netlist_tb.dut.\u_release.r4_line[17]$_DFF_P_ .D = 1'b0;
endmodule
