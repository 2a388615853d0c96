// AXI4-Lite configuration registers, event counters and error status.
module srob_csr (
  input  logic        clk_core,
  input  logic        rst_core_n,      // synchronized
  input  logic        clk_axi,
  input  logic        rst_axi_n,       // synchronized
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  input  logic [11:0] count_event,     // one-cycle pulses, bit n for COUNT[n]
  input  logic [4:0]  error_event,     // one-cycle pulses, bit n for ERROR bit n
  input  logic [7:0]  slot_count,
  input  logic [4:0]  table_count
);

  // REGISTER MAP (word addresses)
  localparam logic [9:0] ADDRESS_ID         = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL    = 10'h001;
  localparam logic [9:0] ADDRESS_ERROR      = 10'h002;
  localparam logic [9:0] ADDRESS_HIGH_WATER = 10'h003;
  localparam logic [9:0] ADDRESS_OCCUPANCY  = 10'h004;
  localparam logic [9:0] ADDRESS_COUNT      = 10'h040;
  localparam int         COUNTERS           = 12;

  localparam logic [31:0] ID_VALUE = 32'h5A0B_0100;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  // axi domain
  logic        write_address_held;
  logic [9:0]  write_address;
  logic        write_data_held;
  logic [4:0]  write_data;      // only CONTROL and ERROR bits are stored
  logic        write_mapped;
  logic        read_busy;
  logic [9:0]  read_address;
  logic        read_mapped;
  logic [31:0] read_local;
  logic        control_freeze;
  logic        clear_request;
  logic        error_clear_request;
  logic [4:0]  error_clear_bits;

  // core domain
  logic        freeze;
  logic        clear_seen;
  logic        clear_seen_last;
  logic        clear_now;
  logic        error_clear_seen;
  logic        error_clear_seen_last;
  logic        error_clear_now;
  logic [31:0] count [COUNTERS];
  logic [7:0]  slot_high_water;
  logic [4:0]  table_high_water;
  logic [4:0]  error_status;
  logic [4:0]  error_cleared;
  logic [31:0] count_selected;
  logic [31:0] core_read_value;

  function automatic logic mapped(input logic [9:0] word);
    mapped = (word <= ADDRESS_OCCUPANCY) || (word >= ADDRESS_COUNT && word < ADDRESS_COUNT + 10'(COUNTERS));
  endfunction

  // WRITE CHANNELS
  // Ready outputs follow the synchronized reset, so that nothing is accepted
  // while the slave is held in reset.
  assign axi_awready = rst_axi_n && !write_address_held && !axi_bvalid;
  assign axi_wready  = rst_axi_n && !write_data_held && !axi_bvalid;

  always_ff @(posedge clk_axi) begin
    if (!rst_axi_n) begin
      write_address_held <= 1'b0;
      write_address      <= '0;
    end else if (axi_awvalid && axi_awready) begin
      write_address_held <= 1'b1;
      write_address      <= axi_awaddr[11:2];
    end else if (write_address_held && write_data_held) begin
      write_address_held <= 1'b0;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (!rst_axi_n) begin
      write_data_held <= 1'b0;
      write_data      <= '0;
    end else if (axi_wvalid && axi_wready) begin
      write_data_held <= 1'b1;
      write_data      <= axi_wdata[4:0];
    end else if (write_address_held && write_data_held) begin
      write_data_held <= 1'b0;
    end
  end

  assign write_mapped = mapped(write_address);

  always_ff @(posedge clk_axi) begin
    if (!rst_axi_n) begin
      axi_bvalid <= 1'b0;
      axi_bresp  <= OKAY;
    end else if (write_address_held && write_data_held) begin
      axi_bvalid <= 1'b1;
      axi_bresp  <= write_mapped ? OKAY : SLVERR;
    end else if (axi_bready) begin
      axi_bvalid <= 1'b0;
    end
  end

  // CONTROL AND CLEAR REQUESTS
  // A request is high for one clk_axi cycle, which is two clk_core cycles.
  always_ff @(posedge clk_axi) begin
    if (!rst_axi_n) begin
      control_freeze      <= 1'b0;
      clear_request       <= 1'b0;
      error_clear_request <= 1'b0;
      error_clear_bits    <= '0;
    end else begin
      clear_request       <= 1'b0;
      error_clear_request <= 1'b0;
      if (write_address_held && write_data_held && write_address == ADDRESS_CONTROL) begin
        control_freeze <= write_data[0];
        clear_request  <= write_data[1];
      end
      if (write_address_held && write_data_held && write_address == ADDRESS_ERROR) begin
        error_clear_request <= 1'b1;
        error_clear_bits    <= write_data[4:0];
      end
    end
  end

  // READ CHANNEL
  // The address is registered at the handshake, core_read_value follows at
  // the next clk_core edge, and read data is taken one clk_axi cycle later.
  assign axi_arready = rst_axi_n && !read_busy && !axi_rvalid;

  always_ff @(posedge clk_axi) begin
    if (!rst_axi_n) begin
      read_busy    <= 1'b0;
      read_address <= '0;
    end else if (axi_arvalid && axi_arready) begin
      read_busy    <= 1'b1;
      read_address <= axi_araddr[11:2];
    end else begin
      read_busy <= 1'b0;
    end
  end

  assign read_mapped = mapped(read_address);

  always_comb begin
    case (read_address)
      ADDRESS_ID:      read_local = ID_VALUE;
      ADDRESS_CONTROL: read_local = {31'b0, control_freeze};
      default:         read_local = core_read_value;
    endcase
  end

  always_ff @(posedge clk_axi) begin
    if (!rst_axi_n) begin
      axi_rvalid <= 1'b0;
      axi_rdata  <= '0;
      axi_rresp  <= OKAY;
    end else if (read_busy) begin
      axi_rvalid <= 1'b1;
      axi_rdata  <= read_mapped ? read_local : 32'b0;
      axi_rresp  <= read_mapped ? OKAY : SLVERR;
    end else if (axi_rready) begin
      axi_rvalid <= 1'b0;
    end
  end

  // CORE SIDE OF THE REQUESTS
  // Each request is seen as a rising edge, so a clear lasts exactly one
  // clk_core cycle. An AXI reset alone only lowers the requests and starts
  // nothing here.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      freeze                <= 1'b0;
      clear_seen            <= 1'b0;
      clear_seen_last       <= 1'b0;
      error_clear_seen      <= 1'b0;
      error_clear_seen_last <= 1'b0;
    end else begin
      freeze                <= control_freeze;
      clear_seen            <= clear_request;
      clear_seen_last       <= clear_seen;
      error_clear_seen      <= error_clear_request;
      error_clear_seen_last <= error_clear_seen;
    end
  end

  assign clear_now       = clear_seen && !clear_seen_last;
  assign error_clear_now = error_clear_seen && !error_clear_seen_last;

  // COUNTERS
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      for (int n = 0; n < COUNTERS; n++) begin
        count[n] <= '0;
      end
    end else begin
      for (int n = 0; n < COUNTERS; n++) begin
        if (clear_now) begin
          count[n] <= '0;
        end else if (!freeze && count_event[n]) begin
          count[n] <= count[n] + 32'd1;
        end
      end
    end
  end

  // HIGH-WATER MARKS
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      slot_high_water  <= '0;
      table_high_water <= '0;
    end else if (clear_now) begin
      slot_high_water  <= '0;
      table_high_water <= '0;
    end else if (!freeze) begin
      if (slot_count > slot_high_water) begin
        slot_high_water <= slot_count;
      end
      if (table_count > table_high_water) begin
        table_high_water <= table_count;
      end
    end
  end

  // ERROR STATUS
  // A new error wins over a write of 1 to its bit in the same cycle.
  assign error_cleared = error_clear_now ? (error_status & ~error_clear_bits) : error_status;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      error_status <= '0;
    end else begin
      error_status <= error_cleared | error_event;
    end
  end

  // READ VALUE, CORE SIDE
  always_comb begin
    count_selected = '0;
    for (int n = 0; n < COUNTERS; n++) begin
      if (read_address[3:0] == 4'(n)) begin
        count_selected = count[n];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_read_value <= '0;
    end else if (read_address >= ADDRESS_COUNT && read_address < ADDRESS_COUNT + 10'(COUNTERS)) begin
      core_read_value <= count_selected;
    end else if (read_address == ADDRESS_ERROR) begin
      core_read_value <= {27'b0, error_status};
    end else if (read_address == ADDRESS_HIGH_WATER) begin
      core_read_value <= {11'b0, table_high_water, 8'b0, slot_high_water};
    end else if (read_address == ADDRESS_OCCUPANCY) begin
      core_read_value <= {11'b0, table_count, 8'b0, slot_count};
    end else begin
      core_read_value <= '0;
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk_core) disable iff (!rst_core_n) clear_now |=> !clear_now);
  assert property (@(posedge clk_axi) disable iff (!rst_axi_n) (axi_bvalid && !axi_bready) |=> (axi_bvalid && $stable(axi_bresp)));
  assert property (@(posedge clk_axi) disable iff (!rst_axi_n) (axi_rvalid && !axi_rready) |=> (axi_rvalid && $stable(axi_rdata) && $stable(axi_rresp)));

endmodule
