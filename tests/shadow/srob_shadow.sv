// Shadow copies of the macros on the ungated clock, compared with the gated macros at every cycle.
`timescale 1ns/1ps

// TOTALS OF THE RUN
package srob_shadow_pkg;

  int unsigned     macros = 0;
  int unsigned     clock_pins = 0;
  longint unsigned cycles [string];   // clk cycles compared, by wrapper instance
  longint unsigned pin_edges = 0;     // clk rising edges at the gated clock pins
  longint unsigned passed_edges = 0;  // rising edges that the gates let through
  longint unsigned enabled_edges = 0; // pin edges with the macro's own enable high
  longint unsigned miss_cycles = 0;
  string           missed [$];

  function automatic string wrapper_of(input string path);
    for (int position = path.len() - 1; position > 0; position--)
      if (path[position] == ".")
        return path.substr(0, position - 1);
    return path;
  endfunction

  function automatic void register(input string name, input int pins);
    macros++;
    clock_pins += pins;
    cycles[name] = 0;
  endfunction

  // Counts one compared cycle and tells whether a difference is the wrapper's first
  function automatic bit first_miss(input string name, input bit differs);
    cycles[name]++;
    if (!differs)
      return 1'b0;
    miss_cycles++;
    foreach (missed[index])
      if (missed[index] == name)
        return 1'b0;
    missed.push_back(name);
    return 1'b1;
  endfunction

endpackage

// REGISTER FILE WRAPPER
module srob_shadow_regfile (
  input logic        clk,
  input logic        rclk,
  input logic        wclk,
  input logic        ren,
  input logic [6:0]  raddr,
  input logic [63:0] rdata,
  input logic        wen,
  input logic [6:0]  waddr,
  input logic [63:0] wdata,
  input logic [63:0] wmask
);
  import srob_shadow_pkg::*;

  string name;

  fakeregfile_128x64 u_copy (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

  initial begin
    name = wrapper_of($sformatf("%m"));
    register(name, 2);
  end

  // GATED EDGES
  always @(posedge clk) begin
    pin_edges += 2;
    enabled_edges += (ren === 1'b1) + (wen === 1'b1);
  end

  always @(posedge rclk) passed_edges++;
  always @(posedge wclk) passed_edges++;

  // COMPARE
  // The compare runs at the falling edge, after both copies have taken the rising edge. u_macro is the
  // wrapper's own macro, reached upwards from the bound instance.
  always @(negedge clk) begin
    int    word;
    string difference;
    difference = "";
    word = -1;
    for (int index = 0; index < 128 && word < 0; index++)
      if (u_copy.mem[index] !== u_macro.mem[index])
        word = index;
    if (word >= 0)
      difference = $sformatf("mem[%0d] is %h in the macro and %h in the shadow", word, u_macro.mem[word],
                             u_copy.mem[word]);
    else if (rdata !== u_copy.rdata_out)
      difference = $sformatf("rdata_out is %h in the macro and %h in the shadow", rdata, u_copy.rdata_out);
    if (first_miss(name, difference != "")) begin
      $display("SHADOW MISS %s: %s at %0.3f ns", name, difference, $realtime);
      $error("shadow macro of %s differs", name);
    end
  end

endmodule

// SINGLE-PORT RAM WRAPPER
module srob_shadow_ram (
  input logic        clk,
  input logic        gated_clk,
  input logic        ce,
  input logic        we,
  input logic [7:0]  addr,
  input logic [63:0] wd,
  input logic [63:0] rd
);
  import srob_shadow_pkg::*;

  string       name;
  int unsigned hook_macro [2] = '{0, 0}; // fault hook writes, in the macro
  int unsigned hook_copy [2] = '{0, 0};  // and in the shadow

  // The copy sits under the wrapper's path, so the bench's fault hook arms it for the same bank
  fakeram_256x64 u_copy (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wd),
    .rd_out  ()
  );

  initial begin
    name = wrapper_of($sformatf("%m"));
    register(name, 1);
  end

  // GATED EDGES
  always @(posedge clk) begin
    pin_edges++;
    enabled_edges += (ce === 1'b1);
  end

  always @(posedge gated_clk) passed_edges++;

  // COMPARE
  // The fault hook sets its bit with a nonblocking write at the falling edge, so both copies show it
  // at the next compare.
  always @(negedge clk) begin
    int    word;
    string difference;
    difference = "";
    for (int fault = 0; fault < 2; fault++) begin
      hook_macro[fault] += (u_macro.fault_due[fault] === 1'b1);
      hook_copy[fault] += (u_copy.fault_due[fault] === 1'b1);
    end
    word = -1;
    for (int index = 0; index < 256 && word < 0; index++)
      if (u_copy.mem[index] !== u_macro.mem[index])
        word = index;
    if (word >= 0)
      difference = $sformatf("mem[%0d] is %h in the macro and %h in the shadow", word, u_macro.mem[word],
                             u_copy.mem[word]);
    else if (rd !== u_copy.rd_out)
      difference = $sformatf("rd_out is %h in the macro and %h in the shadow", rd, u_copy.rd_out);
    if (first_miss(name, difference != "")) begin
      $display("SHADOW MISS %s: %s at %0.3f ns", name, difference, $realtime);
      $error("shadow macro of %s differs", name);
    end
  end

  // FAULT HOOK
  final
    for (int fault = 0; fault < 2; fault++)
      if (u_macro.fault_armed[fault] || u_copy.fault_armed[fault])
        $display("SHADOW HOOK %s fault %0d: armed %b in the macro and %b in the shadow, word %0d bit %0d, set %0d times in the macro and %0d in the shadow",
                 name, fault, u_macro.fault_armed[fault], u_copy.fault_armed[fault], u_macro.fault_word[fault],
                 u_macro.fault_bit[fault], hook_macro[fault], hook_copy[fault]);

endmodule

// TOTALS
// A second top, so that the totals come out however the bench ends.
module srob_shadow_report;
  import srob_shadow_pkg::*;

  final begin
    longint unsigned fewest;
    longint unsigned most;
    longint unsigned all;
    fewest = '1;
    most = 0;
    all = 0;
    foreach (cycles[name]) begin
      fewest = (cycles[name] < fewest) ? cycles[name] : fewest;
      most = (cycles[name] > most) ? cycles[name] : most;
      all += cycles[name];
    end
    if (macros == 0)
      fewest = 0;
    $display("SHADOW TOTALS %0d macros, %0d clock pins, %0d to %0d cycles compared at each macro, %0d in all",
             macros, clock_pins, fewest, most, all);
    $display("SHADOW TOTALS the gates passed %0d of %0d clock pin edges, %0d of them with the pin's enable high",
             passed_edges, pin_edges, enabled_edges);
    if (macros == 0 || fewest == 0)
      $display("SHADOW FAIL no cycle compared");
    else if (missed.size() > 0)
      $display("SHADOW FAIL %0d of %0d macros differed in %0d macro cycles, first %s", missed.size(), macros,
               miss_cycles, missed[0]);
    else
      $display("SHADOW PASS %0d macros matched their shadows for %0d cycles", macros, fewest);
  end

endmodule

// BINDS
bind srob_ram_1r1w_128x64 srob_shadow_regfile u_shadow (
  .clk   (clk),
  .rclk  (rclk),
  .wclk  (wclk),
  .ren   (macro_ren),
  .raddr (macro_raddr),
  .rdata (rd_data),
  .wen   (macro_wen),
  .waddr (macro_waddr),
  .wdata (macro_wdata),
  .wmask (macro_wmask)
);

bind srob_ram_sp_256x64 srob_shadow_ram u_shadow (
  .clk       (clk),
  .gated_clk (macro_clk),
  .ce        (macro_ce),
  .we        (macro_we),
  .addr      (macro_addr),
  .wd        (macro_wd),
  .rd        (rd_data)
);
