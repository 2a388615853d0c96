Release 1.1 testbench of the event counters, which stop at 0xFFFF_FFFF (Stockerau-ROB interface,
Registers). It adds tb/srob_counter_tb.sv (top srob_counter_tb), which make counters-bench runs in
the simulator. Applied with patch -p1 to a copy of the sources; tb/ stays as released.

diff -ruN a/tb/srob_counter_tb.sv b/tb/srob_counter_tb.sv
--- a/tb/srob_counter_tb.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/srob_counter_tb.sv	2026-12-20 17:43:14.505601966 +0000
@@ -0,0 +1,1156 @@
+// Event counter testbench of srob: stop at all ones, CLEAR, FREEZE and core reset.
+`timescale 1ns/1ps
+
+module srob_counter_tb;
+  import srob_tb_pkg::*;
+
+  localparam int          COUNTERS = 12;
+  localparam longint      STOP = 64'hFFFF_FFFF;
+  localparam logic [11:0] CONTROL = 12'h004;
+  localparam logic [11:0] COUNT_BASE = 12'h100;
+  localparam int          DELAYS = 10;   // credit delays tried for held cycles
+
+  typedef enum int {
+    STEP_COLD, STEP_NOTICE, STEP_HIT, STEP_MERGE, STEP_DUPLICATE, STEP_REPLAY, STEP_ACK, STEP_HELD, STEP_NONE
+  } step_t;
+  localparam int STEPS = 8;
+
+  // CLOCKS AND RESETS
+  logic clk_core = 1'b0;
+  logic clk_axi = 1'b0;
+  logic tck = 1'b0;
+  logic rst_core_n;
+  logic rst_axi_n;
+  logic trst_n;
+  real  period_ns = 1.111;
+
+  // PINS
+  logic         tms = 1'b1;
+  logic         tdi = 1'b0;
+  logic         tdo;
+  logic         ing_valid = 1'b0;
+  logic [255:0] ing_data = '0;
+  logic         ing_ready;
+  logic         egr_valid;
+  logic [39:0]  egr_addr;
+  logic [63:0]  egr_be;
+  logic [511:0] egr_data;
+  logic         egr_credit = 1'b0;
+  logic         egr_active;
+  logic         dev_inv_valid;
+  logic [39:0]  dev_inv_addr;
+  logic [3:0]   dev_inv_tag;
+  logic         dev_inv_credit = 1'b0;
+  logic         dev_ack_valid = 1'b0;
+  logic [3:0]   dev_ack_tag = '0;
+  logic         dev_ack_ready;
+  logic         dev_ntc_valid = 1'b0;
+  logic         dev_ntc_evict = 1'b0;
+  logic         dev_ntc_way = 1'b0;
+  logic [39:0]  dev_ntc_addr = '0;
+  logic         dev_ntc_credit;
+  logic         axi_awvalid = 1'b0;
+  logic         axi_awready;
+  logic [11:0]  axi_awaddr = '0;
+  logic         axi_wvalid = 1'b0;
+  logic         axi_wready;
+  logic [31:0]  axi_wdata = '0;
+  logic [3:0]   axi_wstrb = '0;
+  logic         axi_bvalid;
+  logic         axi_bready = 1'b0;
+  logic [1:0]   axi_bresp;
+  logic         axi_arvalid = 1'b0;
+  logic         axi_arready;
+  logic [11:0]  axi_araddr = '0;
+  logic         axi_rvalid;
+  logic         axi_rready = 1'b0;
+  logic [31:0]  axi_rdata;
+  logic [1:0]   axi_rresp;
+  logic [15:0]  scan_in = '0;
+  logic [15:0]  scan_out;
+  logic         scan_en = 1'b0;
+  logic         scan_mode = 1'b0;
+
+  srob dut (
+    .clk_core       (clk_core),
+    .clk_axi        (clk_axi),
+    .tck            (tck),
+    .rst_core_n     (rst_core_n),
+    .rst_axi_n      (rst_axi_n),
+    .trst_n         (trst_n),
+    .tms            (tms),
+    .tdi            (tdi),
+    .tdo            (tdo),
+    .ing_valid      (ing_valid),
+    .ing_data       (ing_data),
+    .ing_ready      (ing_ready),
+    .egr_valid      (egr_valid),
+    .egr_addr       (egr_addr),
+    .egr_be         (egr_be),
+    .egr_data       (egr_data),
+    .egr_credit     (egr_credit),
+    .egr_active     (egr_active),
+    .dev_inv_valid  (dev_inv_valid),
+    .dev_inv_addr   (dev_inv_addr),
+    .dev_inv_tag    (dev_inv_tag),
+    .dev_inv_credit (dev_inv_credit),
+    .dev_ack_valid  (dev_ack_valid),
+    .dev_ack_tag    (dev_ack_tag),
+    .dev_ack_ready  (dev_ack_ready),
+    .dev_ntc_valid  (dev_ntc_valid),
+    .dev_ntc_evict  (dev_ntc_evict),
+    .dev_ntc_way    (dev_ntc_way),
+    .dev_ntc_addr   (dev_ntc_addr),
+    .dev_ntc_credit (dev_ntc_credit),
+    .axi_awvalid    (axi_awvalid),
+    .axi_awready    (axi_awready),
+    .axi_awaddr     (axi_awaddr),
+    .axi_wvalid     (axi_wvalid),
+    .axi_wready     (axi_wready),
+    .axi_wdata      (axi_wdata),
+    .axi_wstrb      (axi_wstrb),
+    .axi_bvalid     (axi_bvalid),
+    .axi_bready     (axi_bready),
+    .axi_bresp      (axi_bresp),
+    .axi_arvalid    (axi_arvalid),
+    .axi_arready    (axi_arready),
+    .axi_araddr     (axi_araddr),
+    .axi_rvalid     (axi_rvalid),
+    .axi_rready     (axi_rready),
+    .axi_rdata      (axi_rdata),
+    .axi_rresp      (axi_rresp),
+    .scan_in        (scan_in),
+    .scan_out       (scan_out),
+    .scan_en        (scan_en),
+    .scan_mode      (scan_mode)
+  );
+
+  // CLOCK GENERATION
+  // clk_axi toggles at every rising edge of clk_core, so the rising edges line up
+  initial begin
+    int unsigned period_ps;
+    real         high_ns;
+    real         low_ns;
+    if (!$value$plusargs("period_ns=%f", period_ns))
+      period_ns = 1.111;
+    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
+    high_ns = (period_ps / 2) / 1000.0;
+    low_ns = (period_ps - period_ps / 2) / 1000.0;
+    forever begin
+      #(low_ns);
+      clk_core = 1'b1;
+      clk_axi = ~clk_axi;
+      #(high_ns);
+      clk_core = 1'b0;
+    end
+  end
+
+  initial begin
+    #(7.337);
+    forever begin
+      tck = 1'b1;
+      #(10.0);
+      tck = 1'b0;
+      #(10.0);
+    end
+  end
+
+  // BENCH STATE
+  srob_random  random;
+  bit          driving = 1'b0;
+  event        stepped;
+  int unsigned misses = 0;
+
+  // ingress
+  typedef struct {
+    bit           valid;
+    logic [255:0] data;
+  } flit_t;
+
+  flit_t        ingress[$];
+  int unsigned  next_seq = 0;   // since the last core reset, not wrapped
+  logic [39:0]  store_line [int unsigned];
+  logic [63:0]  store_be [int unsigned];
+  logic [511:0] store_data [int unsigned];
+
+  // egress and fabric
+  int           fabric_depth = 8;
+  bit           egress_up = 1'b0;
+  int           credits_to_grant = 0;
+  longint       credit_returns[$];
+  int           block_credits = 0;   // granted and not yet spent, as the fabric counts them
+  bit           credit_hold = 1'b0;
+  longint       credit_edge = -1;    // one credit at this edge while credits are held
+  int unsigned  egress_writes [logic [39:0]];
+
+  // device
+  typedef struct {
+    bit          evict;
+    bit          way;
+    logic [39:0] line;
+  } notice_t;
+
+  bit           device_up = 1'b0;
+  int           invalidation_credits = 0;
+  int unsigned  acks[$];
+  notice_t      notices[$];
+  int           notice_credits = 0;
+  int unsigned  notice_pulses = 0;   // notice credits since the filter clear, four of them initial
+  int unsigned  invalidations [logic [39:0]];
+  int unsigned  invalidation_tag [logic [39:0]];
+  int unsigned  next_hot = 0;
+  logic [39:0]  allocated[$];   // in the filter, no store sent yet
+  logic [39:0]  waiting[$];     // table entry waiting for its acknowledge
+
+  // counter model
+  longint       expected [COUNTERS];
+  bit           frozen = 1'b0;
+  int unsigned  step_events [STEPS][COUNTERS];
+  int unsigned  held_events [DELAYS][COUNTERS];
+  int           delay_one = -1;    // credit delays that give one and four or more held cycles
+  int           delay_many = -1;
+  bit           round_counting = 1'b0;
+  longint       round_events [COUNTERS];
+
+  // clear probe
+  bit           probe_armed = 1'b0;
+  longint       probe_reference;
+  longint       probe_clear_edge;
+  longint       probe_first [COUNTERS];
+  int unsigned  probe_after [COUNTERS];
+  bit           probe_coincident [COUNTERS];
+
+  // THE CORE DOMAIN STEP
+  // Outputs are sampled and inputs driven at the falling edge, for the rising edge that follows.
+  always @(negedge clk_core) begin
+    edge_now = edge_now + 1;
+    if (driving) begin
+      probe_sample();
+      observe_egress();
+      drive_ingress();
+      drive_fabric();
+      drive_device();
+    end
+    -> stepped;
+  end
+
+  // The clear pulse and the event inputs of u_csr are read by name to find the trials in which an
+  // event lands in the clear cycle. The pins cannot show that cycle, and the verdict still comes
+  // from the AXI read.
+  function automatic void probe_sample();
+    if (!probe_armed)
+      return;
+    if (dut.u_csr.clear_now === 1'b1 && probe_clear_edge < 0)
+      probe_clear_edge = edge_now;
+    for (int n = 0; n < COUNTERS; n++)
+      if (dut.u_csr.count_event[n] === 1'b1) begin
+        if (probe_first[n] < 0)
+          probe_first[n] = edge_now;
+        if (probe_clear_edge == edge_now)
+          probe_coincident[n] = 1'b1;
+        else if (probe_clear_edge >= 0)
+          probe_after[n]++;
+      end
+  endfunction
+
+  function automatic int unsigned writes_of(logic [39:0] line);
+    return egress_writes.exists(line) ? egress_writes[line] : 0;
+  endfunction
+
+  function automatic int unsigned invalidations_of(logic [39:0] line);
+    return invalidations.exists(line) ? invalidations[line] : 0;
+  endfunction
+
+  function automatic void observe_egress();
+    bit active;
+    active = egr_active === 1'b1;
+    if (active != egress_up) begin
+      credits_to_grant = active ? fabric_depth : 0;
+      block_credits = 0;
+      credit_returns.delete();
+    end
+    egress_up = active;
+    if (active && egr_valid === 1'b1) begin
+      egress_writes[egr_addr] = writes_of(egr_addr) + 1;
+      block_credits--;
+      if (block_credits < 0)
+        fail($sformatf("egress write of line %h with no credit", egr_addr));
+      credit_returns.push_back(edge_now + 4);
+    end
+  endfunction
+
+  function automatic void drive_ingress();
+    ing_valid = 1'b0;
+    if (ingress.size() == 0)
+      return;
+    if (!ingress[0].valid) begin
+      void'(ingress.pop_front());
+      return;
+    end
+    ing_valid = 1'b1;
+    ing_data = ingress[0].data;
+    if (ing_ready === 1'b1)
+      void'(ingress.pop_front());
+  endfunction
+
+  function automatic void drive_fabric();
+    egr_credit = 1'b0;
+    while (credit_returns.size() != 0 && credit_returns[0] <= edge_now) begin
+      void'(credit_returns.pop_front());
+      credits_to_grant++;
+    end
+    if (egress_up && credits_to_grant > 0 && (!credit_hold || credit_edge == edge_now)) begin
+      egr_credit = 1'b1;
+      credits_to_grant--;
+      block_credits++;
+    end
+  endfunction
+
+  function automatic void drive_device();
+    bit ready;
+    ready = dev_ack_ready === 1'b1;
+    if (ready && !device_up)
+      invalidation_credits = 8;
+    if (!ready && device_up) begin
+      invalidation_credits = 0;
+      notice_credits = 0;
+      notice_pulses = 0;
+      acks.delete();
+      notices.delete();
+    end
+    device_up = ready;
+
+    if (ready && dev_inv_valid === 1'b1) begin
+      invalidations[dev_inv_addr] = invalidations_of(dev_inv_addr) + 1;
+      invalidation_tag[dev_inv_addr] = dev_inv_tag;
+    end
+    if (dev_ntc_credit === 1'b1) begin
+      notice_credits++;
+      notice_pulses++;
+    end
+
+    dev_ack_valid = 1'b0;
+    if (ready && acks.size() != 0) begin
+      dev_ack_valid = 1'b1;
+      dev_ack_tag = acks.pop_front();
+      invalidation_credits++;
+    end
+
+    dev_inv_credit = 1'b0;
+    if (ready && invalidation_credits > 0) begin
+      dev_inv_credit = 1'b1;
+      invalidation_credits--;
+    end
+
+    dev_ntc_valid = 1'b0;
+    if (ready && notice_pulses >= 4 && notice_credits > 0 && notices.size() != 0) begin
+      dev_ntc_valid = 1'b1;
+      dev_ntc_evict = notices[0].evict;
+      dev_ntc_way = notices[0].way;
+      dev_ntc_addr = notices[0].line;
+      void'(notices.pop_front());
+      notice_credits--;
+    end
+  endfunction
+
+  // AXI4-LITE MASTER
+  // Inputs change at the falling edge of clk_axi, outputs are sampled at its rising edge.
+  task automatic axi_write(input logic [11:0] address, input logic [31:0] value);
+    bit address_done = 1'b0;
+    bit data_done = 1'b0;
+    bit done = 1'b0;
+    int cycles = 0;
+    while (!done) begin
+      @(negedge clk_axi);
+      axi_awvalid = !address_done;
+      axi_awaddr = address;
+      axi_wvalid = !data_done;
+      axi_wdata = value;
+      axi_wstrb = 4'hF;
+      axi_bready = 1'b1;
+      @(posedge clk_axi);
+      if (axi_bvalid === 1'b1) begin
+        done = 1'b1;
+        if (axi_bresp !== 2'b00)
+          fail($sformatf("write of %h gave response %b", address, axi_bresp));
+      end
+      if (axi_awvalid && axi_awready === 1'b1)
+        address_done = 1'b1;
+      if (axi_wvalid && axi_wready === 1'b1)
+        data_done = 1'b1;
+      cycles++;
+      if (cycles > 100) begin
+        fail($sformatf("write of %h got no response", address));
+        break;
+      end
+    end
+    @(negedge clk_axi);
+    axi_awvalid = 1'b0;
+    axi_wvalid = 1'b0;
+    axi_bready = 1'b0;
+  endtask
+
+  task automatic axi_read(input logic [11:0] address, output logic [31:0] value);
+    bit address_done = 1'b0;
+    bit done = 1'b0;
+    int cycles = 0;
+    value = 'x;
+    while (!done) begin
+      @(negedge clk_axi);
+      axi_arvalid = !address_done;
+      axi_araddr = address;
+      axi_rready = 1'b1;
+      @(posedge clk_axi);
+      if (axi_rvalid === 1'b1) begin
+        done = 1'b1;
+        value = axi_rdata;
+        if (axi_rresp !== 2'b00)
+          fail($sformatf("read of %h gave response %b", address, axi_rresp));
+      end
+      if (axi_arvalid && axi_arready === 1'b1)
+        address_done = 1'b1;
+      cycles++;
+      if (cycles > 100) begin
+        fail($sformatf("read of %h got no response", address));
+        break;
+      end
+    end
+    @(negedge clk_axi);
+    axi_arvalid = 1'b0;
+    axi_rready = 1'b0;
+  endtask
+
+  // WAITING
+  task automatic settle(int edges = 16);
+    repeat (edges) @(stepped);
+  endtask
+
+  task automatic wait_ingress(string what);
+    int waited = 0;
+    while (ingress.size() != 0 && waited < 2000) begin
+      @(stepped);
+      waited++;
+    end
+    if (ingress.size() != 0)
+      fail($sformatf("%s: %0d flits still not taken (ing_ready %b)", what, ingress.size(), ing_ready));
+  endtask
+
+  task automatic wait_egress(logic [39:0] line, int unsigned previous, string what);
+    int waited = 0;
+    while (writes_of(line) <= previous && waited < 2000) begin
+      @(stepped);
+      waited++;
+    end
+    if (writes_of(line) <= previous)
+      fail($sformatf("%s: no egress write of line %h", what, line));
+  endtask
+
+  task automatic wait_up();
+    int waited = 0;
+    while (!(egress_up && device_up && notice_pulses >= 4) && waited < 1000) begin
+      @(stepped);
+      waited++;
+    end
+    if (!(egress_up && device_up && notice_pulses >= 4))
+      fail($sformatf("block not up after the core reset: egr_active %b dev_ack_ready %b, %0d notice credits",
+                     egr_active, dev_ack_ready, notice_pulses));
+    settle();
+  endtask
+
+  // RESETS
+  task automatic power_up();
+    driving = 1'b1;
+    #(0.1);
+    rst_core_n = 1'b0;
+    rst_axi_n = 1'b0;
+    trst_n = 1'b0;
+    repeat (10) @(posedge clk_core);
+    #(period_ns * 0.2);
+    trst_n = 1'b1;
+    rst_axi_n = 1'b1;
+    rst_core_n = 1'b1;
+    wait_up();
+  endtask
+
+  task automatic core_reset();
+    @(posedge clk_core);
+    #(period_ns * 0.2);
+    rst_core_n = 1'b0;
+    ingress.delete();
+    next_seq = 0;
+    allocated.delete();
+    waiting.delete();
+    credit_hold = 1'b0;
+    repeat (10) @(posedge clk_core);
+    #(period_ns * 0.2);
+    rst_core_n = 1'b1;
+    wait_up();
+  endtask
+
+  // STORES AND LINES
+  // Cold lines have tag bit 29 low and never hit. Hot lines have it high, and each gets a set of its own.
+  function automatic logic [39:0] cold_line();
+    logic [29:0] tag;
+    tag = random.next();
+    tag[29] = 1'b0;
+    return make_line(tag, random.below(1024));
+  endfunction
+
+  function automatic logic [39:0] hot_line(int unsigned number);
+    return make_line(30'h2000_0000 | 30'(number), (number * 389 + 17) % 1024);
+  endfunction
+
+  function automatic int unsigned new_store(logic [39:0] line);
+    int unsigned seq;
+    seq = next_seq;
+    next_seq++;
+    store_line[seq] = line;
+    store_be[seq] = random.byte_enables();
+    store_data[seq] = random.line_data();
+    return seq;
+  endfunction
+
+  function automatic void queue_store(int unsigned seq);
+    logic [255:0] header;
+    header = '0;
+    header[45:0] = {store_line[seq], 6'(random.below(64))};
+    header[56:48] = seq[8:0];
+    header[127:64] = store_be[seq];
+    ingress.push_back('{valid: 1'b1, data: header});
+    ingress.push_back('{valid: 1'b1, data: store_data[seq][255:0]});
+    ingress.push_back('{valid: 1'b1, data: store_data[seq][511:256]});
+  endfunction
+
+  function automatic void queue_idle(int cycles);
+    for (int i = 0; i < cycles; i++)
+      ingress.push_back('{valid: 1'b0, data: '0});
+  endfunction
+
+  // STEPS
+  // Each step puts its first input in the queues before it waits, so that a trial can place it to the edge.
+  task automatic step_cold();
+    logic [39:0] line;
+    line = cold_line();
+    queue_store(new_store(line));
+    wait_egress(line, 0, "cold store");
+    settle();
+  endtask
+
+  task automatic step_notice();
+    logic [39:0] line;
+    int unsigned pulses;
+    int waited = 0;
+    line = hot_line(next_hot);
+    next_hot++;
+    pulses = notice_pulses;
+    notices.push_back('{evict: 1'b0, way: 1'b0, line: line});
+    while (notice_pulses == pulses && waited < 2000) begin
+      @(stepped);
+      waited++;
+    end
+    if (notice_pulses == pulses)
+      fail($sformatf("allocate notice of line %h: no credit back", line));
+    allocated.push_back(line);
+    settle();
+  endtask
+
+  task automatic step_hit();
+    logic [39:0] line;
+    int unsigned previous;
+    int waited = 0;
+    if (allocated.size() == 0) begin
+      fail("bench: hit with no allocated line");
+      return;
+    end
+    line = allocated.pop_front();
+    previous = invalidations_of(line);
+    queue_store(new_store(line));
+    while (invalidations_of(line) == previous && waited < 2000) begin
+      @(stepped);
+      waited++;
+    end
+    if (invalidations_of(line) == previous)
+      fail($sformatf("store to allocated line %h: no invalidation", line));
+    waiting.push_back(line);
+    settle();
+  endtask
+
+  task automatic step_merge();
+    if (waiting.size() == 0) begin
+      fail("bench: merge with no waiting entry");
+      return;
+    end
+    queue_store(new_store(waiting[waiting.size() - 1]));
+    wait_ingress("merging store");
+    settle(24);
+  endtask
+
+  // The second store arrives first and waits in its slot, where its second copy finds it
+  task automatic step_duplicate();
+    logic [39:0] first_line;
+    logic [39:0] second_line;
+    int unsigned first;
+    int unsigned second;
+    first_line = cold_line();
+    second_line = cold_line();
+    first = new_store(first_line);
+    second = new_store(second_line);
+    queue_store(second);
+    queue_idle(4);
+    queue_store(second);
+    queue_idle(4);
+    queue_store(first);
+    wait_egress(first_line, 0, "store behind a duplicate");
+    wait_egress(second_line, 0, "duplicated store");
+    settle();
+  endtask
+
+  // The newest store has been released, so its second copy is behind the head
+  task automatic step_replay();
+    if (next_seq == 0) begin
+      fail("bench: replay with no store sent");
+      return;
+    end
+    queue_store(next_seq - 1);
+    wait_ingress("replay");
+    settle();
+  endtask
+
+  task automatic step_ack();
+    logic [39:0] line;
+    int unsigned previous;
+    if (waiting.size() == 0) begin
+      fail("bench: acknowledge with no waiting entry");
+      return;
+    end
+    line = waiting.pop_front();
+    previous = writes_of(line);
+    acks.push_back(invalidation_tag[line]);
+    wait_egress(line, previous, "commit");
+    settle();
+  endtask
+
+  // With every credit spent and the fabric holding its returns, the store waits at the head until
+  // the single credit given delay edges after its header is queued.
+  task automatic step_held(int delay);
+    logic [39:0] line;
+    if (!credit_hold || block_credits != 0)
+      fail($sformatf("bench: held store with %0d credits at the block", block_credits));
+    line = cold_line();
+    queue_store(new_store(line));
+    credit_edge = edge_now + 1 + delay;
+    wait_egress(line, 0, "held store");
+    settle();
+  endtask
+
+  task automatic step(step_t kind, int delay = 0);
+    case (kind)
+      STEP_COLD:      step_cold();
+      STEP_NOTICE:    step_notice();
+      STEP_HIT:       step_hit();
+      STEP_MERGE:     step_merge();
+      STEP_DUPLICATE: step_duplicate();
+      STEP_REPLAY:    step_replay();
+      STEP_ACK:       step_ack();
+      STEP_HELD:      step_held(delay);
+      default:        ;
+    endcase
+  endtask
+
+  function automatic string step_name(step_t kind);
+    case (kind)
+      STEP_COLD:      return "cold store";
+      STEP_NOTICE:    return "allocate notice";
+      STEP_HIT:       return "hit";
+      STEP_MERGE:     return "merge";
+      STEP_DUPLICATE: return "duplicate";
+      STEP_REPLAY:    return "replay";
+      STEP_ACK:       return "acknowledge and commit";
+      STEP_HELD:      return "held store";
+      default:        return "none";
+    endcase
+  endfunction
+
+  // Events of one step as the interface note gives them. Where it leaves a choice (a re-sent header
+  // in COUNT[0], the lookup of a merging store in COUNT[7], the held cycles) a range is given.
+  function automatic void predict(step_t kind, int delay, int n, output int low, output int high);
+    int exact;
+    exact = -1;
+    low = 0;
+    high = 0;
+    case (kind)
+      STEP_COLD:      if (n == 0 || n == 1 || n == 3) exact = 1;
+      STEP_HELD:      if (n == 0 || n == 1 || n == 3) exact = 1;
+      STEP_NOTICE:    if (n == 6) exact = 1;
+      STEP_HIT:       if (n == 0 || n == 1 || n == 4 || n == 7) exact = 1;
+      STEP_MERGE:     if (n == 0 || n == 1 || n == 2) exact = 1;
+      STEP_DUPLICATE: if (n == 1 || n == 3) exact = 2; else if (n == 10) exact = 1;
+      STEP_REPLAY:    if (n == 9) exact = 1;
+      STEP_ACK:       if (n == 5 || n == 11) exact = 1;
+      default:        ;
+    endcase
+    if (exact >= 0) begin
+      low = exact;
+      high = exact;
+    end
+    if (kind == STEP_MERGE && n == 7)
+      high = 1;
+    if (kind == STEP_DUPLICATE && n == 0) begin
+      low = 2;
+      high = 3;
+    end
+    if (kind == STEP_REPLAY && n == 0)
+      high = 1;
+    if (kind == STEP_HELD && n == 8)
+      high = delay + 8;
+  endfunction
+
+  // Steps that need a line in the filter or an entry waiting get it first
+  task automatic prepare(step_t kind);
+    case (kind)
+      STEP_HIT: run(STEP_NOTICE);
+      STEP_MERGE:
+        if (waiting.size() == 0) begin
+          run(STEP_NOTICE);
+          run(STEP_HIT);
+        end
+      STEP_ACK: begin
+        run(STEP_NOTICE);
+        run(STEP_HIT);
+      end
+      STEP_REPLAY:
+        if (next_seq == 0)
+          run(STEP_COLD);
+      default: ;
+    endcase
+  endtask
+
+  task automatic acknowledge_all();
+    while (waiting.size() != 0)
+      run(STEP_ACK);
+  endtask
+
+  // All credits at the block are spent and the returns held, so the next store waits for a credit
+  task automatic starve();
+    credit_hold = 1'b1;
+    while (block_credits > 0)
+      run(STEP_COLD);
+    settle();
+  endtask
+
+  task automatic unstarve();
+    int waited = 0;
+    credit_hold = 1'b0;
+    while ((credits_to_grant != 0 || credit_returns.size() != 0) && waited < 200) begin
+      @(stepped);
+      waited++;
+    end
+    settle();
+  endtask
+
+  // COUNTER MODEL
+  // A counter adds the events of each step and stops at all ones; nothing counts while frozen.
+  function automatic void add_events(int unsigned events [COUNTERS]);
+    for (int n = 0; n < COUNTERS; n++) begin
+      if (round_counting)
+        round_events[n] += events[n];
+      if (!frozen)
+        expected[n] = (expected[n] + events[n] > STOP) ? STOP : expected[n] + events[n];
+    end
+  endfunction
+
+  task automatic run(step_t kind, int delay = 0);
+    step(kind, delay);
+    if (kind == STEP_HELD)
+      add_events(held_events[delay]);
+    else
+      add_events(step_events[kind]);
+  endtask
+
+  task automatic read_counters(output logic [31:0] values [COUNTERS]);
+    for (int n = 0; n < COUNTERS; n++)
+      axi_read(COUNT_BASE + 12'(4 * n), values[n]);
+  endtask
+
+  task automatic check_counters(string label);
+    logic [31:0] values [COUNTERS];
+    read_counters(values);
+    for (int n = 0; n < COUNTERS; n++)
+      if (values[n] !== expected[n][31:0]) begin
+        $display("COUNT MISS COUNT[%0d] read %08h, expected %08h (%s)", n, values[n], expected[n][31:0], label);
+        misses++;
+        if (!$isunknown(values[n]))
+          expected[n] = values[n];
+      end
+  endtask
+
+  // CLEAR is written as 0 with FREEZE, which must not be set then
+  task automatic clear_counters();
+    axi_write(CONTROL, 32'h2);
+    settle(8);
+    for (int n = 0; n < COUNTERS; n++)
+      expected[n] = 0;
+  endtask
+
+  task automatic set_freeze(bit value);
+    axi_write(CONTROL, {31'b0, value});
+    settle(8);
+    frozen = value;
+  endtask
+
+  // BACKDOOR DEPOSIT
+  // No run can count 2^32 events, so a counter is loaded by a hierarchical write into the register
+  // array of u_csr. The write is made at the falling edge of clk_core, half a cycle away from the
+  // edge at which the register updates, and only while no clear is on its way. An event at the next
+  // rising edge then counts from the deposited value, as it would in silicon.
+  task automatic deposit(int n, logic [31:0] value);
+    dut.u_csr.count[n] = value;
+    expected[n] = value;
+  endtask
+
+  task automatic deposit_all(logic [31:0] value);
+    @(stepped);
+    for (int n = 0; n < COUNTERS; n++)
+      deposit(n, value);
+  endtask
+
+  // CALIBRATION
+  // Each step runs once from zero. Its counts must be those predicted, and are then its events for
+  // the rest of the run.
+  task automatic calibrate(step_t kind, int delay = 0);
+    logic [31:0] values [COUNTERS];
+    string       counted;
+    int          low;
+    int          high;
+    clear_counters();
+    step(kind, delay);
+    read_counters(values);
+    counted = "";
+    for (int n = 0; n < COUNTERS; n++) begin
+      predict(kind, delay, n, low, high);
+      if ($isunknown(values[n]) || values[n] < low || values[n] > high) begin
+        $display("COUNT MISS COUNT[%0d] read %08h after one %s from zero, expected %0d to %0d",
+                 n, values[n], step_name(kind), low, high);
+        misses++;
+      end
+      if (kind == STEP_HELD)
+        held_events[delay][n] = values[n];
+      else
+        step_events[kind][n] = values[n];
+      expected[n] = values[n];
+      if (values[n] != 0)
+        counted = {counted, $sformatf(" COUNT[%0d] %0d", n, values[n])};
+    end
+    if (kind == STEP_HELD)
+      $display("events of a held store, credit after %0d edges:%s", delay, counted);
+    else
+      $display("events of one %s:%s", step_name(kind), counted);
+  endtask
+
+  task automatic calibration();
+    calibrate(STEP_COLD);
+    calibrate(STEP_NOTICE);
+    calibrate(STEP_HIT);
+    calibrate(STEP_MERGE);
+    calibrate(STEP_DUPLICATE);
+    calibrate(STEP_REPLAY);
+    calibrate(STEP_ACK);
+
+    // held cycles grow by at most one for each edge the credit comes later
+    starve();
+    for (int delay = 0; delay < DELAYS; delay++) begin
+      calibrate(STEP_HELD, delay);
+      if (delay > 0 && (held_events[delay][8] < held_events[delay - 1][8] ||
+                        held_events[delay][8] > held_events[delay - 1][8] + 1)) begin
+        $display("COUNT MISS COUNT[8] held cycles %0d with the credit after %0d edges, %0d after %0d edges",
+                 held_events[delay][8], delay, held_events[delay - 1][8], delay - 1);
+        misses++;
+      end
+      if (held_events[delay][8] == 1 && delay_one < 0)
+        delay_one = delay;
+      if (held_events[delay][8] >= 4 && delay_many < 0)
+        delay_many = delay;
+    end
+    unstarve();
+    if (delay_one < 0 || delay_many < 0)
+      fail($sformatf("no credit delay gave one held cycle (%0d) or four (%0d)", delay_one, delay_many));
+    if (delay_one < 0)
+      delay_one = 0;
+    if (delay_many < 0)
+      delay_many = DELAYS - 1;
+  endtask
+
+  // TRAFFIC ROUND
+  // Every kind of counted event, three times or more
+  task automatic traffic_round(string label);
+    string line;
+    for (int n = 0; n < COUNTERS; n++)
+      round_events[n] = 0;
+    round_counting = 1'b1;
+    for (int i = 0; i < 3; i++) begin
+      run(STEP_NOTICE);
+      run(STEP_HIT);
+      run(STEP_MERGE);
+      run(STEP_MERGE);
+    end
+    repeat (3) run(STEP_DUPLICATE);
+    repeat (3) run(STEP_REPLAY);
+    repeat (3) run(STEP_ACK);
+    starve();
+    run(STEP_HELD, delay_many);
+    unstarve();
+    round_counting = 1'b0;
+    line = "";
+    for (int n = 0; n < COUNTERS; n++)
+      line = {line, $sformatf(" %0d", round_events[n])};
+    $display("%s: events of COUNT[0] to COUNT[11]:%s", label, line);
+  endtask
+
+  // PRELOADED NEAR THE STOP
+  task automatic test_saturation();
+    deposit_all(32'hFFFF_FFFD);
+    traffic_round("from fffffffd");
+    check_counters("from fffffffd, every counter past the stop");
+  endtask
+
+  task automatic test_clear_stopped();
+    clear_counters();
+    check_counters("CLEAR of stopped counters");
+    traffic_round("after the clear");
+    check_counters("counting again after the clear");
+  endtask
+
+  // Bit 31 carries, which a stop detect on the low 31 bits would take for the stop
+  task automatic test_carry();
+    deposit_all(32'h7FFF_FFFE);
+    traffic_round("from 7ffffffe");
+    check_counters("from 7ffffffe, through the carry into bit 31");
+  endtask
+
+  // ONE EVENT, THEN TWO
+  // Each step below is exactly one event of the counters it owns. Those counters start at fffffffe,
+  // optionally with FREEZE set for two steps first.
+  function automatic bit owns(step_t kind, int n);
+    case (kind)
+      STEP_COLD:      return n == 0 || n == 1 || n == 3;
+      STEP_NOTICE:    return n == 6;
+      STEP_HIT:       return n == 4 || n == 7;
+      STEP_MERGE:     return n == 2;
+      STEP_DUPLICATE: return n == 10;
+      STEP_REPLAY:    return n == 9;
+      STEP_ACK:       return n == 5 || n == 11;
+      STEP_HELD:      return n == 8;
+      default:        return 1'b0;
+    endcase
+  endfunction
+
+  task automatic one_then_two(step_t kind, bit freeze_first);
+    logic [31:0] values [COUNTERS];
+    logic [31:0] after_one [COUNTERS];
+    int          delay;
+    string       label;
+    delay = (kind == STEP_HELD) ? delay_one : 0;
+    label = freeze_first ? "FREEZE, then " : "";
+    for (int n = 0; n < COUNTERS; n++)
+      if (owns(kind, n) && ((kind == STEP_HELD) ? held_events[delay][n] : step_events[kind][n]) != 1)
+        fail($sformatf("bench: one %s is not one event of COUNT[%0d]", step_name(kind), n));
+
+    if (kind == STEP_HELD)
+      starve();
+    prepare(kind);
+    @(stepped);
+    for (int n = 0; n < COUNTERS; n++)
+      if (owns(kind, n))
+        deposit(n, 32'hFFFF_FFFE);
+
+    if (freeze_first) begin
+      set_freeze(1'b1);
+      run(kind, delay);
+      prepare(kind);
+      run(kind, delay);
+      prepare(kind);
+      check_counters($sformatf("two %s steps while frozen at fffffffe", step_name(kind)));
+      set_freeze(1'b0);
+    end
+
+    run(kind, delay);
+    check_counters($sformatf("%sone %s from fffffffe", label, step_name(kind)));
+    read_counters(after_one);
+    prepare(kind);
+    run(kind, delay);
+    check_counters($sformatf("%stwo %s steps from fffffffe", label, step_name(kind)));
+    read_counters(values);
+    for (int n = 0; n < COUNTERS; n++)
+      if (owns(kind, n))
+        $display("%sCOUNT[%0d] from fffffffe: %08h after one event, %08h after two", label, n, after_one[n],
+                 values[n]);
+
+    if (kind == STEP_HELD)
+      unstarve();
+    acknowledge_all();
+  endtask
+
+  task automatic test_one_then_two(bit freeze_first);
+    for (int kind = 0; kind < STEPS; kind++)
+      one_then_two(step_t'(kind), freeze_first);
+  endtask
+
+  // CLEAR AGAINST AN EVENT
+  // Counters start stopped at all ones. A counter must read the number of its events after the
+  // clear cycle, so an event in that cycle is lost.
+  bit     race_done [COUNTERS];
+  longint clear_latency = -1;
+  event   clear_start;
+  int     clear_delay = 0;   // clk_axi cycles before the write starts
+  bit     clear_busy = 1'b0;
+
+  // The CLEAR write of a trial runs in a process of its own beside the step. A fork in its place
+  // breaks a coverage build in Verilator, which splits the fork from its join.
+  initial forever begin
+    @(clear_start);
+    repeat (clear_delay) @(negedge clk_axi);
+    axi_write(CONTROL, 32'h2);
+    clear_busy = 1'b0;
+  end
+
+  task automatic race_trial(step_t kind, int delay, int write_delay, int step_delay, bit with_clear);
+    prepare(kind);
+    deposit_all(32'hFFFF_FFFF);
+    probe_clear_edge = -1;
+    for (int n = 0; n < COUNTERS; n++) begin
+      probe_first[n] = -1;
+      probe_after[n] = 0;
+      probe_coincident[n] = 1'b0;
+    end
+    probe_armed = 1'b1;
+    @(negedge clk_axi);
+    probe_reference = edge_now;
+    if (with_clear) begin
+      clear_delay = write_delay;
+      clear_busy = 1'b1;
+      -> clear_start;
+    end
+    if (kind != STEP_NONE) begin
+      repeat (step_delay) @(stepped);
+      step(kind, delay);
+    end
+    wait (!clear_busy);
+    settle(8);
+    probe_armed = 1'b0;
+    if (with_clear) begin
+      if (probe_clear_edge < 0)
+        fail("CLEAR written, but no clear cycle seen");
+      for (int n = 0; n < COUNTERS; n++)
+        expected[n] = probe_after[n];
+    end
+    else if (kind == STEP_HELD)
+      add_events(held_events[delay]);
+    else if (kind != STEP_NONE)
+      add_events(step_events[kind]);
+    if (with_clear)
+      check_counters($sformatf("clear against one %s", step_name(kind)));
+    else
+      check_counters($sformatf("one %s from ffffffff, no clear", step_name(kind)));
+  endtask
+
+  // The step's events are timed once without a clear, then the clear is aimed at each event in turn
+  task automatic race(step_t kind, int delay = 0);
+    longint latency [COUNTERS];
+    int     shifts [3] = '{0, 1, -1};   // the aimed edge first, then its neighbours
+    int     difference;
+    int     write_delay;
+    int     step_delay;
+    race_trial(kind, delay, 0, 0, 1'b0);
+    for (int n = 0; n < COUNTERS; n++)
+      latency[n] = (probe_first[n] < 0) ? -1 : probe_first[n] - probe_reference;
+    for (int n = 0; n < COUNTERS; n++) begin
+      if (race_done[n] || latency[n] < 0)
+        continue;
+      difference = int'(latency[n] - clear_latency);
+      write_delay = (difference > 0) ? (difference + 1) / 2 : 0;
+      step_delay = 2 * write_delay - difference;
+      for (int shift = 0; shift < 3 && !race_done[n]; shift++) begin
+        if (step_delay + shifts[shift] < 0)
+          continue;
+        race_trial(kind, delay, write_delay, step_delay + shifts[shift], 1'b1);
+        for (int m = 0; m < COUNTERS; m++)
+          if (probe_coincident[m] && !race_done[m]) begin
+            race_done[m] = 1'b1;
+            $display("clear race: COUNT[%0d] had an event in the clear cycle (%s), read %08h", m,
+                     step_name(kind), expected[m][31:0]);
+          end
+      end
+    end
+    acknowledge_all();
+  endtask
+
+  task automatic test_clear_race();
+    race_trial(STEP_NONE, 0, 0, 0, 1'b1);
+    clear_latency = probe_clear_edge - probe_reference;
+    $display("clear race: the clear acts %0d edges after the reference", clear_latency);
+    race(STEP_COLD);
+    race(STEP_NOTICE);
+    race(STEP_HIT);
+    race(STEP_MERGE);
+    race(STEP_DUPLICATE);
+    race(STEP_REPLAY);
+    race(STEP_ACK);
+    starve();
+    race(STEP_HELD, delay_many);
+    unstarve();
+    for (int n = 0; n < COUNTERS; n++)
+      if (!race_done[n]) begin
+        $display("COUNT MISS COUNT[%0d]: no trial put one of its events in the clear cycle", n);
+        misses++;
+      end
+  endtask
+
+  // CORE RESET
+  task automatic test_core_reset();
+    deposit_all(32'hFFFF_FFFF);
+    core_reset();
+    for (int n = 0; n < COUNTERS; n++)
+      expected[n] = 0;
+    check_counters("core reset of stopped counters");
+    run(STEP_COLD);
+    check_counters("one cold store after the core reset");
+  endtask
+
+  // WATCHDOG
+  initial begin
+    #(200_000.0);
+    $display("BENCH ERROR edge %0d: watchdog, the run did not end", edge_now);
+    $display("BENCH FAIL");
+    $fatal(1, "watchdog");
+  end
+
+  // RUN
+  initial begin
+    int unsigned seed;
+    if (!$value$plusargs("seed=%d", seed))
+      seed = 1;
+    random = new(seed);
+    for (int n = 0; n < COUNTERS; n++)
+      expected[n] = 0;
+
+    power_up();
+    calibration();
+    test_saturation();
+    test_clear_stopped();
+    test_carry();
+    test_one_then_two(1'b0);
+    test_one_then_two(1'b1);
+    test_clear_race();
+    test_core_reset();
+
+    $display("srob_counter_tb: %0d edges, %0d counter misses, %0d bench errors", edge_now, misses, error_count);
+    if (misses == 0 && error_count == 0)
+      $display("BENCH PASS");
+    else begin
+      $display("BENCH FAIL");
+      $fatal(1, "%0d counter misses, %0d bench errors", misses, error_count);
+    end
+    $finish;
+  end
+
+endmodule
