// Capture input of the dev_ntc_addr[17] boundary cell held at 0 inside the block.
module ws_extest_stuck_capture;
  initial force ws_extest_tb.dut.\u_device_port.u_wbr_dev_ntc_addr[17].u_wbr.u_cell .D = 1'b0;
endmodule
