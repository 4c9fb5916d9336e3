`timescale 1ns/1ps
// IEEE 1149.1 master for the testbench, with a TAP state follower that checks jtag_tdo_en
module jtag_master (
  input  logic tck,
  output logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo,
  input  logic tdo_en
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state = TEST_LOGIC_RESET;
  tap_state_t state_at_fall = TEST_LOGIC_RESET;
  logic following = 1'b0;
  logic fall_seen = 1'b0;
  int errors = 0;
  int enable_checks = 0;
  event update_dr_entered;

  initial begin
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
  end

  function automatic tap_state_t next_state(tap_state_t current, logic mode);
    case (current)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return mode ? UPDATE_IR : SHIFT_IR;
      default:          return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // State follower
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state = TEST_LOGIC_RESET;
      following = 1'b1;
      fall_seen = 1'b0;
    end else begin
      state = next_state(state, tms);
      if (state == UPDATE_DR) begin
        -> update_dr_entered;
      end
    end
  end

  // The TAP launches tdo_en on the falling edge, so we compare it at the next rising edge
  // with the state that the TAP was in at that falling edge.
  always @(negedge tck) begin
    state_at_fall = state;
    fall_seen = following && trst_n;
  end

  always @(posedge tck) begin
    if (fall_seen && trst_n) begin
      enable_checks++;
      if (tdo_en !== (state_at_fall == SHIFT_DR || state_at_fall == SHIFT_IR)) begin
        errors++;
        if (errors <= 20) begin
          $display("BENCH FAIL at %0.3f ns: jtag_tdo_en is %b in TAP state %s", $realtime, tdo_en,
                   state_at_fall.name());
        end
      end
    end
  end

  // One TCK cycle
  task automatic step(input logic mode, input logic data, output logic sampled);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  task automatic move(input logic mode);
    logic unused;
    step(mode, 1'b0, unused);
  endtask

  task automatic pulse_trst(input int cycles);
    @(negedge tck);
    trst_n = 1'b0;
    tms = 1'b1;
    repeat (cycles) @(negedge tck);
    trst_n = 1'b1;
    tms = 1'b0;
  endtask

  task automatic reset_by_tms();
    repeat (5) move(1'b1);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) move(1'b0);
  endtask

  // Shift from Run-Test/Idle or Test-Logic-Reset back to Run-Test/Idle
  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic bit_out;
    if (state == TEST_LOGIC_RESET) begin
      move(1'b0);
    end
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, code[i], bit_out);
      captured[i] = bit_out;
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic scan_bits(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic bit_out;
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
  endtask

  task automatic shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    if (state == TEST_LOGIC_RESET) begin
      move(1'b0);
    end
    move(1'b1);
    move(1'b0);
    move(1'b0);
    scan_bits(length, data_in, data_out);
    move(1'b1);
    move(1'b0);
  endtask

  // Two DR scans with Update-DR going straight on to Select-DR, so the second capture comes
  // three TCK edges after the first update
  task automatic shift_dr_pair(input int length, input logic [63:0] first_in, input logic [63:0] second_in,
                               output logic [63:0] first_out, output logic [63:0] second_out);
    if (state == TEST_LOGIC_RESET) begin
      move(1'b0);
    end
    move(1'b1);
    move(1'b0);
    move(1'b0);
    scan_bits(length, first_in, first_out);
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    scan_bits(length, second_in, second_out);
    move(1'b1);
    move(1'b0);
  endtask

endmodule
