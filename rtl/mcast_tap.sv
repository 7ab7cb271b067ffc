// IEEE 1149.1 test access port with the scan mode, BIST start and BIST status registers.
module mcast_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic       tdo_en,

  output logic       scan_mode,
  output logic       bist_select,
  input  logic       status_refused,      // synchronized to tck
  input  logic       status_done,         // synchronized to tck
  input  logic [5:0] status_pass          // synchronized to tck, held while done
);

  // INSTRUCTIONS
  localparam logic [3:0] IR_IDCODE      = 4'h1;
  localparam logic [3:0] IR_SCAN_MODE   = 4'h8;
  localparam logic [3:0] IR_BIST_START  = 4'h9;
  localparam logic [3:0] IR_BIST_STATUS = 4'hA;
  localparam logic [3:0] IR_CAPTURE     = 4'b0001;

  localparam logic [31:0] IDCODE_VALUE = 32'h1AC7_0001;

  // CONTROLLER STATES
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE    = 4'h1,
    SELECT_DR        = 4'h2,
    CAPTURE_DR       = 4'h3,
    SHIFT_DR         = 4'h4,
    EXIT1_DR         = 4'h5,
    PAUSE_DR         = 4'h6,
    EXIT2_DR         = 4'h7,
    UPDATE_DR        = 4'h8,
    SELECT_IR        = 4'h9,
    CAPTURE_IR       = 4'hA,
    SHIFT_IR         = 4'hB,
    EXIT1_IR         = 4'hC,
    PAUSE_IR         = 4'hD,
    EXIT2_IR         = 4'hE,
    UPDATE_IR        = 4'hF
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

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
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  // The instruction is held as its difference from IDCODE, so that trst_n
  // clears every bit. The library offers no flop with an asynchronous set.
  logic [3:0] ir_shift;
  logic [3:0] instruction_offset;
  logic [3:0] instruction;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_offset <= '0;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction_offset <= '0;
    end else if (state == UPDATE_IR) begin
      instruction_offset <= ir_shift ^ IR_IDCODE;
    end
  end

  assign instruction = instruction_offset ^ IR_IDCODE;

  // INSTRUCTION DECODE
  logic select_idcode;
  logic select_scan_mode;
  logic select_bist_start;
  logic select_bist_status;

  assign select_idcode = instruction == IR_IDCODE;
  assign select_scan_mode = instruction == IR_SCAN_MODE;
  assign select_bist_start = instruction == IR_BIST_START;
  assign select_bist_status = instruction == IR_BIST_STATUS;

  // DATA REGISTERS
  // The status done bit passes one more flop than the pass flags, so a capture
  // that sees done also sees the flags that were set with it.
  logic        status_done_late;
  logic [31:0] idcode_shift;
  logic [7:0]  status_shift;
  logic        scan_shift;
  logic        start_shift;
  logic        bypass_shift;

  always_ff @(posedge tck) begin
    status_done_late <= status_done;
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      idcode_shift <= IDCODE_VALUE;
      status_shift <= {status_refused, status_done_late, status_pass & {6{status_done_late}}};
      scan_shift <= scan_mode;
      start_shift <= bist_select;
      bypass_shift <= 1'b0;
    end else if (state == SHIFT_DR) begin
      idcode_shift <= {tdi, idcode_shift[31:1]};
      status_shift <= {tdi, status_shift[7:1]};
      scan_shift <= tdi;
      start_shift <= tdi;
      bypass_shift <= tdi;
    end
  end

  // TEST SELECTIONS
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      scan_mode <= 1'b0;
      bist_select <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      scan_mode <= 1'b0;
      bist_select <= 1'b0;
    end else if (state == UPDATE_DR) begin
      if (select_scan_mode) begin
        scan_mode <= scan_shift;
      end
      if (select_bist_start) begin
        bist_select <= start_shift;
      end
    end
  end

  // TEST DATA OUT
  logic data_out;

  always_comb begin
    if (select_idcode) begin
      data_out = idcode_shift[0];
    end else if (select_scan_mode) begin
      data_out = scan_shift;
    end else if (select_bist_start) begin
      data_out = start_shift;
    end else if (select_bist_status) begin
      data_out = status_shift[0];
    end else begin
      data_out = bypass_shift;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= (state == SHIFT_IR) ? ir_shift[0] : data_out;
      tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

endmodule
