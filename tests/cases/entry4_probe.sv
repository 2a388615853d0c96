// Second top beside srob_tb that counts the allocations of pending-table entry 4.
`timescale 1ns/1ps

module entry4_probe;

  int allocations = 0;
  int with_view = 0;   // R5 looks at entry 4 in the same cycle

  always @(posedge srob_tb.clk_core) begin
    if (srob_tb.dut.u_pending_table.g_entry[4].fields_enable === 1'b1) begin
      allocations++;
      if (srob_tb.dut.u_pending_table.view_index === 4'd4)
        with_view++;
    end
  end

  final
    $display("ENTRY4 allocations %0d, with view_index 4 in the same cycle %0d", allocations, with_view);

endmodule
