// Wrapper of one 256x64 single-port RAM macro with its memory BIST multiplexers.
module srob_ram_sp_256x64 (
  input  logic        clk,
  input  logic        en,
  input  logic        wr_en,
  input  logic [7:0]  addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data,
  input  logic        bist_mode,
  input  logic        bist_en,
  input  logic        bist_wr_en,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wr_data
);

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wd;

  // BIST MULTIPLEXERS
  assign macro_ce   = bist_mode ? bist_en : en;
  assign macro_we   = bist_mode ? bist_wr_en : wr_en;
  assign macro_addr = bist_mode ? bist_addr : addr;
  assign macro_wd   = bist_mode ? bist_wr_data : wr_data;

  // MACRO
  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wd),
    .rd_out  (rd_data)
  );

endmodule
