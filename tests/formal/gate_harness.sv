// Property harness of the macro clock gates, around srob with its probe ports.
module srob_gate_harness #(
  parameter int PINS = 24,
  parameter int PIN  = 0
);

  logic [PINS-1:0] pin_enable;
  logic [PINS-1:0] gate_enable;

  srob u_srob (
    .gate_probe_pin  (pin_enable),
    .gate_probe_gate (gate_enable)
  );

  always_comb assert (!pin_enable[PIN] || gate_enable[PIN]);

endmodule
