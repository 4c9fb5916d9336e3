// Pairs each trigger hit with the eight most recent hits of the adjacent layer. The
// window takes the step's own hit before the compare, the first four matches from
// oldest to newest form the group, and the group is written to the list half of the
// crossing through a queue of DEPTH entries. A queue without room for four holds the
// sweep and all three builders, which move in lockstep. The window, the compare and
// group registers and each queue entry sit behind clock gates instead of hold
// multiplexers.
module doublet_builder #(
  parameter bit TRIGGER_INNER = 1'b1,
  parameter bit LINKED        = 1'b0,
  parameter int DEPTH         = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start,
  input  logic        parity,
  input  logic [15:0] cfg_phi_win,
  input  logic [15:0] cfg_zmin,
  input  logic [15:0] cfg_zmax,

  // sweep hits
  input  logic        hold,
  output logic        stall,
  input  logic        window_valid,
  input  logic [6:0]  window_index,
  input  logic [15:0] window_phi,
  input  logic [17:0] window_z,
  input  logic        trigger_valid,
  input  logic [6:0]  trigger_index,
  input  logic [15:0] trigger_phi,
  input  logic [17:0] trigger_z,

  // list positions after this step, for the linker
  output logic [7:0]  count_after,
  input  logic [15:0] attach,

  // list write
  input  logic        out_room,
  input  logic        write_certain,
  output logic        write_req,
  output logic [7:0]  write_addr,
  output logic [63:0] write_data,
  input  logic        write_grant,
  output logic [7:0]  written_count,

  // written doublet and its attachment
  output logic [6:0]  doublet_inner,
  output logic [6:0]  doublet_outer,
  output logic [11:0] doublet_slope,
  output logic [15:0] doublet_attach,

  // drops and state
  output logic [2:0]  group_drop,
  output logic [2:0]  list_drop,
  output logic        idle
);

  typedef struct packed {
    logic [6:0]  index;
    logic [15:0] phi;
    logic [17:0] z;
  } hit_t;

  typedef struct packed {
    logic [6:0]  index;
    logic [11:0] phi_slope;
    logic [11:0] z_slope;
  } compared_t;

  typedef struct packed {
    logic [6:0]  inner;
    logic [6:0]  outer;
    logic [11:0] phi_slope;
    logic [11:0] z_slope;
  } doublet_t;

  // window, index 0 newest
  hit_t [7:0]           window;
  logic [7:0]           window_full;

  // compare stage
  logic                 compare_valid;
  hit_t                 trigger;
  logic [7:0]           match;
  compared_t [7:0]      compared;
  logic [7:0][75:0]     unused_sums;

  // group stage
  logic                 group_valid;
  logic [6:0]           group_trigger;
  logic [7:0]           group_match;
  compared_t [7:0]      group_entry;
  logic [3:0]           match_count;
  logic [2:0]           group_size;
  logic [7:0]           list_room;
  logic [2:0]           kept;
  doublet_t [3:0]       group;

  // queue
  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);
  localparam int SUM_WIDTH     = POINTER_WIDTH + 1;
  localparam bit WRAPS         = DEPTH == (1 << POINTER_WIDTH);

  doublet_t [DEPTH-1:0]     queue;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] write_next;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   queue_count;
  logic [7:0]               count;

  function automatic logic [11:0] clamp12(input logic signed [18:0] value);
    if (value > 19'sd2047) begin
      return 12'h7FF;
    end else if (value < -19'sd2048) begin
      return 12'h800;
    end else begin
      return value[11:0];
    end
  endfunction

  // window and trigger
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      window_full   <= '0;
      compare_valid <= 1'b0;
    end else if (!hold) begin
      if (window_valid) begin
        window_full <= {window_full[6:0], 1'b1};
      end
      compare_valid <= trigger_valid;
    end
  end

  logic window_clock;
  logic step_clock;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (!hold && window_valid),
    .test_enable (test_enable),
    .clk_gated   (window_clock)
  );

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (!hold),
    .test_enable (test_enable),
    .clk_gated   (step_clock)
  );

  always_ff @(posedge window_clock) begin
    window[7:1] <= window[6:0];
    window[0]   <= '{window_index, window_phi, window_z};
  end

  always_ff @(posedge step_clock) begin
    trigger <= '{trigger_index, trigger_phi, trigger_z};
  end

  // Compare. Each window bound is the sign of one three-term sum, which maps onto a
  // carry-save stage and a single carry chain instead of a subtract and a compare.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic signed [19:0] outer_phi;
      logic signed [19:0] inner_phi;
      logic signed [19:0] outer_z;
      logic signed [19:0] inner_z;
      logic signed [19:0] window_phi_sum;
      logic signed [19:0] below_phi_sum;
      logic signed [19:0] above_z_sum;
      logic signed [19:0] below_z_sum;
      logic signed [18:0] dphi;
      logic signed [18:0] dz;
      if (TRIGGER_INNER) begin
        outer_phi = signed'({4'b0, window[i].phi});
        inner_phi = signed'({4'b0, trigger.phi});
        outer_z   = 20'(signed'(window[i].z));
        inner_z   = 20'(signed'(trigger.z));
      end else begin
        outer_phi = signed'({4'b0, trigger.phi});
        inner_phi = signed'({4'b0, window[i].phi});
        outer_z   = 20'(signed'(trigger.z));
        inner_z   = 20'(signed'(window[i].z));
      end
      window_phi_sum = signed'({4'b0, cfg_phi_win}) + inner_phi - outer_phi;
      below_phi_sum  = signed'({4'b0, cfg_phi_win}) + outer_phi - inner_phi;
      above_z_sum    = outer_z - inner_z - 20'(signed'(cfg_zmin));
      below_z_sum    = 20'(signed'(cfg_zmax)) - outer_z + inner_z;
      match[i] = window_full[i] & ~window_phi_sum[19] & ~below_phi_sum[19]
               & ~above_z_sum[19] & ~below_z_sum[19];
      unused_sums[i] = {window_phi_sum[18:0], below_phi_sum[18:0], above_z_sum[18:0], below_z_sum[18:0]};
      dphi = 19'(outer_phi - inner_phi);
      dz   = 19'(outer_z - inner_z);
      compared[i].index     = window[i].index;
      compared[i].phi_slope = clamp12(dphi);
      compared[i].z_slope   = clamp12(dz);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      group_valid <= 1'b0;
    end else if (!hold) begin
      group_valid <= compare_valid;
    end
  end

  always_ff @(posedge step_clock) begin
    group_trigger <= trigger.index;
    group_match   <= match;
    group_entry   <= compared;
  end

  // first four matches, oldest first; each entry's rank is the count of older matches
  always_comb begin
    logic [7:0][3:0] rank;
    for (int i = 0; i < 8; i++) begin
      rank[i] = '0;
      for (int j = i + 1; j < 8; j++) begin
        rank[i] = rank[i] + 4'(group_match[j]);
      end
    end
    group = '0;
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 8; i++) begin
        if (group_match[i] && rank[i] == 4'(s)) begin
          group[s].inner     = group[s].inner | (TRIGGER_INNER ? group_trigger : group_entry[i].index);
          group[s].outer     = group[s].outer | (TRIGGER_INNER ? group_entry[i].index : group_trigger);
          group[s].phi_slope = group[s].phi_slope | group_entry[i].phi_slope;
          group[s].z_slope   = group[s].z_slope | group_entry[i].z_slope;
        end
      end
    end
    match_count = rank[0] + 4'(group_match[0]);
  end

  assign group_size  = group_valid ? ((match_count > 4'd4) ? 3'd4 : match_count[2:0]) : 3'd0;
  assign list_room   = 8'd128 - count;
  assign kept        = (list_room < 8'(group_size)) ? list_room[2:0] : group_size;
  assign count_after = count + 8'(kept);
  // A group with any match waits while the queue could not take four, so the stall
  // does not wait for the group size and the list room. While the write is certain
  // to be granted, the entry that leaves in the same cycle counts as free.
  assign stall = group_valid & (|group_match)
               & (queue_count > (write_certain ? COUNT_WIDTH'(DEPTH - 3) : COUNT_WIDTH'(DEPTH - 4)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_drop <= '0;
      list_drop  <= '0;
    end else begin
      group_drop <= (!hold && group_valid && match_count > 4'd4) ? 3'(match_count - 4'd4) : 3'd0;
      list_drop  <= hold ? 3'd0 : group_size - kept;
    end
  end

  // queue, four in and one out
  assign write_req  = (queue_count != '0) & out_room;
  assign write_addr = {parity, written_count[6:0]};
  assign write_data = {26'd0, queue[read_pointer].z_slope, queue[read_pointer].phi_slope,
                       queue[read_pointer].outer, queue[read_pointer].inner};

  assign doublet_inner = queue[read_pointer].inner;
  assign doublet_outer = queue[read_pointer].outer;
  assign doublet_slope = queue[read_pointer].phi_slope;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
      count         <= '0;
      written_count <= '0;
    end else begin
      if (!hold) begin
        write_pointer <= write_next;
        count         <= count_after;
      end
      if (write_grant) begin
        read_pointer  <= (!WRAPS && read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + POINTER_WIDTH'(1);
        written_count <= written_count + 8'd1;
      end
      queue_count <= queue_count + (hold ? '0 : COUNT_WIDTH'(kept)) - COUNT_WIDTH'(write_grant);
    end
  end

  always_comb begin
    logic [SUM_WIDTH-1:0] sum;
    sum = {1'b0, write_pointer} + SUM_WIDTH'(kept);
    if (!WRAPS && sum >= SUM_WIDTH'(DEPTH)) begin
      sum = sum - SUM_WIDTH'(DEPTH);
    end
    write_next = sum[POINTER_WIDTH-1:0];
  end

  // each queue entry takes the group member that lands on it
  logic [DEPTH-1:0]                    entry_write;
  logic [DEPTH-1:0][POINTER_WIDTH-1:0] entry_offset;
  logic [DEPTH-1:0][1:0]               entry_member;
  logic [DEPTH-1:0]                    entry_clock;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      if (WRAPS || POINTER_WIDTH'(e) >= write_pointer) begin
        entry_offset[e] = POINTER_WIDTH'(e) - write_pointer;
      end else begin
        entry_offset[e] = POINTER_WIDTH'(e + DEPTH) - write_pointer;
      end
      entry_member[e] = entry_offset[e][1:0];
      entry_write[e]  = !hold && (entry_offset[e] < POINTER_WIDTH'(kept));
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (test_enable),
      .clk_gated   (entry_clock[e])
    );

    doublet_t stored;

    always_ff @(posedge entry_clock[e]) begin
      stored <= group[entry_member[e]];
    end

    assign queue[e] = stored;
  end

  // list positions of the other pairs, carried with each middle doublet
  if (LINKED) begin : g_attach
    logic [DEPTH-1:0][15:0] attached;

    for (genvar e = 0; e < DEPTH; e++) begin : g_attached
      logic [15:0] stored;

      always_ff @(posedge entry_clock[e]) begin
        stored <= attach;
      end

      assign attached[e] = stored;
    end

    assign doublet_attach = attached[read_pointer];
  end else begin : g_no_attach
    logic [15:0] unused_attach;

    assign unused_attach  = attach;
    assign doublet_attach = '0;
  end

  assign idle = ~compare_valid & ~group_valid & (queue_count == '0);

endmodule
