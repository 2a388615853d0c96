// Self-checking top-level testbench of srob.
`timescale 1ns/1ps

module srob_tb;
  import srob_tb_pkg::*;
  import srob_ref_model_pkg::*;
  import srob_device_model_pkg::*;
  import srob_fabric_model_pkg::*;
  import srob_link_agent_pkg::*;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic tck = 1'b0;
  logic rst_core_n;
  logic rst_axi_n;
  logic trst_n;
  real  period_ns = 1.111;
  real  high_ns = 0.555;
  real  low_ns = 0.556;

  // PINS
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         ing_valid = 1'b0;
  logic [255:0] ing_data = '0;
  logic         ing_ready;
  logic         egr_valid;
  logic [39:0]  egr_addr;
  logic [63:0]  egr_be;
  logic [511:0] egr_data;
  logic         egr_credit = 1'b0;
  logic         egr_active;
  logic         dev_inv_valid;
  logic [39:0]  dev_inv_addr;
  logic [3:0]   dev_inv_tag;
  logic         dev_inv_credit = 1'b0;
  logic         dev_ack_valid = 1'b0;
  logic [3:0]   dev_ack_tag = '0;
  logic         dev_ack_ready;
  logic         dev_ntc_valid = 1'b0;
  logic         dev_ntc_evict = 1'b0;
  logic         dev_ntc_way = 1'b0;
  logic [39:0]  dev_ntc_addr = '0;
  logic         dev_ntc_credit;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;

  srob dut (
    .clk_core       (clk_core),
    .clk_axi        (clk_axi),
    .tck            (tck),
    .rst_core_n     (rst_core_n),
    .rst_axi_n      (rst_axi_n),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .ing_valid      (ing_valid),
    .ing_data       (ing_data),
    .ing_ready      (ing_ready),
    .egr_valid      (egr_valid),
    .egr_addr       (egr_addr),
    .egr_be         (egr_be),
    .egr_data       (egr_data),
    .egr_credit     (egr_credit),
    .egr_active     (egr_active),
    .dev_inv_valid  (dev_inv_valid),
    .dev_inv_addr   (dev_inv_addr),
    .dev_inv_tag    (dev_inv_tag),
    .dev_inv_credit (dev_inv_credit),
    .dev_ack_valid  (dev_ack_valid),
    .dev_ack_tag    (dev_ack_tag),
    .dev_ack_ready  (dev_ack_ready),
    .dev_ntc_valid  (dev_ntc_valid),
    .dev_ntc_evict  (dev_ntc_evict),
    .dev_ntc_way    (dev_ntc_way),
    .dev_ntc_addr   (dev_ntc_addr),
    .dev_ntc_credit (dev_ntc_credit),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode)
  );

  // CLOCK GENERATION
  // clk_axi toggles at every clk_core rising edge, so its rising edges line up
  initial begin
    int unsigned period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      clk_core = 1'b1;
      clk_axi = ~clk_axi;
      #(high_ns);
      clk_core = 1'b0;
    end
  end

  // tck is asynchronous, with a phase that matches no clk_core edge
  initial begin
    #(7.337);
    forever begin
      tck = 1'b1;
      #(10.0);
      tck = 1'b0;
      #(10.0);
    end
  end

  // BENCH STATE
  string         test_name = "workload";
  int unsigned   seed = 1;
  srob_random    random;
  srob_ref_model model;
  srob_device_model device;
  srob_fabric_model fabric;
  srob_link_agent   link;

  bit          trace = 1'b0;        // print every transfer
  bit          functional = 1'b0;   // agents drive the core ports
  bit          checking = 1'b0;     // outputs are judged
  int unsigned next_id = 0;
  event        stepped;

  // core port life cycle
  bit          core_down = 1'b1;
  longint      release_edge = 0;
  longint      up_edge = 0;
  longint      early_ready_edge = -1;
  bit          first_edge_of_reset = 1'b0;
  bit          rst_core_before = 1'b0;
  int unsigned ups = 0;

  // figures of the no-hit phase
  bit          measure = 1'b0;
  bit          watch_ready = 1'b0;
  int          latency_max = -1;
  longint      first_write_edge = -1;
  longint      last_write_edge = -1;
  int unsigned measured_writes = 0;

  // egress statistics
  int unsigned writes_total = 0;
  int unsigned commit_writes = 0;
  int unsigned stall_low_edges = 0;
  longint      first_ready_edge_after_up = -1;
  longint      first_header_edge_after_up = -1;

  // a store that arrives after every older store has left must leave within 8 edges
  bit          watch_latency = 1'b0;
  longint      latency_start[int unsigned];
  int unsigned watched_stores = 0;
  int unsigned stores_new_before = 0;

  // filter sets with a parity error, from +filter_fault_index, +filter_fault_bit,
  // +filter_fault_index2 and +filter_fault_bit2
  int          fault_index[2] = '{-1, -1};
  int          fault_bit[2] = '{-1, -1};

  // expectations that a test may tighten
  int          expect_stalls_min = 0;
  int          expect_stalls_max = -1;
  int          expect_slots_high_water = -1;

  // THE CORE DOMAIN STEP
  // Every agent samples the outputs and drives the inputs at the falling edge,
  // for the rising edge that follows.
  always @(negedge clk_core) begin
    logic [39:0] line;
    write_result_t result;
    bit rst_now;

    edge_now = edge_now + 1;
    rst_now = (rst_core_n === 1'b1);

    if (functional) begin
      first_edge_of_reset = rst_core_before && !rst_now;
      if (checking)
        check_core_ports(rst_now);

      // reset assertion empties every agent
      if (first_edge_of_reset) begin
        model.reset();
        link.reset();
        next_id = 0;
        core_down = 1'b1;
        early_ready_edge = -1;
      end
      if (!rst_core_before && rst_now)
        release_edge = edge_now;
      rst_core_before = rst_now;

      // egress
      if (egr_active === 1'b1 && egr_valid === 1'b1 && checking) begin
        writes_total++;
        line = egr_addr;
        device.check_write(line, edge_now);
        result = model.egress_write(line, egr_be, egr_data, edge_now);
        if (result.commit)
          commit_writes++;
        if (trace)
          note($sformatf("egress write line %h stores %0d to %0d (%0d) %s", line, result.first_id, result.last_id,
                         result.count, result.commit ? "commit" : "pass"));
        if (result.matched && !result.commit && latency_start.exists(result.first_id)) begin
          assert (edge_now - latency_start[result.first_id] <= 8)
          else fail($sformatf("store %0d arrived after every older store had left, and reached the egress %0d edges later, more than 8",
                              result.first_id, edge_now - latency_start[result.first_id]));
        end
        if (result.matched)
          latency_start.delete(result.first_id);
        if (measure && result.matched && !result.commit) begin
          int latency;
          latency = int'(edge_now - result.last_accept_edge);
          if (latency > latency_max)
            latency_max = latency;
          if (first_write_edge < 0)
            first_write_edge = edge_now;
          last_write_edge = edge_now;
          measured_writes++;
          assert (latency <= 8)
          else fail($sformatf("store %0d reached the egress %0d edges after its last flit, more than 8",
                              result.last_id, latency));
        end
      end
      fabric.step(egr_active === 1'b1, egr_valid === 1'b1 && checking, edge_now);

      if (trace && dev_inv_valid === 1'b1)
        note($sformatf("invalidation line %h tag %0d", dev_inv_addr, dev_inv_tag));
      device.step(dev_inv_valid === 1'b1 && dev_ack_ready === 1'b1 && checking, dev_inv_addr, dev_inv_tag,
                  dev_ack_ready === 1'b1, dev_ntc_credit === 1'b1 && checking, edge_now);
      stores_new_before = link.stores_new;
      link.step(ing_ready === 1'b1, edge_now);
      if (trace && link.last_transfer_edge == edge_now)
        note($sformatf("ingress flit %0d of store %0d", link.last_transfer_flit, link.last_transfer_id));
      if (watch_latency && link.stores_new != stores_new_before && model.stores_written == next_id_of_last() &&
          model.entries_now == 0 && fabric.block_credits() > 0) begin
        latency_start[next_id_of_last()] = edge_now;
        watched_stores++;
      end
      if (watch_ready && ing_ready !== 1'b1)
        fail("ing_ready fell while stores streamed with no hit and no back-pressure");
      if (ing_ready !== 1'b1 && !core_down)
        stall_low_edges++;
      if (!core_down && first_header_edge_after_up < 0 && link.drive_valid && ing_ready === 1'b1)
        first_header_edge_after_up = edge_now;

      ing_valid = link.drive_valid;
      ing_data = link.drive_data;
      egr_credit = fabric.drive_credit;
      dev_inv_credit = device.drive.inv_credit;
      dev_ack_valid = device.drive.ack_valid;
      dev_ack_tag = device.drive.ack_tag;
      dev_ntc_valid = device.drive.ntc_valid;
      dev_ntc_evict = device.drive.ntc_evict;
      dev_ntc_way = device.drive.ntc_way;
      dev_ntc_addr = device.drive.ntc_addr;
    end
    -> stepped;
  end

  function automatic int unsigned next_id_of_last();
    return model.last_accepted_id;
  endfunction

  // CORE PORT RULES
  task automatic check_core_ports(bit rst_now);
    bit ready_like;

    // outputs that must never be unknown once reset has acted
    if ($isunknown({ing_ready, egr_valid, egr_active, dev_inv_valid, dev_ack_ready, dev_ntc_credit}))
      fail($sformatf("unknown control output: ing_ready %b egr_valid %b egr_active %b dev_inv_valid %b dev_ack_ready %b dev_ntc_credit %b",
                     ing_ready, egr_valid, egr_active, dev_inv_valid, dev_ack_ready, dev_ntc_credit));
    if (egr_valid === 1'b1 && egr_active === 1'b1 && $isunknown({egr_addr, egr_be}))
      fail("egress write with unknown address or byte enables");
    if (egr_valid === 1'b1 && egr_active === 1'b1)
      for (int b = 0; b < 64; b++)
        if (egr_be[b] === 1'b1 && $isunknown(egr_data[8*b +: 8]))
          fail($sformatf("egress write with unknown enabled byte %0d", b));
    if (dev_inv_valid === 1'b1 && $isunknown({dev_inv_addr, dev_inv_tag}))
      fail("invalidation with unknown address or tag");

    // ready and credit outputs fall with the reset pin
    if (!rst_now) begin
      if (ing_ready !== 1'b0 || dev_ack_ready !== 1'b0 || dev_ntc_credit !== 1'b0 || egr_active !== 1'b0)
        fail($sformatf("core reset low but ing_ready %b dev_ack_ready %b dev_ntc_credit %b egr_active %b",
                       ing_ready, dev_ack_ready, dev_ntc_credit, egr_active));
      if (!first_edge_of_reset && (egr_valid === 1'b1 || dev_inv_valid === 1'b1))
        fail("egress write or invalidation during core reset");
      return;
    end

    if (core_down) begin
      ready_like = ing_ready === 1'b1 || dev_ack_ready === 1'b1 || dev_ntc_credit === 1'b1;
      if (ready_like && early_ready_edge < 0)
        early_ready_edge = edge_now;
      if (egr_valid === 1'b1 || dev_inv_valid === 1'b1)
        fail("egress write or invalidation before the filter clear ended");
      if (egr_active === 1'b1) begin
        core_down = 1'b0;
        up_edge = edge_now;
        ups++;
        if (edge_now - release_edge < 256 || edge_now - release_edge > 256 + 24)
          fail($sformatf("egr_active rose %0d edges after the core reset pin, expected about 260 (256 clear cycles and the synchronizer)",
                         edge_now - release_edge));
        if (early_ready_edge >= 0 && early_ready_edge < edge_now - 2)
          fail($sformatf("a ready or credit output rose at edge %0d, before the filter clear ended at edge %0d",
                         early_ready_edge, edge_now));
        first_header_edge_after_up = -1;
      end
    end
    else begin
      if (egr_active !== 1'b1)
        fail("egr_active fell while the core reset pin is high");
      if (dev_ack_ready !== 1'b1 && edge_now > up_edge + 2)
        fail("dev_ack_ready low outside a core reset and its filter clear");
    end
  endtask

  // AXI4-LITE MASTER
  // Inputs change at the falling edge of clk_axi and outputs are sampled at its rising edge.
  bit axi_write_busy = 1'b0;
  bit axi_read_busy = 1'b0;
  bit axi_checking = 1'b0;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] value, output logic [1:0] response,
                           input logic [3:0] strobe = 4'hF, input int lag = 0);
    int cycle;
    bit address_done;
    bit data_done;
    bit done;
    cycle = 0;
    address_done = 0;
    data_done = 0;
    done = 0;
    response = 2'bxx;
    axi_write_busy = 1'b1;
    while (!done) begin
      @(negedge clk_axi);
      if (rst_axi_n !== 1'b1)
        break;
      axi_awvalid = !address_done && cycle >= (lag < 0 ? -lag : 0);
      axi_awaddr = address;
      axi_wvalid = !data_done && cycle >= (lag > 0 ? lag : 0);
      axi_wdata = value;
      axi_wstrb = strobe;
      axi_bready = 1'b1;
      @(posedge clk_axi);
      if (axi_bvalid === 1'b1) begin
        if (!(address_done && data_done))
          fail($sformatf("AXI write response at %h before address and data were both taken", address));
        response = axi_bresp;
        done = 1;
      end
      if (axi_awvalid && axi_awready === 1'b1)
        address_done = 1;
      if (axi_wvalid && axi_wready === 1'b1)
        data_done = 1;
      cycle++;
      if (cycle > 400) begin
        fail($sformatf("AXI write at %h got no response", address));
        break;
      end
    end
    @(negedge clk_axi);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_write_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] value, output logic [1:0] response);
    int cycle;
    bit address_done;
    bit done;
    cycle = 0;
    address_done = 0;
    done = 0;
    value = 'x;
    response = 2'bxx;
    axi_read_busy = 1'b1;
    while (!done) begin
      @(negedge clk_axi);
      if (rst_axi_n !== 1'b1)
        break;
      axi_arvalid = !address_done;
      axi_araddr = address;
      axi_rready = 1'b1;
      @(posedge clk_axi);
      if (axi_rvalid === 1'b1) begin
        if (!address_done)
          fail($sformatf("AXI read data at %h before the address was taken", address));
        value = axi_rdata;
        response = axi_rresp;
        done = 1;
      end
      if (axi_arvalid && axi_arready === 1'b1)
        address_done = 1;
      cycle++;
      if (cycle > 400) begin
        fail($sformatf("AXI read at %h got no response", address));
        break;
      end
    end
    @(negedge clk_axi);
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    axi_read_busy = 1'b0;
  endtask

  // responses appear only for an access in progress, and nothing is taken in reset
  int unsigned axi_reset_edges = 0;

  always @(posedge clk_axi) begin
    if (rst_axi_n !== 1'b1)
      axi_reset_edges++;
    else
      axi_reset_edges = 0;
    if (axi_checking && axi_reset_edges >= 2 &&
        {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0)
      fail($sformatf("AXI outputs in AXI reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                     axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
    if (axi_checking && rst_axi_n === 1'b1) begin
      if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid}))
        fail("unknown AXI control output");
      if (axi_bvalid === 1'b1 && !axi_write_busy)
        fail("AXI write response with no write in progress");
      if (axi_rvalid === 1'b1 && !axi_read_busy)
        fail("AXI read data with no read in progress");
    end
  end

  function automatic string register_name(logic [11:0] address);
    case (address)
      12'h000: return "ID";
      12'h004: return "CONTROL";
      12'h008: return "ERROR";
      12'h00C: return "HIGH_WATER";
      12'h010: return "OCCUPANCY";
      default: return $sformatf("COUNT[%0d]", (address - 12'h100) / 4);
    endcase
  endfunction

  task automatic csr_read(input logic [11:0] address, output logic [31:0] value);
    logic [1:0] response;
    axi_read(address, value, response);
    if (response !== 2'b00)
      fail($sformatf("read of %s gave response %b, expected OKAY", register_name(address), response));
  endtask

  task automatic csr_write(input logic [11:0] address, input logic [31:0] value);
    logic [1:0] response;
    axi_write(address, value, response);
    if (response !== 2'b00)
      fail($sformatf("write of %s gave response %b, expected OKAY", register_name(address), response));
  endtask

  task automatic csr_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    csr_read(address, value);
    if (value !== expected)
      fail($sformatf("%s reads %h, expected %h", register_name(address), value, expected));
  endtask

  // TAP DRIVER
  // tms and tdi change at the falling edge of tck, tdo is sampled at the rising edge.
  task automatic tap_step(input bit tms_value, input bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle(int count);
    logic unused;
    for (int i = 0; i < count; i++)
      tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_reset_by_tms();
    logic unused;
    for (int i = 0; i < 5; i++)
      tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, code[i], captured[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_dr(input int length, input logic [1199:0] data_in, output logic [1199:0] data_out);
    logic unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++)
      tap_step(i == length - 1, data_in[i], data_out[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // The same scan with a stop of pause cycles in Pause-DR after split bits
  int unsigned writes_at_pause = 0;
  int unsigned writes_in_pause = 0;   // egress writes seen while in Pause-DR

  task automatic tap_dr_paused(input int length, input int split, input logic [1199:0] data_in,
                               output logic [1199:0] data_out, input int pause = 1);
    logic unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < split; i++)
      tap_step(i == split - 1, data_in[i], data_out[i]);
    tap_step(1'b0, 1'b0, unused);
    writes_at_pause = writes_total;
    for (int i = 0; i < pause; i++)
      tap_step(1'b0, 1'b0, unused);
    writes_in_pause = writes_total - writes_at_pause;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = split; i < length; i++)
      tap_step(i == length - 1, data_in[i], data_out[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    if (captured !== 4'b0001)
      fail($sformatf("Capture-IR gave %b, expected 0001", captured));
  endtask

  task automatic expect_idcode(string when);
    logic [1199:0] data_out;
    tap_dr(32, '0, data_out);
    if (data_out[31:0] !== 32'h15B0_B001)
      fail($sformatf("IDCODE %s reads %h, expected 15B0B001", when, data_out[31:0]));
  endtask

  // STORES AND LINES
  function automatic store_t new_store(logic [39:0] line);
    store_t store;
    store.id = next_id;
    next_id++;
    store.line = line;
    store.offset = random.next();
    store.be = random.byte_enables();
    store.data = random.line_data();
    return store;
  endfunction

  // Lines the device never allocates have tag bit 29 low. They keep out of the
  // sets with a parity error, where every store hits.
  function automatic logic [39:0] cold_line();
    logic [29:0] tag;
    logic [39:0] line;
    tag = random.next();
    tag[29] = 1'b0;
    line = make_line(tag, random.below(1024));
    if (line_index(line) == fault_index[0] || line_index(line) == fault_index[1])
      line[2] = !line[2];
    return line;
  endfunction

  function automatic logic [39:0] cold_line_in_bank(logic [1:0] bank);
    logic [39:0] line;
    line = cold_line();
    line[1:0] = bank;
    return line;
  endfunction

  // Device lines, one index each for number below 1024
  function automatic logic [39:0] hot_line(int unsigned number);
    logic [29:0] tag;
    tag = 30'h2000_0000 | number;
    return make_line(tag, (number * 337) % 1024);
  endfunction

  function automatic logic [39:0] hot_line_at(int unsigned index, int unsigned number);
    logic [29:0] tag;
    tag = 30'h3000_0000 | number;
    return make_line(tag, index);
  endfunction

  task automatic push(logic [39:0] line, int gap = 0);
    link.push(new_store(line), gap);
  endtask

  // WAITING
  task automatic wait_edges(int count);
    repeat (count) @(stepped);
  endtask

  task automatic wait_link_idle(int limit = 20000);
    int waited = 0;
    while (!link.idle() && waited < limit) begin
      @(stepped);
      waited++;
    end
    if (!link.idle()) begin
      fail($sformatf("link still has %0d stores to present after %0d edges (ing_ready %b)",
                     link.queued(), limit, ing_ready));
      report_state();
    end
  endtask

  task automatic wait_device_idle(int limit = 20000);
    int waited = 0;
    while ((!device.idle() || device.fills_busy()) && waited < limit) begin
      @(stepped);
      waited++;
    end
    if (!device.idle() || device.fills_busy())
      fail($sformatf("device not idle after %0d edges: %0d acks, %0d held, %0d requests, %0d notices outstanding",
                     limit, device.acks.size(), device.held.size(), device.requests.size(),
                     device.outstanding.size()));
  endtask

  function automatic void report_state();
    $display("  link: %0d queued, flit %0d of store %0d, ing_ready %b", link.queued(), link.flit,
             link.idle() ? 0 : link.items[0].store.id, ing_ready);
    $display("  model: %0d stores waiting, lowest id not arrived %0d, %0d entries busy",
             model.stores_waiting(), model.contiguous, model.entries_busy());
    foreach (model.lines[line])
      if (model.lines[line].waiting.size() != 0)
        $display("    line %h: %0d waiting, oldest %0d, filter holds it %0d", line,
                 model.lines[line].waiting.size(), model.lines[line].waiting[0], model.filter_holds(line));
    for (int t = 0; t < 16; t++)
      if (model.invalidations[t].busy)
        $display("    tag %0d: line %h sent at %0d, acknowledged %0d at %0d", t, model.invalidations[t].line,
                 model.invalidations[t].sent_edge, model.invalidations[t].acked, model.invalidations[t].ack_edge);
    $display("  device: %0d acks due, %0d held for fills, %0d requests, %0d notices outstanding, %0d notice credits, %0d invalidation credits at the block",
             device.acks.size(), device.held.size(), device.requests.size(), device.outstanding.size(),
             device.notice_credits, device.block_inv_credits);
    foreach (device.outstanding[i])
      $display("    notice %0d: %s way %0d line %h", i, device.outstanding[i].evict ? "evict" : "allocate",
               device.outstanding[i].way, device.outstanding[i].line);
    $display("  fabric: %0d credits at the block, %0d to grant", fabric.block_credits(), fabric.to_grant);
  endfunction

  function automatic bit drained();
    return link.idle() && model.stores_waiting() == 0 && model.entries_busy() == 0 &&
           device.idle() && !device.fills_busy();
  endfunction

  task automatic drain(int limit = 30000);
    int waited = 0;
    while (!drained() && waited < limit) begin
      @(stepped);
      waited++;
    end
    if (!drained()) begin
      fail($sformatf("not drained after %0d edges: %0d queued, %0d stores waiting, %0d entries, device idle %0d",
                     limit, link.queued(), model.stores_waiting(), model.entries_busy(), device.idle()));
      report_state();
      model.check_drained();
    end
    wait_edges(12);
  endtask

  task automatic wait_up(int limit = 400);
    int waited = 0;
    while ((core_down || device.initial_notice_credits < 4) && waited < limit) begin
      @(stepped);
      waited++;
    end
    if (core_down)
      fail("egr_active never rose after the core reset");
    else if (device.initial_notice_credits < 4)
      fail($sformatf("only %0d notice credits granted after the filter clear", device.initial_notice_credits));
  endtask

  task automatic allocate_and_wait(logic [39:0] line);
    device.allocate(line);
    wait_device_idle();
  endtask

  // RESETS
  task automatic set_core_reset(logic value);
    @(posedge clk_core);
    #(period_ns * 0.2);
    rst_core_n = value;
  endtask

  task automatic core_reset(int hold = 10);
    set_core_reset(1'b0);
    repeat (hold) @(posedge clk_core);
    set_core_reset(1'b1);
  endtask

  // The resets fall from unknown just after time 0, before the first clock
  // edge, so that their asynchronous clears see an edge in a four-state run
  task automatic power_up();
    functional = 1'b1;
    checking = 1'b0;
    #(0.1);
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    trst_n = 1'b0;
    rst_core_before = 1'b0;
    wait_edges(4);
    checking = 1'b1;
    wait_edges(6);
    @(posedge clk_core);
    #(period_ns * 0.2);
    trst_n = 1'b1;
    rst_axi_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_axi);
    axi_checking = 1'b1;
    wait_up();
  endtask

  // COUNTERS AGAINST THE MODEL
  task automatic check_counters(string label, int error_override = -1);
    logic [31:0] count [12];
    logic [31:0] value;
    logic [4:0]  error_expected;
    int unsigned slots_high;
    int unsigned entries_high;

    for (int n = 0; n < 12; n++)
      csr_read(12'h100 + 12'(4 * n), count[n]);
    $display("counters after %s: headers %0d released %0d merged %0d passed %0d invalidations %0d acks %0d notices %0d hits %0d held %0d replays %0d duplicates %0d commits %0d",
             label, count[0], count[1], count[2], count[3], count[4], count[5], count[6], count[7],
             count[8], count[9], count[10], count[11]);

    if (count[0] != model.headers_new && count[0] != model.headers_new + model.resends)
      fail($sformatf("COUNT[0] headers taken is %0d, expected %0d new headers (or %0d with re-sends)",
                     count[0], model.headers_new, model.headers_new + model.resends));
    if (count[1] != model.stores_written)
      fail($sformatf("COUNT[1] stores released is %0d, expected %0d", count[1], model.stores_written));
    if (count[2] != model.merged)
      fail($sformatf("COUNT[2] stores merged is %0d, expected %0d", count[2], model.merged));
    if (count[3] != model.passed)
      fail($sformatf("COUNT[3] stores passed is %0d, expected %0d", count[3], model.passed));
    if (count[4] != model.invalidations_sent)
      fail($sformatf("COUNT[4] invalidations is %0d, expected %0d", count[4], model.invalidations_sent));
    if (count[5] != model.acks_expected)
      fail($sformatf("COUNT[5] acknowledges is %0d, expected %0d", count[5], model.acks_expected));
    if (count[6] != model.notices_written)
      fail($sformatf("COUNT[6] notices written is %0d, expected %0d", count[6], model.notices_written));
    if (count[7] < model.invalidations_sent || count[7] > model.invalidations_sent + model.merged)
      fail($sformatf("COUNT[7] filter hits is %0d, expected %0d to %0d", count[7],
                     model.invalidations_sent, model.invalidations_sent + model.merged));
    if (int'(count[8]) < expect_stalls_min || (expect_stalls_max >= 0 && int'(count[8]) > expect_stalls_max))
      fail($sformatf("COUNT[8] held cycles is %0d, expected %0d to %0d", count[8], expect_stalls_min,
                     expect_stalls_max));
    if (model.resends_duplicate + model.resends_replay == model.resends) begin
      if (count[9] != model.resends_replay)
        fail($sformatf("COUNT[9] replays is %0d, expected %0d", count[9], model.resends_replay));
      if (count[10] != model.resends_duplicate)
        fail($sformatf("COUNT[10] duplicates is %0d, expected %0d", count[10], model.resends_duplicate));
    end
    else if (count[9] + count[10] != model.resends || count[9] < model.resends_replay ||
             count[10] < model.resends_duplicate)
      fail($sformatf("COUNT[9] and COUNT[10] are %0d and %0d for %0d re-sent stores", count[9], count[10],
                     model.resends));
    if (count[11] != model.commits)
      fail($sformatf("COUNT[11] commits is %0d, expected %0d", count[11], model.commits));

    error_expected = model.error_bits;
    error_expected[0] = model.error_bits[0] | (count[10] != 0);
    if (error_override >= 0)
      error_expected = error_override;
    csr_expect(12'h008, {27'b0, error_expected});

    csr_read(12'h00C, value);
    slots_high = value[7:0];
    entries_high = value[20:16];
    if (expect_slots_high_water >= 0) begin
      if (slots_high != expect_slots_high_water)
        fail($sformatf("HIGH_WATER slots is %0d, expected %0d", slots_high, expect_slots_high_water));
    end
    else if (int'(slots_high) < model.slots_lower || int'(slots_high) > model.slots_upper + 2)
      fail($sformatf("HIGH_WATER slots is %0d, expected %0d to %0d", slots_high, model.slots_lower,
                     model.slots_upper + 2));
    if (int'(entries_high) < model.entries_lower || entries_high > 16)
      fail($sformatf("HIGH_WATER entries is %0d, expected %0d to 16", entries_high, model.entries_lower));
    if ({value[31:21], value[15:8]} !== '0)
      fail($sformatf("HIGH_WATER reserved bits set: %h", value));
    csr_expect(12'h010, 32'h0);
    csr_expect(12'h000, 32'h5A0B_0100);
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    logic [39:0] hot[$];
    real cycles_per_store;

    fabric.depth = 8;
    device.ack_delay_min = 12;
    device.ack_delay_max = 30;
    power_up();

    // no hits, no back-pressure
    measure = 1'b1;
    for (int i = 0; i < 600; i++)
      push(cold_line());
    watch_ready = 1'b1;
    wait_link_idle();
    watch_ready = 1'b0;
    drain();
    measure = 1'b0;
    if (measured_writes != 600)
      fail($sformatf("%0d of 600 stores measured in the no-hit phase", measured_writes));
    cycles_per_store = real'(last_write_edge - first_write_edge) / real'(measured_writes - 1);
    $display("FIGURE cycles_per_store %0.3f", cycles_per_store);
    $display("FIGURE head_to_egress_cycles %0d", latency_max);
    assert (cycles_per_store <= 3.0)
    else fail($sformatf("%0.3f cycles per store in the no-hit phase, more than 3.0", cycles_per_store));
    assert (latency_max >= 0 && latency_max <= 8)
    else fail($sformatf("head to egress took %0d edges, more than 8", latency_max));
    expect_stalls_max = 0;
    check_counters("no-hit phase");
    expect_stalls_max = -1;

    // half of the stores hit
    for (int i = 0; i < 300; i++) begin
      hot.push_back(hot_line(i));
      device.allocate(hot[i]);
    end
    wait_device_idle();
    $display("FIGURE power_window_start_ns %0.1f", $realtime);
    for (int i = 0; i < 600; i++)
      push((i % 2 == 0) ? hot[i / 2] : cold_line());
    wait_link_idle();
    drain();
    $display("FIGURE power_window_end_ns %0.1f", $realtime);
    if (model.invalidations_sent != 300)
      fail($sformatf("%0d invalidations in the half-hit phase, expected 300", model.invalidations_sent));
    check_counters("half-hit phase");
  endtask

  // TEST: OUT-OF-ORDER ARRIVAL, SEQUENCE WRAP, FULL BUFFER
  task automatic test_order();
    store_t batch[$];
    store_t swap;
    int unsigned pick;
    int unsigned head;
    logic [39:0] line_hot;

    fabric.depth = 8;
    watch_latency = 1'b1;
    power_up();

    // blocks of 64 in shuffled order, past two wraps of the sequence number
    for (int block = 0; block < 18; block++) begin
      batch.delete();
      for (int i = 0; i < 64; i++)
        batch.push_back(new_store(cold_line()));
      for (int i = 63; i > 0; i--) begin
        pick = random.below(i + 1);
        swap = batch[i];
        batch[i] = batch[pick];
        batch[pick] = swap;
      end
      foreach (batch[i])
        link.push(batch[i], random.chance(20) ? random.range(1, 4) : 0);
    end
    wait_link_idle();
    drain();
    note($sformatf("%0d stores in shuffled blocks, last sequence number %0d, %0d arrived with every older store gone",
                   next_id, (next_id - 1) % 512, watched_stores));

    // the head is held for a credit while 128 stores fill every slot
    fabric.hold = 1'b1;
    for (int i = fabric.block_credits(); i > 0; i--)
      push(cold_line());
    wait_link_idle();
    drain();
    if (fabric.block_credits() != 0)
      fail($sformatf("the block still holds %0d egress credits", fabric.block_credits()));
    head = next_id;
    for (int i = 0; i < 128; i++)
      push(cold_line());
    wait_link_idle(2000);
    wait_edges(20);
    csr_expect(12'h010, 32'h0000_0080);

    // head + 128 must stall, not be dropped as a replay
    push(cold_line());
    wait_edges(300);
    if (link.queued() != 1)
      fail($sformatf("store %0d (head + 128) was taken whole while every slot was full", head + 128));
    else if (link.flit > 2)
      fail($sformatf("%0d flits of store %0d taken while stalled", link.flit, head + 128));
    if (ing_ready !== 1'b0)
      fail("ing_ready high while the window stalls store head + 128");
    note($sformatf("store %0d stalled with %0d flits in the skid buffer", head + 128, link.flit));
    fabric.hold = 1'b0;
    wait_link_idle();
    drain();

    // a slot held by a table entry stalls the store 128 later
    line_hot = hot_line(5);
    allocate_and_wait(line_hot);
    device.hold_acks = 1'b1;
    head = next_id;
    push(line_hot);
    for (int i = 0; i < 127; i++)
      push(cold_line());
    wait_link_idle(3000);
    push(cold_line());
    wait_edges(300);
    if (link.queued() != 1)
      fail($sformatf("store %0d was taken whole while store %0d held its slot", head + 128, head));
    else if (link.flit > 2)
      fail($sformatf("%0d flits of store %0d taken while its slot is held", link.flit, head + 128));
    if (ing_ready !== 1'b0)
      fail("ing_ready high while the slot of the next store is held for an acknowledge");
    csr_expect(12'h010, 32'h0001_0001);
    device.hold_acks = 1'b0;
    wait_link_idle();
    drain();
    expect_slots_high_water = 128;
    check_counters("order run");
  endtask

  // TEST: SAME-LINE MERGES
  task automatic test_merge();
    logic [39:0] hot[$];
    store_t gap_store;
    int unsigned count;

    fabric.depth = 20;
    device.inv_depth = 16;
    power_up();
    for (int i = 0; i < 8; i++) begin
      hot.push_back(hot_line(i));
      device.allocate(hot[i]);
    end
    wait_device_idle();

    // bursts with every spacing, so merge writes meet each flit phase
    for (int iteration = 0; iteration < 48; iteration++) begin
      logic [39:0] line;
      line = hot[iteration % 8];
      device.ack_delay_min = 3 + iteration % 7;
      device.ack_delay_max = device.ack_delay_min + iteration % 11;
      count = 2 + random.below(8);
      for (int k = 0; k < count; k++) begin
        push(line, random.below(3));
        if (random.chance(20))
          push(cold_line(), random.below(2));
      end
      if (iteration % 8 == 7) begin
        wait_link_idle();
        drain();
        foreach (hot[i])
          device.allocate(hot[i]);
        wait_device_idle();
      end
    end
    wait_link_idle();
    drain();

    // a backlog of one line drains at one store a cycle while the acknowledge lands
    for (int round = 0; round < 8; round++) begin
      logic [39:0] line;
      line = hot[round];
      if (!device.holds_valid(line)) begin
        device.allocate(line);
        wait_device_idle();
      end
      device.ack_delay_min = 3 + round;
      device.ack_delay_max = 3 + round;
      gap_store = new_store(cold_line());
      for (int k = 0; k < 24; k++)
        link.push(new_store((k % 6 == 5) ? cold_line() : line));
      wait_link_idle();
      wait_edges(4);
      link.push(gap_store);
      wait_link_idle();
      drain();
    end
    // fifteen entries wait for acknowledges and take merges, then the
    // sixteenth fills the table and the next hit holds the head
    for (int i = 0; i < 18; i++)
      device.allocate(hot_line(20 + i));
    wait_device_idle();
    device.hold_acks = 1'b1;
    count = model.invalidations_sent;
    for (int i = 0; i < 15; i++)
      push(hot_line(20 + i));

    // one merge each, enabling a single byte, so that every other byte enable
    // of the entry shows in its commit
    for (int i = 0; i < 15; i++) begin
      store_t store;
      store = new_store(hot_line(20 + i));
      store.be = 64'd1 << random.below(64);
      link.push(store, random.below(2));
    end
    for (int i = 15; i < 18; i++)
      push(hot_line(20 + i));
    wait_link_idle();
    for (int waited = 0; waited < 2000 && model.invalidations_sent < count + 16; waited++)
      wait_edges(1);
    wait_edges(40);
    if (model.invalidations_sent != count + 16)
      fail($sformatf("%0d invalidations with every table entry in use, expected 16", model.invalidations_sent - count));
    csr_expect(12'h010, 32'h0010_0012);
    device.hold_acks = 1'b0;
    drain();
    expect_stalls_min = 1;
    check_counters("merge run");
    if (model.merged < 100)
      fail($sformatf("only %0d merges in the merge run", model.merged));
  endtask

  // TEST: EGRESS CREDIT STARVATION WITH HITS
  task automatic test_credits(int depth);
    logic [39:0] hot[$];

    fabric.depth = depth;
    device.ack_delay_min = 3;
    device.ack_delay_max = 30;
    device.refill_after_invalidation = 1'b1;
    power_up();
    for (int i = 0; i < 32; i++) begin
      hot.push_back(hot_line(100 + i));
      device.allocate(hot[i]);
    end
    wait_device_idle();
    for (int i = 0; i < 360; i++)
      push(random.chance(50) ? hot[random.below(32)] : cold_line(), random.below(3));
    wait_link_idle();
    device.refill_after_invalidation = 1'b0;
    drain();
    expect_stalls_min = (depth <= 2) ? 1 : 0;
    check_counters($sformatf("credit run with depth %0d", depth));
  endtask

  // Holds one store back while the stores behind it fill slots, then lets it
  // go, so that the backlog looks up one bank a cycle
  task automatic bank_backlog(logic [1:0] bank, logic [39:0] target, int position, int count = 24);
    store_t gap_store;
    gap_store = new_store(cold_line_in_bank(bank ^ 2'b01));
    for (int k = 0; k < count; k++)
      link.push(new_store((k == position) ? target : cold_line_in_bank(bank)));
    wait_link_idle();
    wait_edges(3);
    link.push(gap_store);
  endtask

  // TEST: NOTICES AGAINST CLEARS AND FILLS
  task automatic test_notices();
    logic [39:0] line_x;
    logic [39:0] line_w;
    logic [39:0] line_z;
    logic [39:0] mix[$];
    int unsigned index;

    fabric.depth = 8;
    device.ack_delay_min = 3;
    device.ack_delay_max = 16;
    power_up();

    // a clear queued for X meets an evict of X and an allocate of Z into its way
    note("clears against evict and allocate");
    for (int iteration = 0; iteration < 10; iteration++) begin
      index = random.below(1024);
      line_x = hot_line_at(index, 3 * iteration);
      line_w = hot_line_at(index, 3 * iteration + 1);
      line_z = hot_line_at(index, 3 * iteration + 2);
      device.allocate(line_x);
      device.allocate(line_w);
      wait_device_idle();
      bank_backlog(line_x[1:0], line_x, random.below(20));
      wait_edges(random.below(16));
      device.evict(line_x);
      device.allocate(line_z);
      wait_link_idle();
      drain();
      for (int k = 0; k < 3; k++)
        push(line_z, random.below(2));
      push(line_w);
      wait_link_idle();
      drain();
      device.evict(line_z);
      device.evict(line_w);
      wait_device_idle();
    end

    // evict X and allocate X again on a busy bank while a store to X hits
    note("evict and allocate of one line on a busy bank");
    for (int iteration = 0; iteration < 10; iteration++) begin
      index = random.below(1024);
      line_x = hot_line_at(index, 40 + 2 * iteration);
      line_w = hot_line_at(index, 41 + 2 * iteration);
      device.allocate(line_x);
      device.allocate(line_w);
      wait_device_idle();
      bank_backlog(line_x[1:0], line_x, random.below(20));
      wait_edges(random.below(16));
      device.evict(line_x);
      device.allocate(line_x);
      wait_link_idle();
      drain();
      push(line_x);
      push(line_x, 1);
      wait_link_idle();
      drain();
      device.evict(line_x);
      device.evict(line_w);
      wait_device_idle();
    end

    // several notices queue on one busy bank, evicts behind allocates
    note("notices queued on a busy bank");
    for (int iteration = 0; iteration < 6; iteration++) begin
      logic [39:0] queued_lines[4];
      logic [1:0] bank;
      bank = random.below(4);
      for (int k = 0; k < 4; k++)
        queued_lines[k] = hot_line_at({random.below(256), bank}, 60 + 4 * iteration + k);
      device.allocate(queued_lines[2]);
      device.allocate(queued_lines[3]);
      wait_device_idle();
      bank_backlog(bank, cold_line_in_bank(bank), 0, 40);
      wait_edges(4);
      device.allocate(queued_lines[0]);
      device.allocate(queued_lines[1]);
      device.evict(queued_lines[2]);
      device.evict(queued_lines[3]);
      wait_link_idle();
      drain();
      for (int k = 0; k < 4; k++)
        push(queued_lines[k], random.below(2));
      wait_link_idle();
      drain();
      device.evict(queued_lines[0]);
      device.evict(queued_lines[1]);
      wait_device_idle();
    end

    // invalidations while the fill is outstanding
    note("invalidations during fills");
    device.fill_delay_min = 30;
    device.fill_delay_max = 60;
    for (int iteration = 0; iteration < 6; iteration++) begin
      line_x = hot_line(500 + iteration);
      device.allocate(line_x);
      for (int waited = 0; waited < 400; waited++) begin
        if (device.slot_of(line_x) >= 0 && device.state[device.slot_of(line_x)] == WAY_FILLING)
          break;
        wait_edges(1);
      end
      for (int k = 0; k < 3; k++)
        push(line_x, random.below(3));
      wait_link_idle();
      drain();
    end
    device.fill_delay_min = 4;
    device.fill_delay_max = 24;

    // a hot line streams while its allocate waits
    note("hot line with a waiting allocate");
    line_x = hot_line(600);
    allocate_and_wait(line_x);
    device.refill_after_invalidation = 1'b1;
    for (int k = 0; k < 40; k++)
      push(line_x);
    wait_link_idle();
    device.refill_after_invalidation = 1'b0;
    drain();

    // random notices on a few sets while stores hit them
    note("random notices");
    for (int set = 0; set < 4; set++)
      for (int tag = 0; tag < 3; tag++)
        mix.push_back(hot_line_at(64 * set + 5, 100 + 3 * set + tag));
    foreach (mix[i])
      if (i % 3 != 2)
        device.allocate(mix[i]);
    wait_device_idle();
    for (int i = 0; i < 300; i++)
      push(random.chance(60) ? mix[random.below(mix.size())] : cold_line(), random.below(3));
    for (int waited = 0; !link.idle() && waited < 20000; ) begin
      int pause;
      pause = random.range(3, 12);
      wait_edges(pause);
      waited += pause;
      if (random.chance(50))
        device.evict(mix[random.below(mix.size())]);
      else
        device.allocate(mix[random.below(mix.size())]);
    end
    wait_link_idle(100);
    drain();
    check_counters("notice run");
  endtask

  // TEST: REPLAYS AND DUPLICATES
  task automatic test_replays();
    int unsigned first;

    fabric.depth = 8;
    watch_latency = 1'b1;
    power_up();

    // stores 0 to 3 leave, then a replay of store 2 finds its slot free
    for (int i = 0; i < 4; i++)
      push(cold_line());
    wait_link_idle();
    drain();
    link.push_resend(2, 0, 1);
    for (int i = 0; i < 126; i++)
      push(cold_line());
    wait_link_idle();
    drain();

    // replays of stores that have left, among new ones
    for (int i = 0; i < 40; i++) begin
      push(cold_line(), random.below(2));
      if (i % 2 == 0)
        link.push_resend(next_id - 2 - random.below(150), 0, 1, random.below(2));
    end
    wait_link_idle();
    drain();

    // duplicates while the head waits for an egress credit
    fabric.hold = 1'b1;
    for (int i = fabric.block_credits(); i > 0; i--)
      push(cold_line());
    wait_link_idle();
    drain();
    first = next_id;
    for (int i = 0; i < 20; i++)
      push(cold_line());
    wait_link_idle();
    wait_edges(10);
    csr_expect(12'h010, 32'h0000_0014);
    for (int i = 0; i < 12; i++)
      link.push_resend(first + random.below(20), 1, 0, random.below(2));
    wait_link_idle();
    wait_edges(20);
    fabric.hold = 1'b0;
    drain();

    // acknowledges for tags that are not waiting
    device.spurious_ack(5);
    device.spurious_ack(12);
    wait_edges(30);
    check_counters("replay run");

    // ERROR clears by writing ones
    csr_write(12'h008, 32'h1);
    wait_edges(10);
    csr_expect(12'h008, 32'h2);
    csr_write(12'h008, 32'h0);
    wait_edges(10);
    csr_expect(12'h008, 32'h2);
    csr_write(12'h008, 32'h1F);
    wait_edges(10);
    csr_expect(12'h008, 32'h0);
    model.error_bits = '0;
    check_counters("ERROR writes", 0);
  endtask

  // TEST: ONE RESET AT A TIME IN MID-TRAFFIC
  bit traffic_on = 1'b0;
  logic [39:0] traffic_hot[$];

  task automatic traffic();
    while (traffic_on) begin
      if (link.queued() < 6 && rst_core_n === 1'b1)
        push((traffic_hot.size() != 0 && random.chance(40)) ?
             traffic_hot[random.below(traffic_hot.size())] : cold_line(), random.below(3));
      wait_edges(1);
    end
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [1:0] response;
    logic [1199:0] data_out;
    int unsigned writes_before;

    fabric.depth = 6;
    device.ack_delay_min = 20;
    device.ack_delay_max = 60;
    device.fill_delay_min = 60;
    device.fill_delay_max = 120;
    device.refill_after_invalidation = 1'b1;
    power_up();
    for (int i = 0; i < 16; i++) begin
      traffic_hot.push_back(hot_line(700 + i));
      device.allocate(traffic_hot[i]);
    end
    wait_device_idle();

    // core reset while entries wait and fills are outstanding
    traffic_on = 1'b1;
    fork
      traffic();
    join_none
    wait_edges(700);
    note($sformatf("core reset with %0d entries pending and %0d stores waiting", model.entries_busy(),
                   model.stores_waiting()));
    fabric.credits_while_down = 1'b1;
    set_core_reset(1'b0);
    wait_edges(2);
    link.push(new_store(cold_line()));
    repeat (10) @(posedge clk_core);
    set_core_reset(1'b1);
    foreach (traffic_hot[i])
      device.allocate(traffic_hot[i]);
    wait_up();
    fabric.credits_while_down = 1'b0;
    device.fill_delay_min = 4;
    device.fill_delay_max = 24;
    if (first_header_edge_after_up < 0 || first_header_edge_after_up > up_edge + 2)
      fail($sformatf("first header after the core reset taken at edge %0d, the clear ended at edge %0d",
                     first_header_edge_after_up, up_edge));
    wait_edges(800);

    // AXI reset with a read outstanding, then an access in the first cycle after it
    writes_before = writes_total;
    fork
      axi_read(12'h104, value, response);
      begin
        @(posedge clk_axi);
        #(period_ns * 0.3);
        rst_axi_n = 1'b0;
      end
    join
    repeat (6) @(posedge clk_axi);
    #(period_ns * 0.3);
    rst_axi_n = 1'b1;
    axi_read(12'h000, value, response);
    if (value !== 32'h5A0B_0100 || response !== 2'b00)
      fail($sformatf("first read after the AXI reset gave %h response %b", value, response));
    csr_expect(12'h004, 32'h0);
    wait_edges(300);
    if (writes_total == writes_before)
      fail("no egress write while the AXI domain was reset");

    // the WIR changes only at Update-DR: WS_EXTEST sits in its shift register
    // through a long pause while traffic runs
    tap_reset_by_tms();
    writes_before = writes_total;
    tap_instruction(4'b0010);
    tap_dr_paused(6, 3, 6'b000_001, data_out, 20);
    if (writes_total == writes_before)
      fail("no egress write while WS_EXTEST waited in the WIR shift register");
    if (writes_in_pause == 0)
      fail("no egress write in 20 tck of Pause-DR with WS_EXTEST in the WIR shift register only");
    tap_dr(3, 3'b000, data_out);
    if (data_out[2:0] !== 3'b000)
      fail($sformatf("WIR reads %b after a scan that ended in 000", data_out[2:0]));

    // WP_INTEST and WP_EXTEST leave the boundary cells functional while scan_mode is low
    writes_before = writes_total;
    tap_instruction(4'b0010);
    tap_dr(3, 3'b011, data_out);
    wait_edges(300);
    if (writes_total == writes_before)
      fail("no egress write in WP_INTEST with scan_mode low");

    // TAP reset with another instruction and wrapper instruction loaded
    tap_instruction(4'b0010);
    tap_dr(3, 3'b010, data_out);
    tap_instruction(4'b1111);
    @(negedge tck);
    #(3.1);
    trst_n = 1'b0;
    repeat (3) @(posedge tck);
    #(3.1);
    trst_n = 1'b1;
    tap_idle(1);
    expect_idcode("in the first scan after the TAP reset");
    tap_instruction(4'b0010);
    tap_dr(3, 3'b000, data_out);
    if (data_out[2:0] !== 3'b000)
      fail($sformatf("WIR reads %b after the TAP reset, expected WS_BYPASS", data_out[2:0]));
    wait_edges(300);

    traffic_on = 1'b0;
    device.refill_after_invalidation = 1'b0;
    wait_link_idle();
    drain();
    check_counters("reset run");
  endtask

  // TEST: TAP, WRAPPER SERIAL ACCESS AND MEMORY BIST
  localparam int WBR_LENGTH = 973;
  localparam int WBR_EGRESS = 354;   // first egress cell, egr_credit

  // Input pins and the output pins seen through the boundary cells, by chain position
  function automatic bit is_input_cell(int position);
    return position <= 256 || (position >= 258 && position <= 306) || position == WBR_EGRESS;
  endfunction

  task automatic drive_input_pattern(logic [1199:0] pattern);
    ing_valid = pattern[0];
    for (int i = 0; i < 256; i++)
      ing_data[i] = pattern[1 + i];
    {dev_ntc_addr, dev_ntc_way, dev_ntc_evict, dev_ntc_valid, dev_ack_tag, dev_ack_valid, dev_inv_credit} =
      pattern[306:258];
    egr_credit = pattern[WBR_EGRESS];
  endtask

  // Captured input cells must equal the pins, the tail must be the pattern delayed by the chain
  task automatic wbr_scan(logic [1199:0] pins, logic [1199:0] pattern, int extra, string label);
    logic [1199:0] data_out;
    int ones_pins;
    int ones_cells;
    tap_dr(WBR_LENGTH + extra, pattern, data_out);
    for (int position = 0; position <= 256; position++)
      if (data_out[WBR_LENGTH - 1 - position] !== pins[position])
        fail($sformatf("%s: WBR cell %0d captured %b, pin is %b", label, position,
                       data_out[WBR_LENGTH - 1 - position], pins[position]));
    if (data_out[WBR_LENGTH - 1 - WBR_EGRESS] !== pins[WBR_EGRESS])
      fail($sformatf("%s: egr_credit cell captured %b, pin is %b", label, data_out[WBR_LENGTH - 1 - WBR_EGRESS],
                     pins[WBR_EGRESS]));
    ones_pins = 0;
    ones_cells = 0;
    for (int position = 258; position <= 306; position++) begin
      ones_pins += pins[position];
      ones_cells += (data_out[WBR_LENGTH - 1 - position] === 1'b1);
    end
    if (ones_pins != ones_cells)
      fail($sformatf("%s: device input cells captured %0d ones, the pins hold %0d", label, ones_cells, ones_pins));
    for (int i = 0; i < extra; i++)
      if (data_out[WBR_LENGTH + i] !== pattern[i])
        fail($sformatf("%s: bit %0d of the pattern came out as %b after %0d shifts, expected %b", label, i,
                       data_out[WBR_LENGTH + i], WBR_LENGTH, pattern[i]));
  endtask

  // Output pins must show the cells' shifted values and hold them
  task automatic wbr_hold_check(logic [1199:0] cells, int tck_cycles);
    int ones_cells;
    int ones_pins;
    int mismatches;
    logic [46:0] device_outputs;
    mismatches = 0;
    ones_cells = 0;
    for (int position = 307; position <= 353; position++)
      ones_cells += cells[position];
    for (int cycle = 0; cycle < tck_cycles * 18; cycle++) begin
      @(negedge clk_core);
      if (ing_ready !== (cells[257] & rst_core_n) || egr_valid !== cells[355] ||
          egr_active !== (cells[972] & rst_core_n))
        mismatches++;
      for (int i = 0; i < 40; i++)
        if (egr_addr[i] !== cells[356 + i])
          mismatches++;
      for (int i = 0; i < 64; i++)
        if (egr_be[i] !== cells[396 + i])
          mismatches++;
      for (int i = 0; i < 512; i++)
        if (egr_data[i] !== cells[460 + i])
          mismatches++;
      device_outputs = {dev_ntc_credit, dev_ack_ready, dev_inv_tag, dev_inv_addr, dev_inv_valid};
      ones_pins = $countones(device_outputs);
      if (ones_pins != ones_cells && rst_core_n === 1'b1)
        mismatches++;
      if (mismatches != 0) begin
        fail($sformatf("output pins differ from the WBR cells %0d core cycles after the shift", cycle));
        break;
      end
    end
  endtask

  // PARALLEL WRAPPER MODES
  // One clk_core edge with the scan enable, the egress chain input and the
  // egr_credit pin set, then the egr_valid pin as it stands after that edge.
  // It is called at a falling edge of clk_core.
  task automatic wrapper_edge(input bit enable, input bit serial, input bit pin, output logic valid_pin);
    scan_en = enable;
    scan_in[2] = serial;
    egr_credit = pin;
    @(negedge clk_core);
    valid_pin = egr_valid;
  endtask

  // A launch-on-capture window with scan_mode high and the core held in
  // reset. The egr_credit cell heads the egress chain and feeds the egr_valid
  // cell, so egr_valid shows what the input cell held one edge before when
  // the output cells shift. The pin and the chain input always differ.
  task automatic wrapper_capture(input logic [2:0] code, input bit pin, input string label);
    logic [1199:0] data_out;
    logic valid_pin;
    bit serial;
    serial = !pin;

    tap_instruction(4'b0010);
    tap_dr(3, {1197'b0, code}, data_out);
    @(negedge clk_core);
    scan_mode = 1'b1;

    // fill
    for (int i = 0; i < 3; i++)
      wrapper_edge(1'b1, (code == 3'b011) ? pin : serial, pin, valid_pin);
    if (valid_pin !== ((code == 3'b011) ? pin : serial))
      fail($sformatf("%s: egr_valid is %b after a shift of three ones or zeros", label, valid_pin));

    // capture, two edges with scan_en low
    wrapper_edge(1'b0, serial, pin, valid_pin);
    if (code == 3'b010 && valid_pin !== serial)
      fail($sformatf("%s: egr_valid is %b after the first capture edge, the chain held %b", label, valid_pin, serial));
    wrapper_edge(1'b0, serial, pin, valid_pin);
    case (code)
      3'b010:
        if (valid_pin !== pin)
          fail($sformatf("%s: egr_valid is %b after the capture, so the egr_credit cell did not load its pin %b",
                         label, valid_pin, pin));
      default:
        if (valid_pin !== 1'b0)
          fail($sformatf("%s: egr_valid is %b in capture with the core in reset, its cell did not load the core",
                         label, valid_pin));
    endcase

    // one shift brings the egr_credit cell to egr_valid
    wrapper_edge(1'b1, serial, pin, valid_pin);
    case (code)
      3'b011:
        if (valid_pin !== serial)
          fail($sformatf("%s: egr_credit cell held %b after the capture, expected the chain input %b",
                         label, valid_pin, serial));
      3'b000:
        if (valid_pin !== pin)
          fail($sformatf("%s: egr_credit cell held %b after the capture, expected its pin %b", label, valid_pin, pin));
      default: ;
    endcase

    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in[2] = 1'b0;
    egr_credit = 1'b0;
  endtask

  function automatic logic [1199:0] random_bits();
    logic [1199:0] value;
    for (int i = 0; i < 1200; i += 32)
      value[i +: 32] = random.next();
    return value;
  endfunction

  task automatic reinit_agents();
    core_down = 1'b1;
    early_ready_edge = -1;
    model.reset();
    link.reset();
    device.drop_everything();
    device.ready_before = 0;
    fabric.discard();
    fabric.active_before = 0;
    next_id = 0;
  endtask

  // March C- touches each of the 256 words of a filter macro 10 times, so no
  // run can end in fewer than 2,560 core cycles
  task automatic run_mbist(input bit mask_pass, output longint cycles);
    logic [1199:0] data_out;
    logic [15:0] status;
    longint start;
    int polls;
    if (!mask_pass) begin
      tap_instruction(4'b0101);
      tap_dr(16, '0, data_out);
      if (data_out[1:0] !== 2'b00)
        fail($sformatf("MBIST status %h before the first run", data_out[15:0]));
    end
    tap_instruction(4'b0100);
    tap_dr(2, {mask_pass, 1'b1}, data_out);
    start = edge_now;
    tap_instruction(4'b0101);
    polls = 0;
    status = '0;
    while (polls < 400) begin
      tap_dr(16, '0, data_out);
      status = data_out[15:0];
      polls++;
      if (status[0] === 1'b1)
        break;
    end
    cycles = edge_now - start;

    // the status bits cross into tck one by one, so fail is read once more
    if (status[0] === 1'b1) begin
      tap_dr(16, '0, data_out);
      status = data_out[15:0];
    end
    note($sformatf("MBIST (mask pass %0d) status %h after %0d polls, %0d core cycles", mask_pass, status,
                   polls, cycles));
    if (status[0] !== 1'b1)
      fail($sformatf("MBIST not done after %0d polls, status %h", polls, status));
    else if (status[15:1] !== '0)
      fail($sformatf("MBIST failed, status %h", status));
    if (cycles < 2560)
      fail($sformatf("MBIST done within %0d core cycles, less than one March C- pass over 256 words", cycles));
    tap_instruction(4'b0100);
    tap_dr(2, 2'b00, data_out);
  endtask

  task automatic test_tap();
    logic [1199:0] data_out;
    logic [1199:0] pins;
    logic [1199:0] pattern;
    logic [1199:0] cells;
    logic [31:0] bypass_pattern;
    longint plain_cycles;
    longint mask_cycles;
    logic [2:0] previous_code;

    fabric.depth = 8;
    power_up();
    tap_reset_by_tms();

    // IDCODE after reset, also read with a pause, BYPASS for 1111 and for an unused code
    expect_idcode("after the TAP reset");
    tap_dr_paused(32, 13, '0, data_out);
    if (data_out[31:0] !== 32'h15B0_B001)
      fail($sformatf("IDCODE read with a stop in Pause-DR gave %h", data_out[31:0]));
    bypass_pattern = random.next();
    tap_instruction(4'b1111);
    tap_dr(33, {1167'b0, bypass_pattern, 1'b0}, data_out);
    if (data_out[0] !== 1'b0 || data_out[32:1] !== {bypass_pattern[30:0], 1'b0})
      fail($sformatf("BYPASS gave %h, expected the pattern one bit late", data_out[32:0]));
    tap_instruction(4'b0111);
    tap_dr(33, {1167'b0, bypass_pattern, 1'b0}, data_out);
    if (data_out[32:1] !== {bypass_pattern[30:0], 1'b0})
      fail("unused instruction 0111 is not BYPASS");

    // WIR write and read back, with WBY as the data register of every
    // instruction but WS_EXTEST
    previous_code = 3'b000;
    for (int step = 0; step < 5; step++) begin
      logic [2:0] code;
      code = (step == 0) ? 3'b011 : (step == 1) ? 3'b010 : (step == 2) ? 3'b101 : 3'b000;
      tap_instruction(4'b0010);
      tap_dr(3, {1197'b0, code}, data_out);
      if (data_out[2:0] !== previous_code)
        fail($sformatf("WIR read back %b, expected %b", data_out[2:0], previous_code));
      previous_code = code;
      if (step == 4)
        break;
      tap_instruction(4'b0011);
      tap_dr(9, {1191'b0, bypass_pattern[7:0], 1'b0}, data_out);
      if (data_out[8:1] !== {bypass_pattern[6:0], 1'b0})
        fail($sformatf("WBY with WIR %b gave %h, expected a one-bit delay", code, data_out[8:0]));
    end

    // a TAP reset through tms alone selects WS_BYPASS
    tap_instruction(4'b0010);
    tap_dr(3, 3'b011, data_out);
    tap_reset_by_tms();
    tap_instruction(4'b0010);
    tap_dr(3, 3'b000, data_out);
    if (data_out[2:0] !== 3'b000)
      fail($sformatf("WIR reads %b after five tck with tms high, expected WS_BYPASS", data_out[2:0]));

    // WS_EXTEST serial access: the agents stop, the bench drives the pins. The
    // core is held in reset, because the held input cells present requests that
    // break the channel rules (a notice with no credit, for example).
    functional = 1'b0;
    checking = 1'b0;
    ing_valid = 1'b0;
    set_core_reset(1'b0);
    wait_edges(4);
    tap_instruction(4'b0010);
    tap_dr(3, 3'b001, data_out);
    tap_instruction(4'b0011);
    pins = random_bits();
    pattern = random_bits();
    drive_input_pattern(pins);
    wbr_scan(pins, pattern, 24, "first WS_EXTEST scan");
    for (int position = 0; position < WBR_LENGTH; position++)
      cells[position] = pattern[WBR_LENGTH + 24 - 1 - position];
    wbr_hold_check(cells, 12);
    pins = ~pins;
    drive_input_pattern(pins);
    pattern = random_bits();
    wbr_scan(pins, pattern, 24, "second WS_EXTEST scan");

    // launch-on-capture in the parallel modes, core still in reset
    // In a scan-inserted netlist the chains pass through every core and AXI
    // flop, so the AXI domain is held in reset and unchecked for the scan
    // window and reset again after it, as a scan test requires.
    axi_checking = 1'b0;
    @(posedge clk_axi);
    #(period_ns * 0.3);
    rst_axi_n = 1'b0;
    for (int value = 0; value < 2; value++) begin
      wrapper_capture(3'b011, value, "WP_INTEST");
      wrapper_capture(3'b010, value, "WP_EXTEST");
      wrapper_capture(3'b000, value, "WS_BYPASS");
    end
    repeat (4) @(posedge clk_axi);
    #(period_ns * 0.3);
    rst_axi_n = 1'b1;
    repeat (4) @(posedge clk_axi);
    axi_checking = 1'b1;

    // back to functional use through a core reset
    tap_instruction(4'b0010);
    tap_dr(3, 3'b000, data_out);
    tap_instruction(4'b0001);
    drive_input_pattern('0);
    rst_core_n = 1'b0;
    reinit_agents();
    rst_core_before = 1'b0;
    functional = 1'b1;
    wait_edges(4);
    checking = 1'b1;
    core_reset(10);
    wait_up();
    for (int i = 0; i < 4; i++)
      device.allocate(hot_line(800 + i));
    wait_device_idle();
    for (int i = 0; i < 40; i++)
      push((i % 4 == 0) ? hot_line(800 + i / 4 % 4) : cold_line());
    wait_link_idle();
    drain();

    // memory BIST without and with the mask pass, polled to done
    run_mbist(1'b0, plain_cycles);
    run_mbist(1'b1, mask_cycles);
    if (mask_cycles <= plain_cycles)
      fail($sformatf("MBIST with the mask pass took %0d cycles, no longer than the %0d without it",
                     mask_cycles, plain_cycles));

    // a core reset must follow the run
    core_reset(10);
    wait_up();
    for (int i = 0; i < 4; i++)
      device.allocate(hot_line(810 + i));
    wait_device_idle();
    for (int i = 0; i < 40; i++)
      push((i % 4 == 0) ? hot_line(810 + i / 4 % 4) : cold_line());
    wait_link_idle();
    drain();
    check_counters("TAP run");
  endtask

  // TEST: RANDOM
  task automatic test_random();
    logic [39:0] hot[$];
    store_t batch[$];
    store_t swap;
    int unsigned pick;
    int unsigned block_start;

    fabric.depth = 4 + random.below(5);
    device.inv_depth = 1 + random.below(4);
    device.ack_delay_min = 3 + random.below(5);
    device.ack_delay_max = device.ack_delay_min + random.below(40);
    link.bubble_percent = random.below(25);
    note($sformatf("egress depth %0d, invalidation credits %0d, acknowledge delay %0d to %0d, bubbles %0d%%",
                   fabric.depth, device.inv_depth, device.ack_delay_min, device.ack_delay_max,
                   link.bubble_percent));
    power_up();
    for (int set = 0; set < 6; set++)
      for (int tag = 0; tag < 4; tag++)
        hot.push_back(hot_line_at(random.below(1024) & ~10'h3 | set % 4, 200 + 4 * set + tag));
    foreach (hot[i])
      if (i % 2 == 0)
        device.allocate(hot[i]);
    wait_device_idle();

    fork
      begin
        for (int block = 0; block < 44; block++) begin
          block_start = next_id;
          batch.delete();
          for (int i = 0; i < 16; i++)
            batch.push_back(new_store(random.chance(40) ? hot[random.below(hot.size())] : cold_line()));
          for (int i = 15; i > 0; i--) begin
            pick = random.below(i + 1);
            swap = batch[i];
            batch[i] = batch[pick];
            batch[pick] = swap;
          end
          foreach (batch[i]) begin
            link.push(batch[i], random.chance(15) ? random.range(1, 6) : 0);
            if (block_start > 0 && random.chance(3))
              link.push_resend(block_start - 1 - random.below(block_start < 200 ? block_start : 200), 0, 0);
          end
          while (link.queued() > 24)
            wait_edges(1);
        end
      end
      begin
        wait_edges(50);
        while (!link.idle()) begin
          wait_edges(random.range(4, 24));
          if (random.chance(40))
            device.evict(hot[random.below(hot.size())]);
          else
            device.allocate(hot[random.below(hot.size())]);
        end
      end
    join
    wait_link_idle();
    drain();
    check_counters("random run");
  endtask

  // TEST: CONFIGURATION REGISTERS
  task automatic test_csr();
    logic [31:0] value;
    logic [31:0] snapshot [12];
    logic [31:0] count [12];
    logic [1:0] response;
    logic [39:0] line_x;
    logic [39:0] line_y;
    logic [39:0] line_z;
    int unsigned headers_before;
    int unsigned headers_after;
    int unsigned headers_total;
    logic [4:0] error_bits;

    fabric.depth = 8;
    power_up();

    // map, responses, address bits [1:0] and strobes
    csr_expect(12'h000, 32'h5A0B_0100);
    csr_expect(12'h003, 32'h5A0B_0100);
    for (int i = 0; i < 4; i++) begin
      logic [11:0] address;
      address = (i == 0) ? 12'h014 : (i == 1) ? 12'h0FC : (i == 2) ? 12'h130 : 12'hFFC;
      axi_read(address, value, response);
      if (value !== 32'h0 || response !== 2'b10)
        fail($sformatf("read of unmapped %h gave %h response %b, expected 0 and SLVERR", address, value, response));
      axi_write(address, 32'hFFFF_FFFF, response);
      if (response !== 2'b10)
        fail($sformatf("write of unmapped %h gave response %b, expected SLVERR", address, response));
    end
    csr_write(12'h000, 32'h1234_5678);
    csr_expect(12'h000, 32'h5A0B_0100);
    csr_write(12'h004, 32'h1);
    csr_expect(12'h004, 32'h1);
    csr_write(12'h004, 32'h0);
    csr_expect(12'h004, 32'h0);
    axi_write(12'h004, 32'h1, response, 4'h0);
    csr_expect(12'h004, 32'h1);
    axi_write(12'h004, 32'h0, response, 4'hF, 3);
    csr_expect(12'h004, 32'h0);
    axi_write(12'h004, 32'h1, response, 4'hF, -3);
    csr_expect(12'h004, 32'h1);
    axi_write(12'h004, 32'h0, response, 4'hF, 0);
    csr_expect(12'h004, 32'h0);
    fork
      csr_write(12'h004, 32'h1);
      csr_expect(12'h000, 32'h5A0B_0100);
    join
    fork
      csr_expect(12'h000, 32'h5A0B_0100);
      csr_write(12'h004, 32'h0);
    join
    csr_expect(12'h004, 32'h0);
    for (int i = 0; i < 40; i++)
      push(cold_line());
    wait_link_idle();
    drain();
    check_counters("first stores");

    // FREEZE holds every counter and high-water mark
    csr_write(12'h004, 32'h1);
    wait_edges(10);
    for (int n = 0; n < 12; n++)
      csr_read(12'h100 + 12'(4 * n), snapshot[n]);
    line_x = hot_line(900);
    allocate_and_wait(line_x);
    for (int i = 0; i < 40; i++)
      push((i % 8 == 0) ? line_x : cold_line(), random.below(2));
    device.allocate(line_x);
    wait_link_idle();
    drain();
    for (int n = 0; n < 12; n++) begin
      csr_read(12'h100 + 12'(4 * n), value);
      if (value !== snapshot[n])
        fail($sformatf("COUNT[%0d] moved from %0d to %0d while frozen", n, snapshot[n], value));
    end
    csr_write(12'h004, 32'h0);
    wait_edges(10);
    for (int i = 0; i < 30; i++)
      push(cold_line());
    wait_link_idle();
    drain();
    csr_read(12'h100, value);
    if (value != snapshot[0] + 30)
      fail($sformatf("COUNT[0] is %0d after 30 stores, expected %0d", value, snapshot[0] + 30));
    csr_read(12'h104, value);
    if (value != snapshot[1] + 30)
      fail($sformatf("COUNT[1] is %0d after 30 stores, expected %0d", value, snapshot[1] + 30));
    csr_read(12'h10C, value);
    if (value != snapshot[3] + 30)
      fail($sformatf("COUNT[3] is %0d after 30 stores, expected %0d", value, snapshot[3] + 30));

    // CLEAR with the block idle
    csr_write(12'h004, 32'h2);
    wait_edges(10);
    csr_expect(12'h004, 32'h0);
    for (int n = 0; n < 12; n++)
      csr_expect(12'h100 + 12'(4 * n), 32'h0);
    csr_expect(12'h00C, 32'h0);
    error_bits = model.error_bits;
    model.clear_counts();
    model.error_bits = error_bits;
    model.clear_high_water();

    // CLEAR while stores stream: only headers after it count
    for (int i = 0; i < 200; i++)
      push(cold_line());
    while (model.headers_new < 100)
      wait_edges(1);
    headers_before = model.headers_new;
    csr_write(12'h004, 32'h2);
    wait_edges(5);
    headers_after = model.headers_new;
    wait_link_idle();
    drain();
    headers_total = model.headers_new;
    csr_read(12'h100, value);
    if (value < headers_total - headers_after || value > headers_total - headers_before)
      fail($sformatf("COUNT[0] is %0d after a CLEAR among stores, expected %0d to %0d", value,
                     headers_total - headers_after, headers_total - headers_before));
    csr_read(12'h10C, value);
    if (value > headers_total - headers_before + 8 || value + 8 < headers_total - headers_after)
      fail($sformatf("COUNT[3] is %0d after a CLEAR among stores, expected about %0d", value,
                     headers_total - headers_after));

    // ERROR bits from notices and acknowledges, cleared by writing ones
    line_y = hot_line_at(line_index(line_x), 1);
    line_z = hot_line_at(line_index(line_x), 2);
    wait_device_idle();
    if (!device.holds_valid(line_x))
      allocate_and_wait(line_x);
    device.raw_notice(1'b1, device.slot_of(line_x) % 2, line_y);
    device.raw_notice(1'b0, device.slot_of(line_x) % 2, line_z);
    device.spurious_ack(9);
    wait_device_idle();
    wait_edges(20);
    csr_expect(12'h008, 32'h0000_000E);
    csr_read(12'h100, value);
    csr_write(12'h008, 32'h0000_0002);
    wait_edges(10);
    csr_expect(12'h008, 32'h0000_000C);
    csr_write(12'h008, 32'h0);
    wait_edges(10);
    csr_expect(12'h008, 32'h0000_000C);
    csr_write(12'h008, 32'h0000_0004);
    wait_edges(10);
    csr_expect(12'h008, 32'h0000_0008);
    csr_write(12'h008, 32'h0000_001F);
    wait_edges(10);
    csr_expect(12'h008, 32'h0);
    csr_expect(12'h100, value);

    // a core reset clears counters and ERROR, CONTROL stays until the AXI reset
    device.spurious_ack(3);
    wait_edges(10);
    csr_write(12'h004, 32'h1);
    core_reset(10);
    wait_up();
    csr_expect(12'h004, 32'h1);
    csr_expect(12'h008, 32'h0);
    for (int n = 0; n < 12; n++)
      csr_expect(12'h100 + 12'(4 * n), 32'h0);
    @(posedge clk_axi);
    #(period_ns * 0.3);
    rst_axi_n = 1'b0;
    repeat (6) @(posedge clk_axi);
    #(period_ns * 0.3);
    rst_axi_n = 1'b1;
    csr_expect(12'h004, 32'h0);

    // the block works after both
    line_x = hot_line(901);
    allocate_and_wait(line_x);
    for (int i = 0; i < 40; i++)
      push((i % 5 == 0) ? line_x : cold_line(), random.below(2));
    wait_link_idle();
    drain();
    check_counters("CSR run");

    parity_error();
  endtask

  // PARITY ERROR IN A FILTER WAY
  // The filter macro's fault hook holds one stored bit of the set at 1, so the
  // set reads with a parity error from the first clear on. No pin can write
  // such a word.
  task automatic parity_store(logic [39:0] line, int count, string label);
    int unsigned spares;
    int unsigned commits;
    int unsigned merges;
    spares = model.spare_invalidations;
    commits = commit_writes;
    merges = model.merged;
    for (int i = 0; i < count; i++)
      push(line);
    wait_link_idle();
    drain();
    if (model.spare_invalidations != spares + 1)
      fail($sformatf("%s: %0d invalidations for line %h, expected one", label,
                     model.spare_invalidations - spares, line));
    if (commit_writes != commits + 1)
      fail($sformatf("%s: %0d commit writes for line %h, expected one", label, commit_writes - commits, line));
    if (model.merged != merges + count - 1)
      fail($sformatf("%s: %0d of %0d stores merged, expected %0d", label, model.merged - merges, count, count - 1));
  endtask

  task automatic parity_error();
    logic [39:0] line_near;
    logic [31:0] hits;

    // one fault in each way, so that both ways' checks are exercised
    if (fault_index[0] < 0 || fault_bit[0] < 0 || fault_index[1] < 0 || fault_bit[1] < 0) begin
      fail("no parity faults: the csr run needs +filter_fault_index, +filter_fault_bit, +filter_fault_index2 and +filter_fault_bit2");
      return;
    end
    if (fault_bit[0] / 32 == fault_bit[1] / 32 || fault_index[0] == fault_index[1])
      fail($sformatf("parity faults at bits %0d and %0d of sets %0d and %0d: they must be in two sets and two ways",
                     fault_bit[0], fault_bit[1], fault_index[0], fault_index[1]));
    foreach (fault_index[f])
      note($sformatf("parity error in bit %0d (way %0d) of bank %0d word %0d", fault_bit[f], fault_bit[f] / 32,
                     fault_index[f] % 4, fault_index[f] / 4));
    csr_expect(12'h008, 32'h0);

    // a store to a line the device never held hits, sends a spare
    // invalidation and commits after its acknowledge
    foreach (fault_index[f]) begin
      csr_read(12'h11C, hits);
      parity_store(make_line(30'h0ABC_0100 + f, fault_index[f]), 1, $sformatf("lone store, fault %0d", f));
      csr_expect(12'h008, 32'h0000_0010);
      csr_expect(12'h11C, hits + 1);
      csr_write(12'h008, 32'h0000_0010);
      wait_edges(10);
      csr_expect(12'h008, 32'h0);
    end

    // two stores to one line merge into one entry, and the error stays
    parity_store(make_line(30'h0ABC_0456, fault_index[0]), 2, "merged pair");
    csr_expect(12'h008, 32'h0000_0010);
    csr_write(12'h008, 32'h0000_0010);
    wait_edges(10);

    // the next set of the same bank has no error
    line_near = make_line(30'h0ABC_0789, fault_index[0] ^ 4);
    csr_read(12'h11C, hits);
    push(line_near);
    wait_link_idle();
    drain();
    csr_expect(12'h11C, hits);
    csr_expect(12'h008, 32'h0);
    model.error_bits[4] = 1'b0;
    check_counters("parity error");
  endtask

  // MAIN
  initial begin : main
    int unsigned name_hash;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("filter_fault_index=%d", fault_index[0]))
      fault_index[0] = -1;
    if (!$value$plusargs("filter_fault_bit=%d", fault_bit[0]))
      fault_bit[0] = -1;
    if (!$value$plusargs("filter_fault_index2=%d", fault_index[1]))
      fault_index[1] = -1;
    if (!$value$plusargs("filter_fault_bit2=%d", fault_bit[1]))
      fault_bit[1] = -1;
    name_hash = 0;
    for (int i = 0; i < test_name.len(); i++)
      name_hash = name_hash * 31 + test_name[i];
    random = new({seed, name_hash});
    model = new();
    device = new(model, random);
    fabric = new(random);
    link = new(model, random);
    foreach (fault_index[f])
      if (fault_index[f] >= 0)
        model.set_parity_fault(fault_index[f]);
    $display("srob_tb: test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": test_workload();
      "order":    test_order();
      "merge":    test_merge();
      "credits1": test_credits(1);
      "credits2": test_credits(2);
      "credits4": test_credits(4);
      "notices":  test_notices();
      "replays":  test_replays();
      "resets":   test_resets();
      "tap":      test_tap();
      "random":   test_random();
      "csr":      test_csr();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    model.check_drained();
    $display("srob_tb: %0d stores written, %0d commits, %0d invalidations, %0d notices, %0d errors",
             writes_total, commit_writes, model.invalidations_sent, model.notices_written, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d bench errors", error_count);
    end
  end

  // WATCHDOG
  initial begin : watchdog
    #(200_000.0);
    fail("watchdog: the run did not finish in 200 us of simulated time");
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

endmodule
