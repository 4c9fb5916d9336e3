// March C- memory BIST for the 13 SRAMs at the core clock. A start runs only if the pipeline is
// empty, and bist_hold then keeps the pipeline off its streams until the run ends. The eight hit
// tables are tested together, then the three doublet lists, then the two neighbor lists. Reads
// are compared in three registered stages: a reduction of each byte, a fail flag for each memory,
// and the fail mask with the first failure.
module mbist (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,

  input  logic          start_register,
  input  logic          start_tap,
  output logic [31:0]   status,

  // pipeline
  input  logic          core_idle,
  input  logic          load_partial,
  input  logic [1:0]    bank_busy,
  input  logic          cand_pending,
  output logic          bist_hold,

  // memories, ID order
  output logic          mem_select,
  output logic [12:0]   mem_ce,
  output logic          mem_we,
  output logic [7:0]    mem_addr,
  output logic          mem_data,
  input  logic [511:0]  hit_table_rd,
  input  logic [191:0]  doublet_list_rd,
  input  logic [63:0]   neighbor_list_rd
);

  localparam int MEMORIES      = 13;
  localparam int WIDE_MEMORIES = 11;
  localparam int BYTES         = 96;
  localparam int DRAIN_CYCLES  = 4;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN
  } state_t;

  typedef struct packed {
    logic          read;
    logic          expected;
    logic [1:0]    group;
    logic [7:0]    address;
    logic [2:0]    element;
  } tag_t;

  state_t        state;
  logic [2:0]    wait_count;
  logic          start;
  logic          pipeline_empty;
  logic          accept;

  logic [1:0]    group;
  logic [2:0]    element;
  logic [7:0]    index;
  logic          second;
  logic [7:0]    last_index;
  logic          two_ops;
  logic          is_read;
  logic          down;
  logic          last_op;
  logic [7:0]    address;
  logic [12:0]   group_ce;

  tag_t          tag0;
  tag_t          tag1;
  tag_t          tag2;
  logic [7:0]    tag3_address;
  logic [2:0]    tag3_element;

  logic          compare_clk;
  logic [767:0]  rd_all;
  logic [95:0]   byte_any;
  logic [95:0]   byte_all;
  logic [12:0]   any_one;
  logic [12:0]   all_ones;
  logic [12:0]   fail;
  logic [12:0]   group_mask;
  logic [3:0]    first_fail_id;

  logic          done;
  logic          pass;
  logic          running;
  logic          refused;
  logic [12:0]   fail_mask;
  logic          failed;
  logic [3:0]    fail_id;
  logic [7:0]    fail_address;
  logic [2:0]    fail_element;

  function automatic logic [12:0] group_memories(input logic [1:0] number);
    case (number)
      2'd0:    return 13'b0_0000_1111_1111;
      2'd1:    return 13'b0_0111_0000_0000;
      default: return 13'b1_1000_0000_0000;
    endcase
  endfunction

  // Start, run and drain
  // The pipeline's idle flag already counts a word taken in the current cycle, and bist_hold
  // gates its ready outputs without a register in between, so a start is decided at once.
  assign start          = start_register | start_tap;
  assign pipeline_empty = core_idle & !load_partial & !cand_pending & (bank_busy == 2'b00);
  assign accept         = (state == IDLE) & start & pipeline_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      wait_count <= '0;
      running    <= 1'b0;
      refused    <= 1'b0;
      done       <= 1'b0;
      pass       <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state   <= RUN;
            running <= 1'b1;
            refused <= 1'b0;
            done    <= 1'b0;
            pass    <= 1'b0;
          end else if (start) begin
            refused <= 1'b1;
          end
        end

        RUN: begin
          if (start) begin
            refused <= 1'b1;
          end
          if (last_op) begin
            state      <= DRAIN;
            wait_count <= '0;
          end
        end

        default: begin
          if (start) begin
            refused <= 1'b1;
          end
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'(DRAIN_CYCLES)) begin
            state      <= IDLE;
            running    <= 1'b0;
            done       <= 1'b1;
            pass       <= !failed;
          end
        end
      endcase
    end
  end

  // March sequence
  // Elements 0 to 5 are w0, r0w1, r1w0, r0w1 (down), r1w0 (down), r0. Each write writes the
  // element's lowest bit, and each read expects its inverse.
  assign last_index = (group == 2'd0) ? 8'd127 : 8'd255;
  assign two_ops    = (element != 3'd0) & (element != 3'd5);
  assign is_read    = (element == 3'd5) | (two_ops & !second);
  assign down       = (element == 3'd3) | (element == 3'd4);
  assign last_op    = (group == 2'd2) & (element == 3'd5) & (index == last_index);

  // A down element counts the index up and inverts it. Hit tables use the low seven bits.
  assign address[6:0] = index[6:0] ^ {7{down}};
  assign address[7]   = (group != 2'd0) & (index[7] ^ down);

  always_ff @(posedge clk) begin
    if (state != RUN) begin
      group   <= '0;
      element <= '0;
      index   <= '0;
      second  <= 1'b0;
    end else if (two_ops && !second) begin
      second <= 1'b1;
    end else begin
      second <= 1'b0;
      if (index != last_index) begin
        index <= index + 8'd1;
      end else begin
        index <= '0;
        if (element != 3'd5) begin
          element <= element + 3'd1;
        end else begin
          element <= '0;
          group   <= group + 2'd1;
        end
      end
    end
  end

  assign group_ce = group_memories(group);

  // SRAM inputs, registered
  assign bist_hold  = running;
  assign mem_select = running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce   <= '0;
      mem_we   <= 1'b0;
      mem_addr <= '0;
      mem_data <= 1'b0;
      tag0     <= '0;
    end else if (state == RUN) begin
      mem_ce        <= group_ce;
      mem_we        <= !is_read;
      mem_addr      <= address;
      mem_data      <= element[0];
      tag0.read     <= is_read;
      tag0.expected <= !element[0];
      tag0.group    <= group;
      tag0.address  <= address;
      tag0.element  <= element;
    end else begin
      mem_ce    <= '0;
      mem_we    <= 1'b0;
      tag0.read <= 1'b0;
    end
  end

  // Tags follow the read through the macro and the compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag1         <= '0;
      tag2         <= '0;
      tag3_address <= '0;
      tag3_element <= '0;
    end else begin
      tag1         <= tag0;
      tag2         <= tag1;
      tag3_address <= tag2.address;
      tag3_element <= tag2.element;
    end
  end

  // Compare, stage 1: any one and all ones in each byte
  // Only these flops see the SRAM outputs, so their clock runs only while BIST drives the memories.
  clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (mem_select),
    .test_enable (test_enable),
    .clk_gated   (compare_clk)
  );

  assign rd_all = {neighbor_list_rd, doublet_list_rd, hit_table_rd};

  always_ff @(posedge compare_clk) begin
    for (int b = 0; b < BYTES; b++) begin
      byte_any[b] <= |rd_all[8*b +: 8];
      byte_all[b] <= &rd_all[8*b +: 8];
    end
  end

  // Compare, stage 2: one flag for each memory of the group read
  assign group_mask = group_memories(tag2.group);

  // IDs 0 to 10 are 64 bits wide and 11 and 12 are 32 bits wide.
  always_comb begin
    for (int m = 0; m < WIDE_MEMORIES; m++) begin
      any_one[m]  = |byte_any[8*m +: 8];
      all_ones[m] = &byte_all[8*m +: 8];
    end
    for (int m = WIDE_MEMORIES; m < MEMORIES; m++) begin
      any_one[m]  = |byte_any[8*WIDE_MEMORIES + 4*(m-WIDE_MEMORIES) +: 4];
      all_ones[m] = &byte_all[8*WIDE_MEMORIES + 4*(m-WIDE_MEMORIES) +: 4];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
    end else begin
      fail <= {MEMORIES{tag2.read}} & group_mask & (tag2.expected ? ~all_ones : any_one);
    end
  end

  // Compare, stage 3: fail mask and first failure
  // Memories that fail in the same cycle are reported by the lowest ID.
  always_comb begin
    first_fail_id = '0;
    for (int m = MEMORIES - 1; m >= 0; m--) begin
      if (fail[m]) begin
        first_fail_id = 4'(m);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_mask    <= '0;
      failed       <= 1'b0;
      fail_id      <= '0;
      fail_address <= '0;
      fail_element <= '0;
    end else if (accept) begin
      fail_mask    <= '0;
      failed       <= 1'b0;
      fail_id      <= '0;
      fail_address <= '0;
      fail_element <= '0;
    end else if (|fail) begin
      fail_mask <= fail_mask | fail;
      failed    <= 1'b1;
      if (!failed) begin
        fail_id      <= first_fail_id;
        fail_address <= tag3_address;
        fail_element <= tag3_element;
      end
    end
  end

  assign status = {fail_element, fail_address, fail_id, fail_mask, refused, running, pass, done};

endmodule
