// IEEE 1149.1 TAP with a 4-bit instruction register and no boundary register. It holds
// test_mode, requests BIST starts from the core by a handshake, and keeps a copy of the BIST
// status word that a second handshake refreshes continuously, so that Capture-DR always loads a
// stable word. Its flops reset asynchronously and are not scanned.
module jtag_tap (
  input  logic          tck,
  input  logic          trst_n,
  input  logic          tms,
  input  logic          tdi,
  output logic          tdo,
  output logic          tdo_en,

  output logic          test_mode,

  output logic          bist_req,
  input  logic          bist_ack,
  input  logic          core_in_reset,
  output logic          status_req,
  input  logic          status_ack,
  input  logic [31:0]   status_word
);

  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR        = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR        = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_TEST_IDLE    = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } state_t;

  localparam logic [3:0]  IDCODE      = 4'b0001;
  localparam logic [3:0]  SCAN_MODE   = 4'b1000;
  localparam logic [3:0]  BIST_CTRL   = 4'b1001;
  localparam logic [3:0]  BIST_STATUS = 4'b1010;
  localparam logic [31:0] ID_VALUE    = 32'h2047_1001;

  state_t        state;
  state_t        next_state;
  logic [3:0]    instruction;
  logic [3:0]    ir_shift;
  logic [31:0]   dr_shift;
  logic          dr_bit;
  logic          long_dr;
  logic          bist_pending;
  logic          bist_pending_next;
  logic          bist_set;
  logic [31:0]   status_copy;
  logic [1:0]    status_req_before;
  logic          status_settled;

  logic          bist_ack_sync;
  logic          status_ack_sync;
  logic          core_reset_sync;

  // Synchronizers
  // The status handshake runs for as long as TCK does, so an unknown value caught in it at power-up
  // would circulate forever in a four-state simulation. The TAP reset clears these stages.
  sync_2ff_async #(
    .WIDTH (3)
  ) u_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     ({core_in_reset, status_ack, bist_ack}),
    .q     ({core_reset_sync, status_ack_sync, bist_ack_sync})
  );

  // TAP controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // Instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift    <= IDCODE;
      instruction <= IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IDCODE;
        CAPTURE_IR:       ir_shift    <= 4'b0001;
        SHIFT_IR:         ir_shift    <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        instruction <= ir_shift;
        default:          ;
      endcase
    end
  end

  // Data registers
  // IDCODE and BIST_STATUS share the 32-bit register, every other instruction the 1-bit one.
  assign long_dr = (instruction == IDCODE) | (instruction == BIST_STATUS);

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
      dr_bit   <= 1'b0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= (instruction == BIST_STATUS) ? status_copy : ID_VALUE;
      case (instruction)
        SCAN_MODE: dr_bit <= test_mode;
        BIST_CTRL: dr_bit <= bist_pending;
        default:   dr_bit <= 1'b0;
      endcase
    end else if (state == SHIFT_DR) begin
      dr_shift <= {tdi, dr_shift[31:1]};
      dr_bit   <= tdi;
    end
  end

  // test_mode
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      test_mode <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      test_mode <= 1'b0;
    end else if (state == UPDATE_DR && instruction == SCAN_MODE) begin
      test_mode <= dr_bit;
    end
  end

  // BIST start request
  // A request stays pending until the core acknowledges it. A core reset withdraws it, and the
  // core keeps its reset flag up until it has seen the request low.
  assign bist_set          = (state == UPDATE_DR) & (instruction == BIST_CTRL) & dr_bit;
  assign bist_pending_next = !core_reset_sync & (state != TEST_LOGIC_RESET)
                           & ((bist_pending & !(bist_req & bist_ack_sync)) | bist_set);

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_pending <= 1'b0;
      bist_req     <= 1'b0;
    end else begin
      bist_pending <= bist_pending_next;
      bist_req     <= bist_pending_next & !bist_ack_sync;
    end
  end

  // BIST status copy
  // The synchronized acknowledge shows the core's answer from two edges back. It is acted on only
  // once the request has held its level for those two edges, so that a stray transition of the
  // acknowledge, from a scan shift for example, cannot leave the loop taking copies on an
  // acknowledge older than its request.
  assign status_settled = (status_req_before == {2{status_req}});

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_req        <= 1'b0;
      status_req_before <= '0;
      status_copy       <= '0;
    end else begin
      status_req_before <= {status_req_before[0], status_req};
      if (status_settled) begin
        status_req <= !status_ack_sync;
      end
      if (status_settled && status_req && status_ack_sync) begin
        status_copy <= status_word;
      end
    end
  end

  // TDO on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo    <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo    <= (state == SHIFT_IR) ? ir_shift[0] : (long_dr ? dr_shift[0] : dr_bit);
      tdo_en <= (state == SHIFT_IR) | (state == SHIFT_DR);
    end
  end

endmodule
