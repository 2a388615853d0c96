// IEEE 1149.1 test access port with the MBIST control and status registers.
module srob_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tap_reset,       // controller in Test-Logic-Reset
  output logic        capture_dr,
  output logic        shift_dr,
  output logic        update_dr,
  output logic        select_wir,      // instruction WIR_ACCESS
  output logic        select_wdr,      // instruction WDR_ACCESS
  input  logic        wir_tdo,
  input  logic        wdr_tdo,
  output logic        mbist_run,
  output logic        mbist_mask_pass,
  input  logic [15:0] mbist_status     // clk_core domain: flags, fail, done
);

  // CONTROLLER STATES
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] SELECT_DR        = 4'h7;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] SELECT_IR        = 4'h4;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] UPDATE_IR        = 4'hD;

  // INSTRUCTIONS
  localparam logic [3:0] IDCODE       = 4'b0001;
  localparam logic [3:0] WIR_ACCESS   = 4'b0010;
  localparam logic [3:0] WDR_ACCESS   = 4'b0011;
  localparam logic [3:0] MBIST_CTRL   = 4'b0100;
  localparam logic [3:0] MBIST_STATUS = 4'b0101;

  localparam logic [31:0] IDCODE_VALUE = 32'h15B0_B001;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  instruction_shift;
  logic [3:0]  instruction;
  logic [31:0] data_shift;
  logic        bypass;
  logic [1:0]  mbist_control;
  logic [15:0] status_synced;
  logic        shift_ir;
  logic        data_out;
  logic        tdo_next;
  logic        tdo_q;

  // STATE TRANSITIONS
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  assign tap_reset  = (state == TEST_LOGIC_RESET);
  assign capture_dr = (state == CAPTURE_DR);
  assign shift_dr   = (state == SHIFT_DR);
  assign update_dr  = (state == UPDATE_DR);
  assign shift_ir   = (state == SHIFT_IR);

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= IDCODE;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (shift_ir) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  // The instruction changes on the falling edge of tck in Update-IR, as the
  // standard asks, so that it is stable for the next rising edge.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (tap_reset) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  assign select_wir = (instruction == WIR_ACCESS);
  assign select_wdr = (instruction == WDR_ACCESS);

  // MBIST STATUS
  srob_sync #(
    .WIDTH (16)
  ) u_status_sync (
    .clk (tck),
    .d   (mbist_status),
    .q   (status_synced)
  );

  // DATA REGISTERS
  // IDCODE, MBIST_CTRL and MBIST_STATUS share one shift register, and tdi
  // enters at the top bit of the selected length.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
    end else if (capture_dr) begin
      case (instruction)
        IDCODE:       data_shift <= IDCODE_VALUE;
        MBIST_CTRL:   data_shift <= {30'b0, mbist_control};
        MBIST_STATUS: data_shift <= {16'b0, status_synced};
        default:      data_shift <= '0;
      endcase
    end else if (shift_dr) begin
      case (instruction)
        IDCODE:       data_shift <= {tdi, data_shift[31:1]};
        MBIST_CTRL:   data_shift <= {30'b0, tdi, data_shift[1]};
        MBIST_STATUS: data_shift <= {16'b0, tdi, data_shift[15:1]};
        default:      data_shift <= data_shift;
      endcase
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bypass <= 1'b0;
    end else if (capture_dr) begin
      bypass <= 1'b0;
    end else if (shift_dr) begin
      bypass <= tdi;
    end
  end

  // MBIST CONTROL
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_control <= 2'b00;
    end else if (tap_reset) begin
      mbist_control <= 2'b00;
    end else if (update_dr && instruction == MBIST_CTRL) begin
      mbist_control <= data_shift[1:0];
    end
  end

  assign mbist_run       = mbist_control[0];
  assign mbist_mask_pass = mbist_control[1];

  // TEST DATA OUT
  always_comb begin
    case (instruction)
      IDCODE:       data_out = data_shift[0];
      MBIST_CTRL:   data_out = data_shift[0];
      MBIST_STATUS: data_out = data_shift[0];
      WIR_ACCESS:   data_out = wir_tdo;
      WDR_ACCESS:   data_out = wdr_tdo;
      default:      data_out = bypass;
    endcase
  end

  always_comb begin
    if (shift_ir) begin
      tdo_next = instruction_shift[0];
    end else if (shift_dr) begin
      tdo_next = data_out;
    end else begin
      tdo_next = 1'b0;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
    end else begin
      tdo_q <= tdo_next;
    end
  end

  assign tdo = tdo_q;

endmodule
