// Common types, random source and error reporting of the srob testbench.
`timescale 1ns/1ps

package srob_tb_pkg;

  // STORE
  typedef struct {
    int unsigned  id;      // sequence number since the last core reset, not wrapped
    logic [39:0]  line;
    logic [5:0]   offset;  // ignored low address bits, sent anyway
    logic [63:0]  be;
    logic [511:0] data;
  } store_t;

  // ERROR REPORTING
  int unsigned error_count = 0;
  int unsigned error_limit = 20;
  longint      edge_now = 0;  // index of the next clk_core rising edge

  function automatic void fail(string message);
    if (error_count >= error_limit)
      return;
    error_count++;
    $display("BENCH ERROR edge %0d: %s", edge_now, message);
    if (error_count >= error_limit) begin
      $display("stopping after %0d errors", error_count);
      $display("BENCH FAIL");
      $fatal(1, "%0d bench errors", error_count);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", edge_now, message);
  endfunction

  // RANDOM SOURCE
  // The bench draws from its own generator so that a run repeats whatever
  // the simulator does with $urandom.
  class srob_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32] ^ state[31:0];
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return next() % limit;
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    function logic [63:0] word64();
      return {next(), next()};
    endfunction

    function logic [511:0] line_data();
      logic [511:0] value;
      for (int i = 0; i < 16; i++)
        value[32*i +: 32] = next();
      return value;
    endfunction

    // Byte enables of a store: full, sparse or dense, never empty
    function logic [63:0] byte_enables();
      logic [63:0] value;
      int unsigned kind;
      kind = below(8);
      if (kind == 0)
        value = '1;
      else if (kind < 4)
        value = word64() & word64();
      else
        value = word64();
      if (value == 0)
        value[below(64)] = 1'b1;
      return value;
    endfunction
  endclass

  // FILTER GEOMETRY
  function automatic int unsigned line_index(logic [39:0] line);
    return int'(line[9:0]);
  endfunction

  function automatic logic [39:0] make_line(logic [29:0] tag, int unsigned index);
    logic [39:0] line;
    line[39:10] = tag;
    line[9:0] = index[9:0];
    return line;
  endfunction

endpackage
