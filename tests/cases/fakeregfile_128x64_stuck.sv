// Register file macro model with one cell stuck at 0 in the instance that +stuck_macro names.
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  localparam logic [6:0]  STUCK_WORD = 7'd77;
  localparam logic [63:0] STUCK_MASK = 64'd1 << 37;

  reg [63:0] mem [0:127];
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
      $display("%s: bit 37 of word 77 stuck at 0", path);
    end
  end

  // READ
  always @(posedge rclk) begin
    if (ren_in) begin
      if (stuck && raddr_in == STUCK_WORD) begin
        rdata_out <= mem[raddr_in] & ~STUCK_MASK;
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

  // MASKED WRITE
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

endmodule
