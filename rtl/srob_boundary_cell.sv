// Shared IEEE 1500 boundary cell: the port register itself, with a scan input.
module srob_boundary_cell (
  input  logic clk,
  input  logic d,
  input  logic si,
  input  logic se,
  output logic q
);

  logic stored_n;

  SDFHx1_ASAP7_75t_R u_cell (
    .CLK (clk),
    .D   (d),
    .SE  (se),
    .SI  (si),
    .QN  (stored_n)
  );

  // A x3 inverter drives the pin of an output cell, which saves about 30 ps
  // on the egress budget against x1 at the port load.
  INVx3_ASAP7_75t_R u_inverter (
    .A (stored_n),
    .Y (q)
  );

endmodule
