// Memory BIST for the fourteen macros: March C- and a write-mask pass.
module srob_mbist (
  input  logic             clk_core,
  input  logic             rst_n,              // core, synchronized
  input  logic             run,                // tck domain
  input  logic             mask_pass,          // tck domain
  output logic             bist_mode,
  output logic             done,
  output logic             fail,
  output logic [13:0]      fail_flags,
  output logic             bist_rd_en,
  output logic [6:0]       bist_rd_addr,
  output logic             bist_wr_en,
  output logic [6:0]       bist_wr_addr,
  output logic [63:0]      bist_wr_data,
  output logic [63:0]      bist_wr_mask,
  input  logic [9:0][63:0] rf_rd_data,         // macros 0 to 9
  output logic             bist_sp_en,
  output logic             bist_sp_wr_en,
  output logic [7:0]       bist_sp_addr,
  output logic [63:0]      bist_sp_wr_data,
  input  logic [3:0][63:0] sp_rd_data          // macros 10 to 13
);

  localparam logic [1:0] IDLE     = 2'd0;
  localparam logic [1:0] RUNNING  = 2'd1;
  localparam logic [1:0] DRAIN    = 2'd2;
  localparam logic [1:0] FINISHED = 2'd3;

  // Elements 0 to 5 are March C- on every macro. Elements 6 to 12 are the
  // write-mask pass on the 1R1W macros, which checks that every mask bit
  // both writes and blocks a 0 and a 1.
  localparam logic [3:0] LAST_MARCH_ELEMENT = 4'd5;
  localparam logic [3:0] LAST_ELEMENT       = 4'd12;

  logic [1:0]  run_control;
  logic        run_synced;
  logic        mask_synced;
  logic        run_seen;
  logic        start;

  logic [1:0]  state;
  logic [3:0]  element;
  logic [7:0]  address;
  logic        write_phase;
  logic [1:0]  drain_count;

  // element decode
  logic        element_read;
  logic        element_write;
  logic        element_down;
  logic        element_all;        // single-port macros take part
  logic        expect_even;
  logic        expect_odd;
  logic        write_value;
  logic        mask_even;
  logic        mask_odd;
  logic [7:0]  last_address;
  logic        element_end;
  logic        sequence_end;
  logic [3:0]  next_element;
  logic [8:0]  next_fields;
  logic        next_final;
  logic [8:0]  fields;
  logic        final_element;

  // command stage
  logic        rf_read_issue;
  logic        sp_read_issue;
  logic [7:0]  command_address;
  logic        command_value;
  logic        command_mask_even;
  logic        command_mask_odd;
  logic        command_expect_even;
  logic        command_expect_odd;

  // compare stage
  logic        rf_check;
  logic        sp_check;
  logic        check_even;
  logic        check_odd;
  logic [63:0] expected_word;
  logic [13:0] mismatch;

  // CONTROL SYNCHRONIZER
  srob_sync #(
    .WIDTH (2)
  ) u_control_sync (
    .clk (clk_core),
    .d   ({mask_pass, run}),
    .q   (run_control)
  );

  assign run_synced  = run_control[0];
  assign mask_synced = run_control[1];

  // A run starts on a rising edge of run only. run_seen resets high, so a run
  // bit left set across a core reset does not start a second run.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      run_seen <= 1'b1;
    end else begin
      run_seen <= run_synced;
    end
  end

  assign start = run_synced && !run_seen;

  // ELEMENT DECODE
  // Fields, from the top: read, write, descending, single-port macros too,
  // expected odd and even bits, write value, write enables of odd and even bits.
  function automatic logic [8:0] element_fields(input logic [3:0] index);
    case (index)
      4'd0:    element_fields = 9'b0_1_0_1_00_0_11;
      4'd1:    element_fields = 9'b1_1_0_1_00_1_11;
      4'd2:    element_fields = 9'b1_1_0_1_11_0_11;
      4'd3:    element_fields = 9'b1_1_1_1_00_1_11;
      4'd4:    element_fields = 9'b1_1_1_1_11_0_11;
      4'd5:    element_fields = 9'b1_0_0_1_00_0_11;
      4'd6:    element_fields = 9'b0_1_0_0_00_1_01;
      4'd7:    element_fields = 9'b1_1_0_0_01_0_10;
      4'd8:    element_fields = 9'b1_1_0_0_01_1_10;
      4'd9:    element_fields = 9'b1_1_0_0_11_0_01;
      4'd10:   element_fields = 9'b1_1_0_0_10_1_10;
      4'd11:   element_fields = 9'b1_1_0_0_10_0_10;
      default: element_fields = 9'b1_0_0_0_00_0_11;
    endcase
  endfunction

  // The fields of the next element are registered when it is entered, so
  // that the address compare does not wait for the decode.
  assign next_element = (state == IDLE) ? 4'd0 : element + 4'd1;
  assign next_fields  = element_fields(next_element);
  assign next_final   = (next_element == LAST_ELEMENT) || (next_element == LAST_MARCH_ELEMENT && !mask_synced);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      fields        <= '0;
      final_element <= 1'b0;
    end else if (start || (state == RUNNING && element_end)) begin
      fields        <= next_fields;
      final_element <= next_final;
    end
  end

  assign element_read  = fields[8];
  assign element_write = fields[7];
  assign element_down  = fields[6];
  assign element_all   = fields[5];
  assign expect_odd    = fields[4];
  assign expect_even   = fields[3];
  assign write_value   = fields[2];
  assign mask_odd      = fields[1];
  assign mask_even     = fields[0];

  // SEQUENCER
  // Every address takes two cycles, a read and then a write, so that the
  // single-port and 1R1W macros step together. The 1R1W macros only take
  // part at addresses below 128.
  assign last_address = element_all ? 8'd255 : 8'd127;
  assign element_end  = write_phase && (element_down ? (address == 8'd0) : (address == last_address));
  assign sequence_end = element_end && final_element;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state       <= IDLE;
      element     <= 4'd0;
      address     <= 8'd0;
      write_phase <= 1'b0;
      drain_count <= 2'd0;
    end else if (!run_synced) begin
      state       <= IDLE;
      element     <= 4'd0;
      address     <= 8'd0;
      write_phase <= 1'b0;
      drain_count <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state       <= RUNNING;
            element     <= 4'd0;
            address     <= 8'd0;
            write_phase <= 1'b0;
          end
        end
        RUNNING: begin
          write_phase <= !write_phase;
          if (sequence_end) begin
            state       <= DRAIN;
            drain_count <= 2'd3;
          end else if (element_end) begin
            element <= next_element;
            address <= next_fields[6] ? 8'd255 : 8'd0;
          end else if (write_phase) begin
            address <= element_down ? address - 8'd1 : address + 8'd1;
          end
        end
        DRAIN: begin
          drain_count <= drain_count - 2'd1;
          if (drain_count == 2'd0) begin
            state <= FINISHED;
          end
        end
        default: begin
          state <= FINISHED;
        end
      endcase
    end
  end

  // COMMAND STAGE
  assign rf_read_issue = (state == RUNNING) && !write_phase && element_read && !address[7];
  assign sp_read_issue = (state == RUNNING) && !write_phase && element_read && element_all;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      bist_mode           <= 1'b0;
      bist_rd_en          <= 1'b0;
      bist_wr_en          <= 1'b0;
      bist_sp_en          <= 1'b0;
      bist_sp_wr_en       <= 1'b0;
      command_address     <= 8'd0;
      command_value       <= 1'b0;
      command_mask_even   <= 1'b0;
      command_mask_odd    <= 1'b0;
      command_expect_even <= 1'b0;
      command_expect_odd  <= 1'b0;
    end else begin
      bist_mode           <= run_synced && (state != IDLE || start);
      bist_rd_en          <= run_synced && rf_read_issue;
      bist_wr_en          <= run_synced && (state == RUNNING) && write_phase && element_write && !address[7];
      bist_sp_en          <= run_synced && (sp_read_issue || ((state == RUNNING) && write_phase && element_write && element_all));
      bist_sp_wr_en       <= run_synced && (state == RUNNING) && write_phase && element_write && element_all;
      command_address     <= address;
      command_value       <= write_value;
      command_mask_even   <= mask_even;
      command_mask_odd    <= mask_odd;
      command_expect_even <= expect_even;
      command_expect_odd  <= expect_odd;
    end
  end

  assign bist_rd_addr    = command_address[6:0];
  assign bist_wr_addr    = command_address[6:0];
  assign bist_sp_addr    = command_address;
  assign bist_wr_data    = {64{command_value}};
  assign bist_wr_mask    = {32{command_mask_odd, command_mask_even}};
  assign bist_sp_wr_data = {64{command_value}};

  // COMPARE STAGE
  // Read data leaves the macros one cycle after the command. It is compared
  // at once and only the mismatch bit of each macro is registered.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      rf_check   <= 1'b0;
      sp_check   <= 1'b0;
      check_even <= 1'b0;
      check_odd  <= 1'b0;
    end else begin
      rf_check   <= bist_rd_en;
      sp_check   <= bist_sp_en && !bist_sp_wr_en;
      check_even <= command_expect_even;
      check_odd  <= command_expect_odd;
    end
  end

  assign expected_word = {32{check_odd, check_even}};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      mismatch <= '0;
    end else begin
      for (int i = 0; i < 10; i++) begin
        mismatch[i] <= rf_check && (rf_rd_data[i] != expected_word);
      end
      for (int i = 0; i < 4; i++) begin
        mismatch[10 + i] <= sp_check && (sp_rd_data[i] != expected_word);
      end
    end
  end

  // RESULT
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      fail_flags <= '0;
      fail       <= 1'b0;
      done       <= 1'b0;
    end else if (start) begin
      fail_flags <= '0;
      fail       <= 1'b0;
      done       <= 1'b0;
    end else begin
      fail_flags <= fail_flags | mismatch;
      fail       <= |(fail_flags | mismatch);
      done       <= run_synced && (state == FINISHED);
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk_core) disable iff (!rst_n) (bist_rd_en || bist_wr_en || bist_sp_en) |-> bist_mode);
  assert property (@(posedge clk_core) disable iff (!rst_n) bist_sp_wr_en |-> bist_sp_en);
  assert property (@(posedge clk_core) disable iff (!rst_n) done |-> bist_mode);

endmodule
