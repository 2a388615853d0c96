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
  // Off unless the run gives +filter_fault_index=I and +filter_fault_bit=B. The
  // instance whose path names filter bank I[1:0] then sets bit B of word I[9:2]
  // half a cycle after every write of that word, as a cell stuck at 1 would.
  // The bank is found in the instance's own path, because instance names differ
  // between the RTL and the flat netlists.
  integer         fault_index;
  integer         fault_bit;
  integer         position;
  reg             fault_armed;
  reg             fault_due;
  reg [8*256-1:0] fault_path;

  initial begin
    fault_armed = 1'b0;
    fault_due = 1'b0;
    if ($value$plusargs("filter_fault_index=%d", fault_index) &&
        $value$plusargs("filter_fault_bit=%d", fault_bit)) begin
      $sformat(fault_path, "%m");
      for (position = 0; position <= 256 - 12; position = position + 1)
        if (fault_path[8 * position +: 96] == {"filter_ram_", 8'd48 + {6'd0, fault_index[1:0]}})
          fault_armed = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (fault_armed && ce_in && we_in && addr_in == fault_index[9:2])
      fault_due <= 1'b1;
  end

  always @(negedge clk) begin
    if (fault_due) begin
      mem[fault_index[9:2]][fault_bit] <= 1'b1;
      fault_due <= 1'b0;
    end
  end

endmodule
