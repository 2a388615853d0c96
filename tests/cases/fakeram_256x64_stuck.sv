// Single-port RAM macro model with one cell stuck at 1 in the instance that +stuck_macro names.
module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  localparam logic [7:0]  STUCK_WORD = 8'd200;
  localparam logic [63:0] STUCK_MASK = 64'd1 << 2;

  reg [63:0] mem [0:255];
  bit        stuck = 1'b0;

  // SELECTION
  initial begin
    string wanted;
    string path;
    path = $sformatf("%m");
    if ($value$plusargs("stuck_macro=%s", wanted)) begin
      for (int i = 0; i + wanted.len() <= path.len(); i++) begin
        if (path.substr(i, i + wanted.len() - 1) == wanted) begin
          stuck = 1'b1;
        end
      end
    end
    if (stuck) begin
      $display("%s: bit 2 of word 200 stuck at 1", path);
    end
  end

  always @(posedge clk) begin
    if (ce_in && !we_in) begin
      if (stuck && addr_in == STUCK_WORD) begin
        rd_out <= mem[addr_in] | STUCK_MASK;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

endmodule
