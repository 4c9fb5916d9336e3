// Sends the seeds of each crossing to the tiles in list order, fetching each flagged
// middle doublet's neighbor words ahead into a four-seed queue. A seed starts when a
// tile has a credit and a free bus, at least max(1, inner, outer) cycles after the
// previous one, so every hit table serves at most one dispatch read a cycle.
// A crossing's dispatch starts in the cycle after its sweep has read the bank, because a
// seed sender reads each hit in the cycle of its beat. A full crossing's 90 seeds of 4x4
// then start on the four-cycle grid, the last 356 cycles after the first, and its bank
// is free 12 cycles later, so about 636 cycles after its first hit word plus the cycles
// in which the builders held the sweep.
module seed_dispatch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // crossing state
  input  logic [1:0]   bank_loaded,
  input  logic [1:0]   read_done,
  input  logic [1:0]   link_done,
  input  logic [1:0]   deadline_reached,
  input  logic [1:0]   bitmap_loaded,
  output logic [1:0]   take_bitmap,
  output logic [1:0]   deadline_pause,
  output logic [1:0]   release_bank,
  output logic [1:0]   dispatch_ended,
  output logic [11:0]  quads_dropped,

  // seeds flagged by the linker
  input  logic         flag_valid,
  input  logic         flag_parity,
  input  logic [6:0]   flag_position,
  input  logic [4:0]   flag_quads,

  // seed fetch from the neighbor lists and the 12 list
  output logic         fetch_req,
  output logic         fetch_pending,
  output logic [7:0]   fetch_addr,
  input  logic         fetch_grant,
  input  logic         fetch_valid,
  input  logic [7:0]   fetch_tag,
  input  logic [31:0]  fetch_inner,
  input  logic [31:0]  fetch_outer,
  input  logic [13:0]  fetch_middle,

  // hit table reads, one per layer a cycle
  output logic [3:0]   read_req,
  output logic [27:0]  read_addr,
  output logic [3:0]   read_bank,
  output logic [11:0]  read_tile,
  input  logic [135:0] hit_data,

  // tiles
  input  logic [7:0]   seed_credit,
  output logic [7:0]   seed_valid,
  output logic [287:0] seed_data,

  // fits issued for the result count
  output logic         fits_valid,
  output logic         fits_parity,
  output logic [4:0]   fits_count
);

  typedef enum logic [1:0] {
    IDLE,
    FETCH,
    SENT,
    DRAIN
  } dispatch_state_t;

  typedef struct packed {
    logic        parity;
    logic [6:0]  position;
    logic [6:0]  middle_inner;
    logic [6:0]  middle_outer;
    logic [31:0] inner;
    logic [31:0] outer;
    logic [2:0]  spacing;
    logic [4:0]  quads;
  } seed_t;

  dispatch_state_t [1:0]  state;
  logic                   turn;
  logic [1:0][127:0]      flags;
  logic [1:0][11:0]       quads_linked;
  logic [1:0][11:0]       quads_sent;
  logic [1:0]             fetch_done;
  logic [1:0]             leave_fetch;
  logic [1:0]             sending;
  logic [1:0]             drain_done;

  // fetch
  logic [127:0]           turn_flags;
  logic                   any_flag;
  logic [6:0]             first_flag;
  logic                   fetch_parity;
  logic [6:0]             fetch_position;
  logic                   fetch_issue;
  logic                   fetch_cancel;
  logic [1:0][1:0]        in_flight;
  logic [2:0]             in_flight_total;
  logic                   arriving_kept;
  seed_t                  arriving;
  logic [2:0]             inner_count;
  logic [2:0]             outer_count;

  // queue
  seed_t [3:0]            queue;
  logic [1:0]             queue_head;
  logic [1:0]             queue_tail;
  logic [2:0]             queue_count;
  logic [1:0][2:0]        queue_parity_count;
  seed_t                  head;
  logic                   head_valid;
  logic                   head_discard;
  logic                   head_start;

  // tiles
  logic [7:0]             credit_in;
  logic [7:0][1:0]        credits;
  logic [7:0]             sender_active;
  logic [7:0]             sender_last;
  logic [7:0]             sender_parity;
  logic [7:0]             sender_read;
  logic [7:0][1:0]        sender_layer;
  logic [7:0][6:0]        sender_addr;
  logic [7:0]             tile_free;
  logic [2:0]             last_tile;
  logic [2:0]             chosen_tile;
  logic                   tile_found;
  logic [7:0]             load;
  logic [2:0]             since_start;
  logic [2:0]             spacing_needed;

  function automatic logic [2:0] count_of(input logic [3:0] mask);
    return 3'(mask[0]) + 3'(mask[1]) + 3'(mask[2]) + 3'(mask[3]);
  endfunction

  // The deadline of a crossing waiting behind a held dispatch stands still as well.
  // Otherwise a long cand_ready stall ends the next crossing's dispatch before it starts.
  logic dispatch_held;

  assign dispatch_held = (state[turn] == IDLE) & bank_loaded[turn] & ~bitmap_loaded[turn];

  // crossing order
  for (genvar p = 0; p < 2; p++) begin : g_crossing
    assign fetch_done[p]  = link_done[p] & (flags[p] == '0) & ~(fetch_pending & (fetch_parity == 1'(p)))
                          & (in_flight[p] == 2'd0);
    assign sending[p]     = (state[p] == FETCH) | (state[p] == SENT);
    assign leave_fetch[p] = (state[p] == FETCH) & (fetch_done[p] | deadline_reached[p]);
    assign drain_done[p]  = (state[p] == DRAIN) & link_done[p] & (in_flight[p] == 2'd0)
                          & (queue_parity_count[p] == 3'd0)
                          & ~(|(sender_active & (sender_parity ~^ {8{1'(p)}})));
    assign take_bitmap[p]    = (state[p] == IDLE) & (turn == 1'(p)) & bank_loaded[p] & read_done[p]
                             & bitmap_loaded[p];
    assign deadline_pause[p] = (state[p] == IDLE) & bank_loaded[p] & dispatch_held;
    assign release_bank[p]   = drain_done[p];
    assign dispatch_ended[p] = drain_done[p];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[p] <= IDLE;
      end else begin
        case (state[p])
          IDLE: begin
            if (take_bitmap[p]) begin
              state[p] <= FETCH;
            end
          end
          FETCH: begin
            if (deadline_reached[p]) begin
              state[p] <= DRAIN;
            end else if (fetch_done[p]) begin
              state[p] <= SENT;
            end
          end
          SENT: begin
            if (deadline_reached[p] || queue_parity_count[p] == 3'd0) begin
              state[p] <= DRAIN;
            end
          end
          default: begin
            if (drain_done[p]) begin
              state[p] <= IDLE;
            end
          end
        endcase
      end
    end

    // flags and quadruplet totals of the crossing
    always_ff @(posedge clk) begin
      if (!rst_n || drain_done[p]) begin
        flags[p]        <= '0;
        quads_linked[p] <= '0;
        quads_sent[p]   <= '0;
      end else begin
        for (int i = 0; i < 128; i++) begin
          if (flag_valid && flag_parity == 1'(p) && flag_position == 7'(i)) begin
            flags[p][i] <= 1'b1;
          end else if (fetch_issue && turn == 1'(p) && first_flag == 7'(i)) begin
            flags[p][i] <= 1'b0;
          end
        end
        if (flag_valid && flag_parity == 1'(p)) begin
          quads_linked[p] <= quads_linked[p] + 12'(flag_quads);
        end
        if (head_start && head.parity == 1'(p)) begin
          quads_sent[p] <= quads_sent[p] + 12'(head.quads);
        end
      end
    end
  end

  // No waiting crossing runs out while the dispatch is held. Lowering DEADLINE below a
  // held count in mid-traffic would also trip this check.
  for (genvar p = 0; p < 2; p++) begin : g_held_check
    assert property (@(posedge clk) disable iff (!rst_n)
      dispatch_held && state[p] == IDLE && bank_loaded[p] && !deadline_reached[p]
      |=> !deadline_reached[p]);
  end

  assign quads_dropped = drain_done[0] ? quads_linked[0] - quads_sent[0]
                       : drain_done[1] ? quads_linked[1] - quads_sent[1]
                       : 12'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 1'b0;
    end else if (leave_fetch[turn]) begin
      turn <= ~turn;
    end
  end

  // lowest flagged position of the fetching crossing, in two levels of eight and sixteen
  assign turn_flags = flags[turn];

  always_comb begin
    logic [15:0] group_any;
    logic [3:0]  group;
    logic [7:0]  bits;
    group_any = '0;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |turn_flags[8*g +: 8];
    end
    group = '0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 4'(g);
      end
    end
    bits = turn_flags[8*group +: 8];
    first_flag = {group, 3'd0};
    for (int b = 7; b >= 0; b--) begin
      if (bits[b]) begin
        first_flag = {group, 3'(b)};
      end
    end
    any_flag = |group_any;
  end

  // fetch request, held until the neighbor lists are free
  assign fetch_issue = (state[turn] == FETCH) & ~deadline_reached[turn] & any_flag
                     & (~fetch_pending | fetch_grant)
                     & ({1'b0, queue_count} + {1'b0, in_flight_total} + 4'(fetch_pending) < 4'd4);
  assign fetch_cancel = fetch_pending & (state[fetch_parity] == DRAIN);
  assign fetch_req    = fetch_pending & ~fetch_cancel;
  assign fetch_addr   = {fetch_parity, fetch_position};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pending <= 1'b0;
    end else if (fetch_issue) begin
      fetch_pending <= 1'b1;
    end else if (fetch_grant || fetch_cancel) begin
      fetch_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_issue) begin
      fetch_parity   <= turn;
      fetch_position <= first_flag;
    end
  end

  assign in_flight_total = 3'(in_flight[0]) + 3'(in_flight[1]);

  for (genvar p = 0; p < 2; p++) begin : g_flight
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_flight[p] <= '0;
      end else begin
        in_flight[p] <= in_flight[p] + 2'(fetch_grant && fetch_parity == 1'(p))
                                     - 2'(fetch_valid && fetch_tag[7] == 1'(p));
      end
    end
  end

  // fetched seed
  assign inner_count = count_of(fetch_inner[31:28]);
  assign outer_count = count_of(fetch_outer[31:28]);

  always_comb begin
    arriving.parity       = fetch_tag[7];
    arriving.position     = fetch_tag[6:0];
    arriving.middle_inner = fetch_middle[6:0];
    arriving.middle_outer = fetch_middle[13:7];
    arriving.inner        = fetch_inner;
    arriving.outer        = fetch_outer;
    arriving.quads        = 5'(inner_count) * 5'(outer_count);
    arriving.spacing      = (inner_count > outer_count) ? inner_count : outer_count;
    if (arriving.spacing == 3'd0) begin
      arriving.spacing = 3'd1;
    end
  end

  assign arriving_kept = fetch_valid & sending[fetch_tag[7]];

  // seed queue
  assign head         = queue[queue_head];
  assign head_valid   = queue_count != 3'd0;
  assign head_discard = head_valid & (state[head.parity] == DRAIN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head         <= '0;
      queue_tail         <= '0;
      queue_count        <= '0;
      queue_parity_count <= '0;
    end else begin
      if (arriving_kept) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (head_start || head_discard) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(arriving_kept) - 3'(head_start | head_discard);
      for (int p = 0; p < 2; p++) begin
        queue_parity_count[p] <= queue_parity_count[p]
                               + 3'(arriving_kept && fetch_tag[7] == 1'(p))
                               - 3'((head_start || head_discard) && head.parity == 1'(p));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arriving_kept) begin
      queue[queue_tail] <= arriving;
    end
  end

  // tile choice, round robin from the tile after the last one used
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= '0;
    end else begin
      credit_in <= seed_credit;
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      tile_free[k] = (credits[k] != 2'd0) & (~sender_active[k] | sender_last[k]);
    end
    tile_found  = 1'b0;
    chosen_tile = '0;
    for (int offset = 8; offset >= 1; offset--) begin
      if (tile_free[3'(last_tile + 3'(offset))]) begin
        tile_found  = 1'b1;
        chosen_tile = 3'(last_tile + 3'(offset));
      end
    end
  end

  assign head_start = head_valid & sending[head.parity] & ~deadline_reached[head.parity]
                    & (since_start >= spacing_needed) & tile_found;

  always_comb begin
    load = '0;
    load[chosen_tile] = head_start;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_tile      <= 3'd7;
      since_start    <= 3'd7;
      spacing_needed <= 3'd1;
      credits        <= {8{2'd2}};
    end else begin
      if (head_start) begin
        last_tile      <= chosen_tile;
        since_start    <= 3'd1;
        spacing_needed <= head.spacing;
      end else if (since_start != 3'd7) begin
        since_start <= since_start + 3'd1;
      end
      for (int k = 0; k < 8; k++) begin
        credits[k] <= credits[k] + 2'(credit_in[k]) - 2'(load[k]);
      end
    end
  end

  assign fits_valid  = head_start;
  assign fits_parity = head.parity;
  assign fits_count  = head.quads;

  // one sender for each tile
  for (genvar k = 0; k < 8; k++) begin : g_sender
    seed_sender u_sender (
      .clk               (clk),
      .rst_n             (rst_n),
      .test_enable       (test_enable),
      .load              (load[k]),
      .load_parity       (head.parity),
      .load_position     (head.position),
      .load_middle_inner (head.middle_inner),
      .load_middle_outer (head.middle_outer),
      .load_inner        (head.inner),
      .load_outer        (head.outer),
      .active            (sender_active[k]),
      .last_beat         (sender_last[k]),
      .parity            (sender_parity[k]),
      .read_req          (sender_read[k]),
      .request_layer     (sender_layer[k]),
      .request_addr      (sender_addr[k]),
      .hit_data          (hit_data),
      .seed_valid        (seed_valid[k]),
      .seed_data         (seed_data[36*k +: 36])
    );
  end

  // reads of all senders, at most one per layer by the spacing rule
  // The layer is a loop constant on the left-hand side. Yosys writes a variable part-select
  // there with a negative start, which Verilator reads as zero.
  always_comb begin
    read_req  = '0;
    read_addr = '0;
    read_bank = '0;
    read_tile = '0;
    for (int layer = 0; layer < 4; layer++) begin
      for (int k = 0; k < 8; k++) begin
        if (sender_read[k] && sender_layer[k] == 2'(layer)) begin
          read_req[layer]         = 1'b1;
          read_addr[7*layer +: 7] = read_addr[7*layer +: 7] | sender_addr[k];
          read_bank[layer]        = read_bank[layer] | sender_parity[k];
          read_tile[3*layer +: 3] = read_tile[3*layer +: 3] | 3'(k);
        end
      end
    end
  end

endmodule
