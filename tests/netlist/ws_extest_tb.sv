// TAP and WS_EXTEST serial access of the srob netlist, replayed from the tester's SVF files.
`timescale 1ns/1ps

module ws_extest_tb;

  `include "srob_ports.svh"

  srob dut (.*);

  // CLOCKS
  // clk_core at +core_period_ns (1.111 ns in the 900 MHz releases), clk_axi divided from it, tck at
  // +tck_period_ns
  `include "clock_periods.svh"

  real core_period_ns = clock_period_ns("core_period_ns");
  real axi_period_ns = axi_period_ns_divided(core_period_ns);
  real tck_period_ns = clock_period_ns("tck_period_ns");

  always begin
    #(clock_low_ns(core_period_ns)) clk_core = 1'b1;
    clk_axi = !clk_axi;
    #(clock_high_ns(core_period_ns)) clk_core = 1'b0;
  end

  always #(tck ? clock_high_ns(tck_period_ns) : clock_low_ns(tck_period_ns)) tck = !tck;

  `include "svf_player.svh"

  // PIN FILE
  string pins_svf = "";
  string cell_name [$];
  string cell_capture [$];
  bit    cell_input [$];
  string drive [int];
  string expect_pins [int];
  int    pin_misses = 0;
  int    pins_compared = 0;
  int    pins_held = 0;
  int    scans_with_pins = 0;
  string held_bits = "";
  int    held_scan = 0;

  task automatic read_pins(input string path);
    int    handle;
    string line;
    string name;
    string direction;
    string capture;
    string bits;
    int    position;
    int    scan;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "WS_EXTEST MISS cannot open the pin file %s", path);
    end
    while ($fgets(line, handle)) begin
      if (line.len() < 2 || line.getc(0) == "#") begin
        continue;
      end
      if ($sscanf(line, "svf %s", name) == 1) begin
        pins_svf = name;
      end else if ($sscanf(line, "cell %d %s %s %s", position, name, direction, capture) == 4) begin
        if (position != cell_name.size() || !(direction inside {"in", "out"})) begin
          $fatal(1, "WS_EXTEST MISS pin file line not understood: %s", line);
        end
        cell_name.push_back(name);
        cell_input.push_back(direction == "in");
        cell_capture.push_back(capture);
      end else if ($sscanf(line, "drive %d %s", scan, bits) == 2) begin
        drive[scan] = bits;
      end else if ($sscanf(line, "expect %d %s", scan, bits) == 2) begin
        expect_pins[scan] = bits;
      end else begin
        $fatal(1, "WS_EXTEST MISS pin file line not understood: %s", line);
      end
    end
    $fclose(handle);
    foreach (drive[scan]) begin
      if (drive[scan].len() != cell_name.size() || !expect_pins.exists(scan) ||
          expect_pins[scan].len() != cell_name.size()) begin
        $fatal(1, "WS_EXTEST MISS pin file %s: DR scan %0d does not give every cell", path, scan);
      end
    end
    $display("pin file %s: %0d cells for %s, pins for %0d DR scans", path, cell_name.size(), pins_svf, drive.size());
  endtask

  // PINS BY NAME
  function automatic void split_name(input string name, output string port, output int index);
    port = name;
    index = -1;
    for (int i = 0; i < name.len(); i++) begin
      if (name.getc(i) == "[") begin
        port = name.substr(0, i - 1);
        index = name.substr(i + 1, name.len() - 2).atoi();
      end
    end
  endfunction

  task automatic set_pin(input string name, input logic value);
    string port;
    int index;
    split_name(name, port, index);
    case (port)
      "ing_valid":      ing_valid = value;
      "ing_data":       ing_data[index] = value;
      "dev_inv_credit": dev_inv_credit = value;
      "dev_ack_valid":  dev_ack_valid = value;
      "dev_ack_tag":    dev_ack_tag[index] = value;
      "dev_ntc_valid":  dev_ntc_valid = value;
      "dev_ntc_evict":  dev_ntc_evict = value;
      "dev_ntc_way":    dev_ntc_way = value;
      "dev_ntc_addr":   dev_ntc_addr[index] = value;
      "egr_credit":     egr_credit = value;
      default:          $fatal(1, "WS_EXTEST MISS no input pin %s", name);
    endcase
  endtask

  function automatic logic pin_value(input string name);
    string port;
    int index;
    split_name(name, port, index);
    case (port)
      "ing_ready":      return ing_ready;
      "dev_inv_valid":  return dev_inv_valid;
      "dev_inv_addr":   return dev_inv_addr[index];
      "dev_inv_tag":    return dev_inv_tag[index];
      "dev_ack_ready":  return dev_ack_ready;
      "dev_ntc_credit": return dev_ntc_credit;
      "egr_valid":      return egr_valid;
      "egr_addr":       return egr_addr[index];
      "egr_be":         return egr_be[index];
      "egr_data":       return egr_data[index];
      "egr_active":     return egr_active;
      default:          $fatal(1, "WS_EXTEST MISS no output pin %s", name);
    endcase
    return 1'bx;
  endfunction

  // Every output pin against the cells that a scan left, right after it and again before the next scan
  task automatic check_outputs(input string bits, input string when, ref int counter);
    for (int position = 0; position < cell_name.size(); position++) begin
      logic value;
      if (bits.getc(position) == "-") begin
        continue;
      end
      value = pin_value(cell_name[position]);
      counter++;
      if (value !== (bits.getc(position) == "1")) begin
        pin_misses++;
        if (pin_misses <= SVF_MISSES_SHOWN) begin
          $display("WS_EXTEST MISS pin %s (WBR cell %0d) reads %b %s, expected %s", cell_name[position], position,
                   value, when, bits.substr(position, position));
        end
      end
    end
  endtask

  // SVF HOOKS
  function automatic string svf_bit_name(input string kind, input int ordinal, input int length, input int ir,
                                         input int bit_index);
    int cells;
    cells = cell_name.size();
    if (kind != "sdr" || cells == 0 || length < cells || svf_file != pins_svf) begin
      return "";
    end
    if (bit_index >= cells) begin
      return $sformatf("flush bit %0d through all %0d cells", bit_index - cells, cells);
    end
    return $sformatf("WBR cell %0d %s, capture %s", cells - 1 - bit_index, cell_name[cells - 1 - bit_index],
                     cell_capture[cells - 1 - bit_index]);
  endfunction

  task automatic svf_scan_start(input string kind, input int ordinal, input int length, input int ir);
    if (held_bits != "") begin
      check_outputs(held_bits, $sformatf("in Run-Test/Idle after DR scan %0d", held_scan), pins_held);
      held_bits = "";
    end
    if (kind == "sdr" && svf_file == pins_svf && drive.exists(ordinal)) begin
      for (int position = 0; position < cell_name.size(); position++) begin
        if (cell_input[position]) begin
          set_pin(cell_name[position], drive[ordinal].getc(position) == "1");
        end
      end
    end
  endtask

  task automatic svf_scan_end(input string kind, input int ordinal, input int length, input int ir,
                              input int source_line);
    if (kind == "sdr" && svf_file == pins_svf && expect_pins.exists(ordinal)) begin
      check_outputs(expect_pins[ordinal], $sformatf("after Update-DR of DR scan %0d (%s line %0d)", ordinal, svf_file,
                    source_line), pins_compared);
      held_bits = expect_pins[ordinal];
      held_scan = ordinal;
      scans_with_pins++;
    end
  endtask

  // RUN
  // The core and AXI domains stay in reset, as a WS_EXTEST access requires.
  initial begin
    string vectors;
    string pins;
    if (!$value$plusargs("svf=%s", vectors)) begin
      $fatal(1, "no SVF vectors given (+svf=FILE)");
    end
    if ($value$plusargs("pins=%s", pins)) begin
      read_pins(pins);
    end
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    repeat (16) @(negedge clk_core);

    svf_play(vectors, tck_period_ns);

    if (cell_name.size() > 0 && scans_with_pins != drive.size()) begin
      $fatal(1, "WS_EXTEST MISS %0d of the %0d DR scans of the pin file were replayed", scans_with_pins, drive.size());
    end
    if (svf_misses + pin_misses > 0) begin
      $fatal(1, "SVF replay: %0d tdo misses, %0d pin misses", svf_misses, pin_misses);
    end
    if (cell_name.size() > 0) begin
      $display("WS_EXTEST: %0d cells, %0d DR scans with pins, %0d output pin values compared after Update-DR and %0d again before the next scan, all matched",
               cell_name.size(), scans_with_pins, pins_compared, pins_held);
    end
    $display("SVF replay passed: %0d tdo bits compared", svf_compared);
    $finish;
  end

endmodule
