// Wrapper of one 128x64 register file macro with its memory BIST multiplexers.
module srob_ram_1r1w_128x64 (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask,
  input  logic        bist_mode,
  input  logic        bist_rd_en,
  input  logic [6:0]  bist_rd_addr,
  input  logic        bist_wr_en,
  input  logic [6:0]  bist_wr_addr,
  input  logic [63:0] bist_wr_data,
  input  logic [63:0] bist_wr_mask
);

  logic        macro_ren;
  logic [6:0]  macro_raddr;
  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;

  // BIST MULTIPLEXERS
  // One multiplexer level at every macro input, and bist_mode comes straight
  // from a flop, to keep the macro setup budget.
  assign macro_ren   = bist_mode ? bist_rd_en : rd_en;
  assign macro_raddr = bist_mode ? bist_rd_addr : rd_addr;
  assign macro_wen   = bist_mode ? bist_wr_en : wr_en;
  assign macro_waddr = bist_mode ? bist_wr_addr : wr_addr;
  assign macro_wdata = bist_mode ? bist_wr_data : wr_data;
  assign macro_wmask = bist_mode ? bist_wr_mask : wr_mask;

  // MACRO
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rd_data),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask)
  );

endmodule
