// Assembles each tile's two result beats and checks the fitted track against the
// bitmap of its parity. Tiles 2j and 2j+1 share check stream j: a tile gives at most
// one result every two cycles, so a one-result hold register per pair never
// overflows and the four streams never stall. The bitmap lookup of each strip layer
// reads bins b-1 to b+1 at once from the dilated bitmap and is split over two
// stages, first a bit from each 32-bit chunk, then the chunk.
module strip_check (
  input  logic           clk,
  input  logic           rst_n,
  input  logic [8:0]     cfg_chi2_max,
  input  logic [12:0]    cfg_kappa_max,
  input  logic [2:0]     cfg_strip_max,

  // tiles
  input  logic [7:0]     res_valid,
  input  logic [383:0]   res_data,

  // both bitmap buffers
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
  result_t [3:0]         held;
  logic [3:0]            pick_valid;
  result_t [3:0]         pick;

  // stream stages
  logic [2047:0]         dilated;
  logic [3:0]            first_valid;
  result_t [3:0]         first;
  logic [3:0]            second_valid;
  result_t [3:0]         second;
  logic [3:0][3:0][15:0] chunk_bit;
  logic [3:0][3:0][15:0] chunk_bit_q;
  logic [3:0]            chi2_ok;
  logic [3:0]            kappa_ok;
  logic [3:0][2:0]       exponent;
  logic [3:0][4:0]       grid_cell;
  logic [3:0]            chi2_ok_q;
  logic [3:0]            kappa_ok_q;
  logic [3:0][2:0]       exponent_q;
  logic [3:0][4:0]       cell_q;
  logic [3:0][3:0]       mask;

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
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (lane_valid_in[k] && lane_data_in[k][47]) begin
        head_parity[k] <= lane_data_in[k][46];
        head_phi0[k]   <= lane_data_in[k][45:30];
        head_kappa[k]  <= lane_data_in[k][29:16];
        head_z0[k]     <= lane_data_in[k][15:4];
        head_tanl[k]   <= lane_data_in[k][3:0];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      lane_result[k] = lane_valid_in[k] & ~lane_data_in[k][47];
      lane[k] = '{head_parity[k], head_phi0[k], head_kappa[k], head_z0[k],
                  {head_tanl[k], lane_data_in[k][46:41]}, lane_data_in[k][40:32],
                  lane_data_in[k][31:0]};
    end
  end

  // pair arbiters: a held result goes first, the even tile wins a tie
  always_comb begin
    for (int j = 0; j < 4; j++) begin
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

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (!held_valid[j] && lane_result[2*j] && lane_result[2*j+1]) begin
        held[j] <= lane[2*j+1];
      end
    end
  end

  // bins b-1, b and b+1 of one strip layer in one bit
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      for (int s = 0; s < 4; s++) begin
        for (int b = 0; b < 256; b++) begin
          dilated[1024*q + 256*s + b] = bitmap[1024*q + 256*s + b]
                                      | ((b > 0) ? bitmap[1024*q + 256*s + b - 1] : 1'b0)
                                      | ((b < 255) ? bitmap[1024*q + 256*s + b + 1] : 1'b0);
        end
      end
    end
  end

  // stream stage 1: a bit from each chunk, momentum weight and grid cell
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= '0;
    end else begin
      first_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    first <= pick;
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [12:0] magnitude;
      logic [13:0] absolute;
      logic signed [9:0] tanl;
      for (int s = 0; s < 4; s++) begin
        for (int c = 0; c < 16; c++) begin
          chunk_bit[j][s][c] = dilated[1024*(c/8) + 256*s + 32*(c%8) + 32'(first[j].strip_bins[8*s +: 5])];
        end
      end
      absolute = first[j].kappa[13] ? -first[j].kappa : first[j].kappa;
      magnitude = absolute[13] ? 13'h1FFF : absolute[12:0];
      if (magnitude[12]) exponent[j] = 3'd0;
      else if (magnitude[11]) exponent[j] = 3'd1;
      else if (magnitude[10]) exponent[j] = 3'd2;
      else if (magnitude[9]) exponent[j] = 3'd3;
      else if (magnitude[8]) exponent[j] = 3'd4;
      else if (magnitude[7]) exponent[j] = 3'd5;
      else if (magnitude[6]) exponent[j] = 3'd6;
      else exponent[j] = 3'd7;
      tanl = signed'(first[j].tanl);
      grid_cell[j][4:2] = first[j].phi0[15:13];
      if (tanl < -10'sd128) grid_cell[j][1:0] = 2'd0;
      else if (tanl < 10'sd0) grid_cell[j][1:0] = 2'd1;
      else if (tanl < 10'sd128) grid_cell[j][1:0] = 2'd2;
      else grid_cell[j][1:0] = 2'd3;
      chi2_ok[j]  = first[j].chi2 <= cfg_chi2_max;
      kappa_ok[j] = magnitude <= cfg_kappa_max;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= '0;
    end else begin
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    second      <= first;
    chunk_bit_q <= chunk_bit;
    chi2_ok_q   <= chi2_ok;
    kappa_ok_q  <= kappa_ok;
    exponent_q  <= exponent;
    cell_q      <= grid_cell;
  end

  // stream stage 2: the chunk, then the candidate test
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int s = 0; s < 4; s++) begin
        mask[j][s] = chunk_bit_q[j][s][{second[j].parity, second[j].strip_bins[8*s + 5 +: 3]}];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= second_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      logic [2:0] strips;
      strips = 3'(mask[j][0]) + 3'(mask[j][1]) + 3'(mask[j][2]) + 3'(mask[j][3]);
      out_parity[j]          <= second[j].parity;
      out_grid[j]            <= chi2_ok_q[j];
      out_cell[5*j +: 5]     <= cell_q[j];
      out_weight[3*j +: 3]   <= exponent_q[j];
      out_candidate[j]       <= chi2_ok_q[j] & kappa_ok_q[j] & (strips <= cfg_strip_max);
      out_entry[97*j +: 97]  <= {mask[j], second[j].phi0, second[j].kappa, second[j].z0,
                                 second[j].tanl, second[j].chi2, second[j].strip_bins};
    end
  end

endmodule
