// Links each middle doublet, taken from the 12 builder as it is written, to the 01 and
// 23 doublets of its two hits. Both lists are followed once, in order, from the
// builder's own write while the linker keeps up and by list reads when it has fallen
// behind; groups go to an inner window (current layer-1 hit) or to eight outer slots
// (last eight layer-2 hits, by index modulo eight). Each middle doublet is linked in one
// cycle, its neighbor words are written in the next, and while a seed fetch waits
// every other cycle is left free on the neighbor lists.
module ca_linker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        parity,
  input  logic [11:0] cfg_slope_tol,

  // middle doublets as the 12 builder writes them
  input  logic        middle_valid,
  input  logic [6:0]  middle_position,
  input  logic [6:0]  middle_inner,
  input  logic [6:0]  middle_outer,
  input  logic [11:0] middle_slope,
  input  logic [15:0] middle_lengths,
  input  logic        middle_waiting,
  input  logic [7:0]  middle_waiting_length,
  output logic        middle_room,
  output logic        inner_room,
  output logic        outer_room,

  // list 01: builder writes and linker reads
  input  logic [7:0]  inner_written,
  input  logic        inner_write,
  input  logic [25:0] inner_write_data,
  output logic        inner_req,
  output logic [7:0]  inner_addr,
  input  logic        inner_grant,
  input  logic        inner_valid,
  input  logic [25:0] inner_data,

  // list 23: builder writes and linker reads
  input  logic [7:0]  outer_written,
  input  logic        outer_write,
  input  logic [25:0] outer_write_data,
  output logic        outer_req,
  output logic [7:0]  outer_addr,
  input  logic        outer_grant,
  input  logic        outer_valid,
  input  logic [25:0] outer_data,

  // neighbor words, both lists in the same cycle
  input  logic        fetch_waiting,
  output logic        neighbor_write,
  output logic [7:0]  neighbor_addr,
  output logic [31:0] neighbor_in,
  output logic [31:0] neighbor_out,

  // state-3 middle doublets
  output logic        seed_valid,
  output logic [6:0]  seed_position,
  output logic [4:0]  seed_quads,

  output logic        idle
);

  typedef struct packed {
    logic [6:0]  position;
    logic [6:0]  inner;
    logic [6:0]  outer;
    logic [11:0] slope;
    logic [7:0]  inner_length;
    logic [7:0]  outer_length;
  } middle_t;

  typedef struct packed {
    logic [6:0]  index;
    logic [11:0] slope;
  } neighbor_t;

  localparam int MIDDLE_DEPTH = 8;

  // middle doublet queue, entry 0 is the head
  middle_t [MIDDLE_DEPTH-1:0] middle_queue;
  logic [3:0]                 middle_count;
  middle_t                    head;
  logic                       head_valid;

  // entry queues
  logic                       inner_pop;
  logic                       inner_load;
  logic [2:0]                 unused_inner_group;
  logic [6:0]                 inner_key;
  neighbor_t [3:0]            inner_entries;
  logic [7:0]                 inner_used;
  logic [7:0]                 inner_bound;
  logic [7:0]                 outer_bound;
  logic                       inner_fifo_idle;
  logic                       outer_pop;
  logic                       outer_load;
  logic                       outer_final;
  logic                       outer_take;
  logic [2:0]                 outer_size;
  logic                       inner_final;
  logic [2:0]                 outer_group;
  logic [6:0]                 outer_key;
  neighbor_t [3:0]            outer_entries;
  logic [7:0]                 outer_used;
  logic                       outer_continue;
  logic                       outer_fifo_idle;

  // inner window and outer slots
  logic                       window_valid;
  logic [6:0]                 window_hit;
  logic [2:0]                 window_count;
  neighbor_t [3:0]            window;
  logic [7:0]                 slot_valid;
  logic [7:0][6:0]            slot_hit;
  logic [7:0][2:0]            slot_count;
  neighbor_t [7:0][3:0]       slot;

  // link and pack stages
  logic                       window_current;
  logic                       inner_ready;
  logic                       outer_ready;
  logic                       link;
  logic [3:0]                 inner_match;
  logic [3:0]                 outer_match;
  logic [3:0][6:0]            inner_index;
  logic [3:0][6:0]            outer_index;
  logic                       inner_bypass;
  logic                       outer_bypass;
  logic [2:0]                 inner_lead_count;
  logic [3:0]                 inner_lead_mask;
  logic [2:0]                 outer_lead_count;
  logic [3:0]                 outer_lead_mask;
  logic [7:0]                 inner_missing;
  logic [7:0]                 outer_missing;
  logic [3:0]                 inner_near_queue;
  logic [3:0]                 inner_near_window;
  logic [3:0]                 outer_near_queue;
  logic [3:0]                 outer_near_slot;
  logic                       pack_valid;
  logic [6:0]                 pack_position;
  logic [3:0]                 pack_inner_match;
  logic [3:0]                 pack_outer_match;
  logic [3:0][6:0]            pack_inner_index;
  logic [3:0][6:0]            pack_outer_index;
  logic [2:0]                 inner_total;
  logic [2:0]                 outer_total;

  function automatic logic slope_near(input logic [11:0] a, input logic [11:0] b,
                                      input logic [11:0] tolerance);
    logic signed [13:0] difference;
    difference = 14'(signed'(a)) - 14'(signed'(b));
    return (difference <= signed'({2'b0, tolerance})) && (difference >= -signed'({2'b0, tolerance}));
  endfunction

  // middle doublet queue
  assign head        = middle_queue[0];
  assign head_valid  = middle_count != 4'd0;
  assign middle_room = middle_count < 4'(MIDDLE_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      middle_count <= '0;
    end else begin
      middle_count <= middle_count + 4'(middle_valid) - 4'(link);
    end
  end

  always_ff @(posedge clk) begin
    if (link) begin
      for (int i = 0; i < MIDDLE_DEPTH - 1; i++) begin
        middle_queue[i] <= middle_queue[i+1];
      end
    end
    if (middle_valid) begin
      middle_queue[link ? middle_count - 4'd1 : middle_count] <= '{middle_position, middle_inner,
                                                                   middle_outer, middle_slope,
                                                                   middle_lengths[15:8],
                                                                   middle_lengths[7:0]};
    end
  end

  // Entries below the bound are from sweep steps up to the oldest middle doublet not
  // yet linked. With none pending anywhere, every written group is older than the next
  // middle doublet, so the inner groups can be dropped and the outer slots filled. While
  // a middle doublet waits for its list-12 write, its inner group may already be queued,
  // so the inner bound stays at the entries used, however long the wait. The bounds are
  // registered to keep them off the queue paths. A bound one cycle old is never beyond
  // the present one, but it can lie below used, which the follower takes as no room.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      inner_bound <= '0;
      outer_bound <= '0;
    end else if (head_valid) begin
      inner_bound <= head.inner_length;
      outer_bound <= head.outer_length;
    end else if (middle_waiting) begin
      inner_bound <= inner_used;
      outer_bound <= middle_waiting_length;
    end else begin
      inner_bound <= inner_written;
      outer_bound <= outer_written;
    end
  end

  // list 01 entries, grouped by their layer-1 hit
  list_follower u_inner_follower (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .parity       (parity),
    .key_outer    (1'b1),
    .written      (inner_written),
    .write        (inner_write),
    .write_data   (inner_write_data),
    .read_req     (inner_req),
    .read_addr    (inner_addr),
    .read_grant   (inner_grant),
    .read_valid   (inner_valid),
    .read_data    (inner_data),
    .bound        (inner_bound),
    .pop          (inner_pop),
    .pop_lead     (inner_final),
    .group_ready  (inner_load),
    .group_size   (unused_inner_group),
    .group_key    (inner_key),
    .group        (inner_entries),
    .used         (inner_used),
    .lead_count   (inner_lead_count),
    .lead_mask    (inner_lead_mask),
    .room         (inner_room),
    .idle         (inner_fifo_idle)
  );

  // list 23 entries, grouped by their layer-2 hit
  list_follower u_outer_follower (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .parity       (parity),
    .key_outer    (1'b0),
    .written      (outer_written),
    .write        (outer_write),
    .write_data   (outer_write_data),
    .read_req     (outer_req),
    .read_addr    (outer_addr),
    .read_grant   (outer_grant),
    .read_valid   (outer_valid),
    .read_data    (outer_data),
    .bound        (outer_bound),
    .pop          (outer_pop),
    .pop_lead     (outer_final),
    .group_ready  (outer_load),
    .group_size   (outer_group),
    .group_key    (outer_key),
    .group        (outer_entries),
    .used         (outer_used),
    .lead_count   (outer_lead_count),
    .lead_mask    (outer_lead_mask),
    .room         (outer_room),
    .idle         (outer_fifo_idle)
  );

  // Inner window. The head's own group is the last one below its bound, and it is
  // linked straight from the entry queue in the cycle it leaves, so a new layer-1 hit
  // costs no extra cycle. The ready terms compare the entries still missing with the
  // leading run of the queue, both from registers, so the link decision stays short.
  assign window_current = window_valid & (window_hit == head.inner);
  assign inner_missing  = head.inner_length - inner_used;
  assign inner_bypass   = ~window_current & (inner_key == head.inner) & (inner_lead_count != 3'd0);
  assign inner_final    = head_valid & inner_bypass & (inner_missing == 8'(inner_lead_count));
  assign inner_ready    = (inner_missing == 8'd0) | inner_final;
  assign inner_pop      = ~inner_final & (~head_valid | ~window_current) & inner_load
                        & ~(head_valid & (inner_key == head.inner));

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      window_valid <= 1'b0;
    end else if (inner_final || (head_valid && !window_current && inner_missing == 8'd0)) begin
      window_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (inner_final) begin
      window_hit   <= head.inner;
      window_count <= inner_lead_count;
      window       <= inner_entries;
    end else if (head_valid && !window_current && inner_missing == 8'd0) begin
      window_hit   <= head.inner;
      window_count <= '0;
    end
  end

  // outer slots: a group replaces the slot of its layer-2 hit, or extends it when the
  // first part of the same group arrived while nothing was pending
  assign outer_pop      = outer_load & ~outer_final;
  assign outer_continue = slot_valid[outer_key[2:0]] & (slot_hit[outer_key[2:0]] == outer_key);
  assign outer_missing  = head.outer_length - outer_used;
  assign outer_final    = head_valid & (outer_lead_count != 3'd0) & (outer_missing == 8'(outer_lead_count));
  assign outer_take     = outer_final | outer_load;
  assign outer_bypass   = (outer_key == head.outer) & ~outer_continue & (outer_lead_count != 3'd0);
  assign outer_ready    = (outer_missing == 8'd0) | (outer_final & ~(outer_continue & (outer_key == head.outer)));

  assign outer_size = outer_final ? outer_lead_count : outer_group;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      slot_valid <= '0;
    end else if (outer_take) begin
      slot_valid[outer_key[2:0]] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (outer_take && outer_continue) begin
      slot_count[outer_key[2:0]] <= slot_count[outer_key[2:0]] + outer_size;
      for (int i = 0; i < 4; i++) begin
        if (3'(i) >= slot_count[outer_key[2:0]]) begin
          slot[outer_key[2:0]][i] <= outer_entries[2'(3'(i) - slot_count[outer_key[2:0]])];
        end
      end
    end else if (outer_take) begin
      slot_hit[outer_key[2:0]]   <= outer_key;
      slot_count[outer_key[2:0]] <= outer_size;
      slot[outer_key[2:0]]       <= outer_entries;
    end
  end

  // link: slope compares and state in one cycle
  assign link = head_valid & inner_ready & outer_ready & ~(pack_valid & fetch_waiting);

  // slope compares of both sources side by side, then the choice
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      inner_near_queue[i]  = slope_near(inner_entries[i].slope, head.slope, cfg_slope_tol);
      inner_near_window[i] = slope_near(window[i].slope, head.slope, cfg_slope_tol);
      outer_near_queue[i]  = slope_near(outer_entries[i].slope, head.slope, cfg_slope_tol);
      outer_near_slot[i]   = slope_near(slot[head.outer[2:0]][i].slope, head.slope, cfg_slope_tol);
    end
  end

  always_comb begin
    logic       slot_current;
    logic [2:0] select;
    select       = head.outer[2:0];
    slot_current = slot_valid[select] & (slot_hit[select] == head.outer);
    for (int i = 0; i < 4; i++) begin
      if (inner_bypass) begin
        inner_match[i] = inner_lead_mask[i] & inner_near_queue[i];
        inner_index[i] = inner_entries[i].index;
      end else begin
        inner_match[i] = window_current & (3'(i) < window_count) & inner_near_window[i];
        inner_index[i] = window[i].index;
      end
      if (outer_bypass) begin
        outer_match[i] = outer_lead_mask[i] & outer_near_queue[i];
        outer_index[i] = outer_entries[i].index;
      end else begin
        outer_match[i] = slot_current & (3'(i) < slot_count[select]) & outer_near_slot[i];
        outer_index[i] = slot[select][i].index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      pack_valid <= 1'b0;
    end else begin
      pack_valid <= link;
    end
  end

  always_ff @(posedge clk) begin
    if (link) begin
      pack_position    <= head.position;
      pack_inner_match <= inner_match;
      pack_outer_match <= outer_match;
      pack_inner_index <= inner_index;
      pack_outer_index <= outer_index;
    end
  end

  // pack neighbors from slot 0 in list order
  // Slots are loop constants on the left-hand side. Yosys writes a variable part-select
  // there with a negative start, which Verilator reads as zero.
  always_comb begin
    neighbor_in  = '0;
    neighbor_out = '0;
    inner_total  = '0;
    outer_total  = '0;
    for (int i = 0; i < 4; i++) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (pack_inner_match[i] && inner_total == 3'(slot)) begin
          neighbor_in[7*slot +: 7] = pack_inner_index[i];
        end
        if (pack_outer_match[i] && outer_total == 3'(slot)) begin
          neighbor_out[7*slot +: 7] = pack_outer_index[i];
        end
      end
      inner_total = inner_total + 3'(pack_inner_match[i]);
      outer_total = outer_total + 3'(pack_outer_match[i]);
    end
    neighbor_in[31:28]  = 4'((5'd1 << inner_total) - 5'd1);
    neighbor_out[31:28] = 4'((5'd1 << outer_total) - 5'd1);
  end

  assign neighbor_write = pack_valid;
  assign neighbor_addr  = {parity, pack_position};
  assign seed_valid     = pack_valid & (inner_total != 3'd0) & (outer_total != 3'd0);
  assign seed_position  = pack_position;
  assign seed_quads     = 5'(inner_total) * 5'(outer_total);

  assign idle = ~head_valid & ~pack_valid & inner_fifo_idle & outer_fifo_idle;

  // no group is dropped while a middle doublet of its hit waits, and none past the head
  assert property (@(posedge clk) disable iff (!rst_n)
    inner_pop |-> !(middle_waiting && inner_key == middle_inner));

  assert property (@(posedge clk) disable iff (!rst_n)
    head_valid |-> (inner_used <= head.inner_length) && (outer_used <= head.outer_length));

endmodule
