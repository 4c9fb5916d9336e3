// Buffers up to eight candidates of each parity and sends them when their crossing
// is complete, that is when its dispatch has ended and every fit it issued has come
// back through the check. Each candidate then gets its isolation sum over the 3x3
// grid neighborhood, one cell a cycle, and leaves on the candidate stream if the sum
// passes ISO_MAX. The buffers hold only the checked result, and the grid cell and
// momentum weight are worked out again from it when it leaves. After the last one the
// crossing's grid, buffer and bitmap are released.
module cand_out (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_enable,
  input  logic [15:0]    cfg_iso_max,

  // fits issued and dispatch ends
  input  logic           fits_valid,
  input  logic           fits_parity,
  input  logic [4:0]     fits_count,
  input  logic [1:0]     dispatch_ended,

  // checked results
  input  logic [3:0]     in_valid,
  input  logic [3:0]     in_parity,
  input  logic [3:0]     in_candidate,
  input  logic [387:0]   in_entry,

  // grid reads
  output logic           read_parity,
  output logic [4:0]     read_cell,
  input  logic [17:0]    read_value,

  // candidate stream
  output logic           cand_valid,
  input  logic           cand_ready,
  output logic [127:0]   cand_data,

  // crossing release and counts
  output logic [1:0]     release_crossing,
  output logic [2:0]     results_step,
  output logic [2:0]     drop_step,
  output logic           pending
);

  typedef struct packed {
    logic [3:0]  mask;
    logic [15:0] phi0;
    logic [13:0] kappa;
    logic [11:0] z0;
    logic [9:0]  tanl;
    logic [8:0]  chi2;
    logic [31:0] strip_bins;
  } entry_t;

  typedef enum logic [2:0] {
    WAIT,
    LOAD,
    SUM,
    DECIDE,
    OFFER,
    RELEASE
  } output_state_t;

  logic [1:0][11:0]      outstanding;
  logic [1:0]            ended;
  logic [1:0]            complete;
  logic [1:0][3:0]       count;
  logic [1:0][7:0][3:0]  write_select;
  logic [1:0][7:0]       write_enable;
  logic [1:0][7:0]       entry_clock;
  entry_t [3:0]          arriving;
  entry_t [1:0][7:0]     entries;
  logic [1:0][3:0]       kept;
  logic [2:0]            dropped;

  output_state_t         state;
  logic                  turn;
  logic [14:0]           crossing;
  logic [2:0]            position;
  entry_t                current;
  logic [13:0]           current_absolute;
  logic [5:0]            unused_absolute;
  logic [6:0]            current_high;
  logic [4:0]            current_cell;
  logic [2:0]            current_weight;
  logic [3:0]            step;
  logic                  address_valid;
  logic [21:0]           sum;
  logic [15:0]           iso;
  logic                  cand_valid_q;
  logic signed [4:0]     neighbor_phi;
  logic signed [3:0]     neighbor_eta;
  logic                  read_inside;
  logic [4:0]            read_cell_next;

  // results still out per parity
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      arriving[j] = in_entry[97*j +: 97];
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_parity
    logic [2:0] returned;

    always_comb begin
      returned = '0;
      for (int j = 0; j < 4; j++) begin
        returned = returned + 3'(in_valid[j] && in_parity[j] == 1'(p));
      end
    end

    assign complete[p] = ended[p] & (outstanding[p] == '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding[p] <= '0;
        ended[p]       <= 1'b0;
      end else begin
        outstanding[p] <= outstanding[p] + ((fits_valid && fits_parity == 1'(p)) ? 12'(fits_count) : 12'd0)
                        - 12'(returned);
        if (dispatch_ended[p]) begin
          ended[p] <= 1'b1;
        end else if (release_crossing[p]) begin
          ended[p] <= 1'b0;
        end
      end
    end
  end

  // buffer slots in stream order; which eight survive a burst is free
  always_comb begin
    write_select = '0;
    dropped      = '0;
    for (int p = 0; p < 2; p++) begin
      logic [3:0] rank;
      rank = '0;
      for (int j = 0; j < 4; j++) begin
        if (in_valid[j] && in_candidate[j] && in_parity[j] == 1'(p)) begin
          if (count[p] + rank < 4'd8) begin
            write_select[p][3'(count[p] + rank)][j] = 1'b1;
          end else begin
            dropped = dropped + 3'd1;
          end
          rank = rank + 4'd1;
        end
      end
      kept[p] = (count[p] + rank > 4'd8) ? 4'd8 - count[p] : rank;
      for (int e = 0; e < 8; e++) begin
        write_enable[p][e] = |write_select[p][e];
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_buffer
    for (genvar e = 0; e < 8; e++) begin : g_entry
      entry_t written;

      always_comb begin
        written = '0;
        for (int j = 0; j < 4; j++) begin
          if (write_select[p][e][j]) begin
            written = written | arriving[j];
          end
        end
      end

      clock_gate u_gate (
        .clk         (clk),
        .enable      (write_enable[p][e]),
        .test_enable (test_enable),
        .clk_gated   (entry_clock[p][e])
      );

      entry_t stored;

      always_ff @(posedge entry_clock[p][e]) begin
        stored <= written;
      end

      assign entries[p][e] = stored;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!rst_n || release_crossing[p]) begin
        count[p] <= '0;
      end else begin
        count[p] <= count[p] + kept[p];
      end
    end
  end

  assign results_step = 3'(in_valid[0]) + 3'(in_valid[1]) + 3'(in_valid[2]) + 3'(in_valid[3]);
  assign drop_step    = dropped;

  // crossings leave in order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= WAIT;
      turn          <= 1'b0;
      crossing      <= '0;
      position      <= '0;
      step          <= '0;
      address_valid <= 1'b0;
      cand_valid_q  <= 1'b0;
    end else begin
      case (state)
        WAIT: begin
          position <= '0;
          if (complete[turn]) begin
            state <= (count[turn] == 4'd0) ? RELEASE : LOAD;
          end
        end
        LOAD: begin
          step  <= '0;
          state <= SUM;
        end
        SUM: begin
          step <= step + 4'd1;
          if (step == 4'd9) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (iso <= cfg_iso_max) begin
            cand_valid_q <= 1'b1;
            state        <= OFFER;
          end else if (4'(position) + 4'd1 == count[turn]) begin
            state <= RELEASE;
          end else begin
            position <= position + 3'd1;
            state    <= LOAD;
          end
        end
        OFFER: begin
          if (cand_ready) begin
            cand_valid_q <= 1'b0;
            if (4'(position) + 4'd1 == count[turn]) begin
              state <= RELEASE;
            end else begin
              position <= position + 3'd1;
              state    <= LOAD;
            end
          end
        end
        default: begin
          turn     <= ~turn;
          crossing <= crossing + 15'd1;
          state    <= WAIT;
        end
      endcase
      address_valid <= (state == SUM) && (step != 4'd9) && read_inside;
    end
  end

  logic current_clock;

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (state == LOAD),
    .test_enable (test_enable),
    .clk_gated   (current_clock)
  );

  always_ff @(posedge current_clock) begin
    current <= entries[turn][position];
  end

  // grid cell and momentum weight, as in the check
  assign current_absolute = current.kappa[13] ? -current.kappa : current.kappa;
  assign current_high     = current_absolute[13] ? 7'h7F : current_absolute[12:6];
  assign unused_absolute  = current_absolute[5:0];

  always_comb begin
    logic signed [9:0] tanl;
    if (current_high[6]) current_weight = 3'd0;
    else if (current_high[5]) current_weight = 3'd1;
    else if (current_high[4]) current_weight = 3'd2;
    else if (current_high[3]) current_weight = 3'd3;
    else if (current_high[2]) current_weight = 3'd4;
    else if (current_high[1]) current_weight = 3'd5;
    else if (current_high[0]) current_weight = 3'd6;
    else current_weight = 3'd7;
    tanl = signed'(current.tanl);
    current_cell[4:2] = current.phi0[15:13];
    if (tanl < -10'sd128) current_cell[1:0] = 2'd0;
    else if (tanl < 10'sd0) current_cell[1:0] = 2'd1;
    else if (tanl < 10'sd128) current_cell[1:0] = 2'd2;
    else current_cell[1:0] = 2'd3;
  end

  // neighbor cells, one a cycle, read a cycle after their address
  always_comb begin
    neighbor_phi   = signed'({2'b0, current_cell[4:2]}) + ((step >= 4'd6) ? 5'sd1 : (step >= 4'd3) ? 5'sd0 : -5'sd1);
    neighbor_eta   = signed'({2'b0, current_cell[1:0]})
                   + ((step == 4'd2 || step == 4'd5 || step == 4'd8) ? 4'sd1
                   : (step == 4'd1 || step == 4'd4 || step == 4'd7) ? 4'sd0 : -4'sd1);
    read_inside    = (neighbor_phi >= 5'sd0) && (neighbor_phi <= 5'sd7)
                   && (neighbor_eta >= 4'sd0) && (neighbor_eta <= 4'sd3);
    read_cell_next = {neighbor_phi[2:0], neighbor_eta[1:0]};
  end

  always_ff @(posedge clk) begin
    if (state == SUM) begin
      read_cell <= read_cell_next;
    end
  end

  assign read_parity = turn;

  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      sum <= '0;
    end else if (address_valid) begin
      sum <= sum + 22'(read_value);
    end
  end

  always_comb begin
    logic signed [22:0] less_own;
    less_own = signed'({1'b0, sum}) - signed'(23'(9'd1 << current_weight));
    if (less_own < 23'sd0) begin
      iso = '0;
    end else if (less_own > 23'sd65535) begin
      iso = 16'hFFFF;
    end else begin
      iso = less_own[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_data <= '0;
    end else if (state == DECIDE) begin
      cand_data <= {crossing, current.mask, iso, current.phi0, current.kappa, current.z0, current.tanl,
                    current.chi2, current.strip_bins};
    end
  end

  assign cand_valid = cand_valid_q & rst_n;
  assign release_crossing[0] = (state == RELEASE) & ~turn;
  assign release_crossing[1] = (state == RELEASE) & turn;

  // Pending, registered
  // A crossing is pending while it has results out and from the end of its dispatch until
  // its release. The end of the dispatch enters the register directly, so the flag is set
  // in the cycle in which the bank's busy bit falls.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= (|dispatch_ended) | (|ended) | (outstanding[0] != 12'd0) | (outstanding[1] != 12'd0)
               | (count[0] != 4'd0) | (count[1] != 4'd0) | cand_valid_q;
    end
  end

endmodule
