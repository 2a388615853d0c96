// Reset synchronizer: asynchronous assertion, release after two clock edges.
module srob_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n
);

  logic stage1_n;    // inverted output of the first stage
  logic stage1;
  logic stage2_n;    // inverted output of the second stage
  logic synced_n;

  // STAGES
  // The kit has no scan flop with asynchronous clear, so the cells are placed
  // here by name rather than left to synthesis.
  DFFASRHQNx1_ASAP7_75t_R u_sync_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n_async),
    .SETN   (1'b1),
    .QN     (stage1_n)
  );

  INVx1_ASAP7_75t_R u_stage1_inverter (
    .A (stage1_n),
    .Y (stage1)
  );

  DFFASRHQNx1_ASAP7_75t_R u_sync_stage2 (
    .CLK    (clk),
    .D      (stage1),
    .RESETN (rst_n_async),
    .SETN   (1'b1),
    .QN     (stage2_n)
  );

  INVx1_ASAP7_75t_R u_stage2_inverter (
    .A (stage2_n),
    .Y (synced_n)
  );

  // SCAN BYPASS
  // Built from kit cells, because synthesis maps a plain mux to a hazard-free
  // gate whose consensus term passes the raw reset with scan_mode low.
  logic scan_mode_n;
  logic bypass_term;
  logic synced_term;

  INVx1_ASAP7_75t_R u_bypass_inverter (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AND2x2_ASAP7_75t_R u_bypass_and (
    .A (scan_mode),
    .B (rst_n_async),
    .Y (bypass_term)
  );

  AND2x2_ASAP7_75t_R u_synced_and (
    .A (scan_mode_n),
    .B (synced_n),
    .Y (synced_term)
  );

  OR2x2_ASAP7_75t_R u_bypass_or (
    .A (bypass_term),
    .B (synced_term),
    .Y (rst_n)
  );

endmodule
