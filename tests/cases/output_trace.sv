// Second top beside srob_tb that writes every output pin of the block to +trace_file.
`timescale 1ns/1ps

module output_trace;

  wire [723:0] outputs = {
    srob_tb.tdo, srob_tb.ing_ready, srob_tb.egr_valid, srob_tb.egr_addr, srob_tb.egr_be, srob_tb.egr_data,
    srob_tb.egr_active, srob_tb.dev_inv_valid, srob_tb.dev_inv_addr, srob_tb.dev_inv_tag, srob_tb.dev_ack_ready,
    srob_tb.dev_ntc_credit, srob_tb.axi_awready, srob_tb.axi_wready, srob_tb.axi_bvalid, srob_tb.axi_bresp,
    srob_tb.axi_arready, srob_tb.axi_rvalid, srob_tb.axi_rdata, srob_tb.axi_rresp, srob_tb.scan_out
  };

  integer file;
  string  name;

  initial begin
    if (!$value$plusargs("trace_file=%s", name))
      $fatal(1, "output_trace: no +trace_file");
    file = $fopen(name, "w");
  end

  // SAMPLED AT EVERY FALLING EDGE OF CLK_CORE
  always @(negedge srob_tb.clk_core)
    $fdisplay(file, "S %0t %h", $time, outputs);

  // EVERY CHANGE
  always @(outputs)
    $fdisplay(file, "C %0t %h", $time, outputs);

endmodule
