// Behavioural model of the 256x64 single-port RAM macro.
module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] mem [0:255];

  // The read port holds its word through writes and idle cycles.
  always @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

  // BENCH FAULT HOOK
  // Off unless the run names a fault with +filter_fault_index=I and
  // +filter_fault_bit=B, and a second one with +filter_fault_index2 and
  // +filter_fault_bit2. The instance whose path names filter bank I[1:0] then
  // sets bit B of word I[9:2] half a cycle after every write of that word, as a
  // cell stuck at 1 would. The bank is found in the instance's own path, because
  // instance names differ between the RTL and the flat netlists.
  reg [8*256-1:0] fault_path;
  reg             fault_armed [0:1];
  reg             fault_due [0:1];
  reg [7:0]       fault_word [0:1];
  reg [5:0]       fault_bit [0:1];
  integer         fault;
  integer         plusarg_index;
  integer         plusarg_bit;

  function path_names_bank(input [1:0] bank);
    integer position;
    begin
      path_names_bank = 1'b0;
      for (position = 0; position <= 256 - 12; position = position + 1)
        if (fault_path[8 * position +: 96] == {"filter_ram_", 8'd48 + {6'd0, bank}})
          path_names_bank = 1'b1;
    end
  endfunction

  initial begin
    $sformat(fault_path, "%m");
    for (fault = 0; fault < 2; fault = fault + 1) begin
      fault_armed[fault] = 1'b0;
      fault_due[fault] = 1'b0;
      fault_word[fault] = 8'd0;
      fault_bit[fault] = 6'd0;
    end
    if ($value$plusargs("filter_fault_index=%d", plusarg_index) &&
        $value$plusargs("filter_fault_bit=%d", plusarg_bit)) begin
      fault_armed[0] = path_names_bank(plusarg_index[1:0]);
      fault_word[0] = plusarg_index[9:2];
      fault_bit[0] = plusarg_bit[5:0];
    end
    if ($value$plusargs("filter_fault_index2=%d", plusarg_index) &&
        $value$plusargs("filter_fault_bit2=%d", plusarg_bit)) begin
      fault_armed[1] = path_names_bank(plusarg_index[1:0]);
      fault_word[1] = plusarg_index[9:2];
      fault_bit[1] = plusarg_bit[5:0];
    end
  end

  always @(posedge clk) begin : mark
    integer f;
    for (f = 0; f < 2; f = f + 1)
      if (fault_armed[f] && ce_in && we_in && addr_in == fault_word[f])
        fault_due[f] <= 1'b1;
  end

  always @(negedge clk) begin : stick
    integer f;
    for (f = 0; f < 2; f = f + 1)
      if (fault_due[f]) begin
        mem[fault_word[f]][fault_bit[f]] <= 1'b1;
        fault_due[f] <= 1'b0;
      end
  end

endmodule
