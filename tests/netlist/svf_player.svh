  // SVF REPLAY
  // The vectors come from scripts/svf_vectors.py, one tck cycle a line. trst_n,
  // tms and tdi change on falling tck, and tdo is compared at the rising edge.
  // The bench defines svf_bit_name, svf_scan_start and svf_scan_end, and
  // svf_scan_end finds the scan's tdo bits in svf_shifted.
  localparam int SVF_MISSES_SHOWN = 40;

  string svf_file = "";
  int    svf_cycles = 0;
  int    svf_compared = 0;
  int    svf_misses = 0;
  logic  svf_shifted [$];

  task automatic svf_play(input string path, input real tck_period_ns);
    int    handle;
    string line;
    string kind;
    int    trst_value;
    int    tms_value;
    int    tdi_value;
    int    expected;
    int    source_line;
    int    bit_index;
    int    ordinal;
    int    length;
    int    ir;
    int    frequency;
    logic  observed;
    bit    finished;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "SVF MISS cannot open the vectors %s", path);
    end
    finished = 0;
    kind = "";
    while ($fgets(line, handle)) begin
      if ($sscanf(line, "c %d %d %d %d %d %d", trst_value, tms_value, tdi_value, expected, source_line,
                  bit_index) == 6) begin
        @(negedge tck);
        trst_n = trst_value[0];
        tms = tms_value[0];
        tdi = tdi_value[0];
        @(posedge tck);
        observed = tdo;
        svf_cycles++;
        if (bit_index >= 0) begin
          svf_shifted.push_back(observed);
        end
        if (expected >= 0) begin
          svf_compared++;
          if (observed !== expected[0]) begin
            svf_miss(source_line, bit_index, observed, expected[0],
                     svf_bit_name(kind, ordinal, length, ir, bit_index));
          end
        end
      end else if ($sscanf(line, "sdr %d %d %d %d", ordinal, source_line, length, ir) == 4) begin
        kind = "sdr";
        svf_shifted.delete();
        svf_scan_start(kind, ordinal, length, ir);
      end else if ($sscanf(line, "sir %d %d %d %d", ordinal, source_line, length, ir) == 4) begin
        kind = "sir";
        svf_shifted.delete();
        svf_scan_start(kind, ordinal, length, ir);
      end else if ($sscanf(line, "end %d %d", ordinal, source_line) == 2) begin
        if (svf_shifted.size() != length) begin
          $fatal(1, "SVF MISS %s line %0d: %0d bits shifted, the scan has %0d", svf_file, source_line,
                 svf_shifted.size(), length);
        end
        svf_scan_end(kind, ordinal, length, ir, source_line);
      end else if ($sscanf(line, "file %s", svf_file) == 1) begin
        $display("SVF %s from %s", svf_file, path);
      end else if ($sscanf(line, "frequency %d", frequency) == 1) begin
        if (tck_period_ns * frequency < 1.0e9 - 1.0) begin
          $fatal(1, "SVF MISS %s: tck of %0.1f ns is faster than its FREQUENCY of %0d Hz", svf_file,
                 tck_period_ns, frequency);
        end
      end else if (line == "done\n" || line == "done") begin
        finished = 1;
      end else begin
        $fatal(1, "SVF MISS %s: vector line not understood: %s", path, line);
      end
    end
    $fclose(handle);
    if (!finished) begin
      $fatal(1, "SVF MISS %s ends before its last line", path);
    end
    $display("SVF replay: %0d tck cycles, %0d tdo bits compared, %0d misses", svf_cycles, svf_compared, svf_misses);
  endtask

  task automatic svf_miss(input int source_line, input int bit_index, input logic observed, input logic expected,
                          input string name);
    svf_misses++;
    if (svf_misses <= SVF_MISSES_SHOWN) begin
      $display("SVF MISS %s line %0d bit %0d%s: tdo %b, expected %b", svf_file, source_line, bit_index,
               name == "" ? "" : {", ", name}, observed, expected);
    end else if (svf_misses == SVF_MISSES_SHOWN + 1) begin
      $display("SVF MISS further misses are counted only");
    end
  endtask
