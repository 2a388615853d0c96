  // CLOCKS, RESETS AND TAP
  logic         clk_core = 1'b0;
  logic         clk_axi = 1'b0;
  logic         tck = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_axi_n = 1'b0;
  logic         trst_n = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  wire          tdo;

  // INGRESS
  logic         ing_valid = 1'b0;
  logic [255:0] ing_data = '0;
  wire          ing_ready;

  // EGRESS
  wire          egr_valid;
  wire  [39:0]  egr_addr;
  wire  [63:0]  egr_be;
  wire  [511:0] egr_data;
  logic         egr_credit = 1'b0;
  wire          egr_active;

  // DEVICE PORT
  wire          dev_inv_valid;
  wire  [39:0]  dev_inv_addr;
  wire  [3:0]   dev_inv_tag;
  logic         dev_inv_credit = 1'b0;
  logic         dev_ack_valid = 1'b0;
  logic [3:0]   dev_ack_tag = '0;
  wire          dev_ack_ready;
  logic         dev_ntc_valid = 1'b0;
  logic         dev_ntc_evict = 1'b0;
  logic         dev_ntc_way = 1'b0;
  logic [39:0]  dev_ntc_addr = '0;
  wire          dev_ntc_credit;

  // AXI4-LITE
  logic         axi_awvalid = 1'b0;
  wire          axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  wire          axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  wire          axi_bvalid;
  logic         axi_bready = 1'b0;
  wire  [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  wire          axi_arready;
  logic [11:0]  axi_araddr = '0;
  wire          axi_rvalid;
  logic         axi_rready = 1'b0;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;

  // SCAN
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
