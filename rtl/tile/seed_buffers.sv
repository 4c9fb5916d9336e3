// Two seed buffers and the fit order over their quadruplets. One buffer loads
// the beats of the next seed while the fits of the other are issued, one in
// every issue slot, inner slot first and outer slot second. A buffer is freed,
// and a credit returned, when its last fit copies its hits into the fit register.
module seed_buffers (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             seed_valid,
  input  logic [35:0]      seed_data,
  input  logic             issue_slot,
  output logic             fit_start,
  output logic             buffer_free,
  output logic [3:0][15:0] fit_phi,
  output logic [3:0][17:0] fit_z,
  output logic             fit_parity
);

  localparam int HIT_BEATS = 10;

  // Beat counter
  logic       load_buffer;
  logic [3:0] beat;
  logic       header_beat;
  logic       last_beat;

  assign header_beat = seed_valid && beat == 4'd0;
  assign last_beat   = seed_valid && beat == 4'(HIT_BEATS);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat        <= 4'd0;
      load_buffer <= 1'b0;
    end else if (last_beat) begin
      beat        <= 4'd0;
      load_buffer <= !load_buffer;
    end else if (seed_valid) begin
      beat <= beat + 4'd1;
    end
  end

  // Hit storage: beats 1 to 4 inner slots, 5 and 6 middle, 7 to 10 outer
  logic [33:0] hit [2][HIT_BEATS];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar h = 0; h < HIT_BEATS; h++) begin : g_hit
      logic        clk_hit;
      logic [33:0] value;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (seed_valid && beat == 4'(h + 1) && load_buffer == 1'(b)),
        .test_enable (scan_en),
        .clk_gated   (clk_hit)
      );

      always_ff @(posedge clk_hit) begin
        value <= seed_data[33:0];
      end

      assign hit[b][h] = value;
    end
  end

  // Seed state and pair order
  logic            fit_buffer;
  logic [1:0]      full;
  logic [1:0]      parity;
  logic [1:0][3:0] outer_mask;
  logic [1:0][3:0] inner_left;
  logic [1:0][3:0] outer_left;

  logic            ready;
  logic            skip;
  logic            last_fit;
  logic [3:0]      inner_pick;
  logic [3:0]      outer_pick;
  logic [3:0]      inner_next;
  logic [3:0]      outer_next;
  logic [1:0]      release_buffer;

  assign ready     = full[fit_buffer];
  assign skip      = ready && inner_left[fit_buffer] == 4'd0;
  assign fit_start = ready && inner_left[fit_buffer] != 4'd0 && issue_slot;

  // Lowest slot left on each side
  assign inner_pick = inner_left[fit_buffer] & (~inner_left[fit_buffer] + 4'd1);
  assign outer_pick = outer_left[fit_buffer] & (~outer_left[fit_buffer] + 4'd1);

  always_comb begin
    inner_next = inner_left[fit_buffer];
    outer_next = outer_left[fit_buffer] & ~outer_pick;
    if (outer_next == 4'd0) begin
      inner_next = inner_left[fit_buffer] & ~inner_pick;
      outer_next = outer_mask[fit_buffer];
    end
  end

  assign last_fit       = fit_start && inner_next == 4'd0;
  assign buffer_free    = last_fit || skip;
  assign release_buffer = buffer_free ? 2'(1 << fit_buffer) : 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      fit_buffer <= 1'b0;
    end else if (buffer_free) begin
      fit_buffer <= !fit_buffer;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_state
    logic loading;
    logic fitting;

    assign loading = load_buffer == 1'(b);
    assign fitting = fit_buffer == 1'(b) && fit_start;

    always_ff @(posedge clk) begin
      if (rst) begin
        full[b] <= 1'b0;
      end else if (last_beat && loading) begin
        full[b] <= 1'b1;
      end else if (release_buffer[b]) begin
        full[b] <= 1'b0;
      end
    end

    // A seed with no inner or no outer hit has no fit and is released as soon as it is full.
    always_ff @(posedge clk) begin
      if (header_beat && loading) begin
        parity[b]     <= seed_data[34];
        outer_mask[b] <= seed_data[29:26];
        outer_left[b] <= seed_data[29:26];
        inner_left[b] <= seed_data[29:26] == 4'd0 ? 4'd0 : seed_data[33:30];
      end else if (fitting) begin
        outer_left[b] <= outer_next;
        inner_left[b] <= inner_next;
      end
    end
  end

  // Fit register
  logic [33:0] inner_hit;
  logic [33:0] outer_hit;
  logic        clk_fit_hits;

  always_comb begin
    inner_hit = '0;
    outer_hit = '0;
    for (int s = 0; s < 4; s++) begin
      if (inner_pick[s]) begin
        inner_hit = inner_hit | hit[fit_buffer][s];
      end
      if (outer_pick[s]) begin
        outer_hit = outer_hit | hit[fit_buffer][s + 6];
      end
    end
  end

  clock_gate u_fit_gate (
    .clk         (clk),
    .enable      (fit_start),
    .test_enable (scan_en),
    .clk_gated   (clk_fit_hits)
  );

  always_ff @(posedge clk_fit_hits) begin
    fit_phi[0]  <= inner_hit[15:0];
    fit_z[0]    <= inner_hit[33:16];
    fit_phi[1]  <= hit[fit_buffer][4][15:0];
    fit_z[1]    <= hit[fit_buffer][4][33:16];
    fit_phi[2]  <= hit[fit_buffer][5][15:0];
    fit_z[2]    <= hit[fit_buffer][5][33:16];
    fit_phi[3]  <= outer_hit[15:0];
    fit_z[3]    <= outer_hit[33:16];
    fit_parity  <= parity[fit_buffer];
  end

  // Credit discipline of the sender
  // A simulation from a random start shows any state before its first reset, so the checks
  // begin once a reset has acted. Nothing but the checks reads this flag.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
    if (checks_on && !rst && header_beat) begin
      assert (!full[load_buffer]);
    end
    if (checks_on && !rst && seed_valid) begin
      assert (seed_data[35] == (beat == 4'd0));
    end
  end

endmodule
