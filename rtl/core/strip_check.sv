// Assembles each tile's two result beats and checks the fitted track against the
// bitmap of its parity. Tiles 2j and 2j+1 share check stream j: a tile gives at most
// one result every two cycles, so a hold register per pair for the second beat never
// overflows and the four streams never stall. The bitmap buffers arrive dilated by one
// bin, so one bit of each strip layer covers bins b-1 to b+1, and the whole check of a
// result takes one cycle. First beats and held beats load behind clock gates.
module strip_check (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_enable,
  input  logic [8:0]     cfg_chi2_max,
  input  logic [12:0]    cfg_kappa_max,
  input  logic [2:0]     cfg_strip_max,

  // tiles
  input  logic [7:0]     res_valid,
  input  logic [383:0]   res_data,

  // both bitmap buffers, dilated
  input  logic [2047:0]  bitmap,

  // checked results
  output logic [3:0]     out_valid,
  output logic [3:0]     out_parity,
  output logic [3:0]     out_grid,
  output logic [19:0]    out_cell,
  output logic [11:0]    out_weight,
  output logic [3:0]     out_candidate,
  output logic [387:0]   out_entry
);

  typedef struct packed {
    logic        parity;
    logic [15:0] phi0;
    logic [13:0] kappa;
    logic [11:0] z0;
    logic [9:0]  tanl;
    logic [8:0]  chi2;
    logic [31:0] strip_bins;
  } result_t;

  // lanes
  logic [7:0]            lane_valid_in;
  logic [7:0][47:0]      lane_data_in;
  logic [7:0]            head_parity;
  logic [7:0][15:0]      head_phi0;
  logic [7:0][13:0]      head_kappa;
  logic [7:0][11:0]      head_z0;
  logic [7:0][3:0]       head_tanl;
  logic [7:0]            lane_result;
  result_t [7:0]         lane;

  // pairs
  logic [3:0]            held_valid;
  logic [3:0][46:0]      held_beat;
  result_t [3:0]         held;
  logic [3:0]            pick_valid;
  result_t [3:0]         pick;

  // check
  logic [3:0][3:0]       mask;
  logic [3:0]            chi2_ok;
  logic [3:0]            kappa_ok;
  logic [3:0][2:0]       exponent;
  logic [3:0][4:0]       grid_cell;

  // tile result registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid_in <= '0;
    end else begin
      lane_valid_in <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      lane_data_in[k] <= res_data[48*k +: 48];
    end
  end

  // beat 0 waits for beat 1
  for (genvar k = 0; k < 8; k++) begin : g_head
    logic head_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_valid_in[k] && lane_data_in[k][47]),
      .test_enable (test_enable),
      .clk_gated   (head_clock)
    );

    logic [46:0] stored;

    always_ff @(posedge head_clock) begin
      stored <= lane_data_in[k][46:0];
    end

    assign head_parity[k] = stored[46];
    assign head_phi0[k]   = stored[45:30];
    assign head_kappa[k]  = stored[29:16];
    assign head_z0[k]     = stored[15:4];
    assign head_tanl[k]   = stored[3:0];
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      lane_result[k] = lane_valid_in[k] & ~lane_data_in[k][47];
      lane[k] = '{head_parity[k], head_phi0[k], head_kappa[k], head_z0[k],
                  {head_tanl[k], lane_data_in[k][46:41]}, lane_data_in[k][40:32],
                  lane_data_in[k][31:0]};
    end
  end

  // Pair arbiters: a held result goes first, the even tile wins a tie. Only the odd
  // tile's second beat is held, because its head register cannot change before the
  // cycle after, which is when the held result leaves.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      held[j] = '{head_parity[2*j+1], head_phi0[2*j+1], head_kappa[2*j+1], head_z0[2*j+1],
                  {head_tanl[2*j+1], held_beat[j][46:41]}, held_beat[j][40:32],
                  held_beat[j][31:0]};
      pick_valid[j] = held_valid[j] | lane_result[2*j] | lane_result[2*j+1];
      if (held_valid[j]) begin
        pick[j] = held[j];
      end else if (lane_result[2*j]) begin
        pick[j] = lane[2*j];
      end else begin
        pick[j] = lane[2*j+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        held_valid[j] <= ~held_valid[j] & lane_result[2*j] & lane_result[2*j+1];
      end
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_held
    logic held_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (!held_valid[j] && lane_result[2*j] && lane_result[2*j+1]),
      .test_enable (test_enable),
      .clk_gated   (held_clock)
    );

    logic [46:0] stored;

    always_ff @(posedge held_clock) begin
      stored <= lane_data_in[2*j+1][46:0];
    end

    assign held_beat[j] = stored;
  end

  // bitmap lookup, momentum weight and grid cell
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [12:0] magnitude;
      logic [13:0] absolute;
      logic signed [9:0] tanl;
      for (int s = 0; s < 4; s++) begin
        mask[j][s] = bitmap[{pick[j].parity, 2'(s), pick[j].strip_bins[8*s +: 8]}];
      end
      absolute = pick[j].kappa[13] ? -pick[j].kappa : pick[j].kappa;
      magnitude = absolute[13] ? 13'h1FFF : absolute[12:0];
      if (magnitude[12]) exponent[j] = 3'd0;
      else if (magnitude[11]) exponent[j] = 3'd1;
      else if (magnitude[10]) exponent[j] = 3'd2;
      else if (magnitude[9]) exponent[j] = 3'd3;
      else if (magnitude[8]) exponent[j] = 3'd4;
      else if (magnitude[7]) exponent[j] = 3'd5;
      else if (magnitude[6]) exponent[j] = 3'd6;
      else exponent[j] = 3'd7;
      tanl = signed'(pick[j].tanl);
      grid_cell[j][4:2] = pick[j].phi0[15:13];
      if (tanl < -10'sd128) grid_cell[j][1:0] = 2'd0;
      else if (tanl < 10'sd0) grid_cell[j][1:0] = 2'd1;
      else if (tanl < 10'sd128) grid_cell[j][1:0] = 2'd2;
      else grid_cell[j][1:0] = 2'd3;
      chi2_ok[j]  = pick[j].chi2 <= cfg_chi2_max;
      kappa_ok[j] = magnitude <= cfg_kappa_max;
    end
  end

  // checked results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      logic [2:0] strips;
      strips = 3'(mask[j][0]) + 3'(mask[j][1]) + 3'(mask[j][2]) + 3'(mask[j][3]);
      out_parity[j]          <= pick[j].parity;
      out_grid[j]            <= chi2_ok[j];
      out_cell[5*j +: 5]     <= grid_cell[j];
      out_weight[3*j +: 3]   <= exponent[j];
      out_candidate[j]       <= chi2_ok[j] & kappa_ok[j] & (strips <= cfg_strip_max);
      out_entry[97*j +: 97]  <= {mask[j], pick[j].phi0, pick[j].kappa, pick[j].z0,
                                 pick[j].tanl, pick[j].chi2, pick[j].strip_bins};
    end
  end

endmodule
