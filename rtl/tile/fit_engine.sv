// Fit datapath on FIT_MULTIPLIERS shared multipliers. The multipliers repeat a
// fixed schedule of PERIOD = 24 / FIT_MULTIPLIERS cycles and a fit always enters
// in phase 0, so each register of a fit loads at a fixed offset from its start.
// The 19 first-level products of a fit take the slots of its own period, while
// chi2 and the four extrapolations take slots of a later period, once kink, kappa
// and phi0 have been clamped. Values wait in period_delay chains for their beat.
module fit_engine #(
  parameter int FIT_MULTIPLIERS = 12
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              fit_start,
  input  logic [3:0][15:0]  fit_phi,
  input  logic [3:0][17:0]  fit_z,
  input  logic              fit_parity,
  input  logic [22:0][15:0] coef,
  output logic              issue_slot,
  output logic              beat_valid,
  output logic [47:0]       beat_data
);

  localparam int PERIOD = 24 / FIT_MULTIPLIERS;

  // Operation numbers: A0-A3, B0-B3, C0-C3, D0-D3, E0-E2, chi2, extrapolations 0-3
  localparam int OPS       = 24;
  localparam int OP_A      = 0;
  localparam int OP_B      = 4;
  localparam int OP_C      = 8;
  localparam int OP_D      = 12;
  localparam int OP_E      = 16;
  localparam int OP_CHI2   = 19;
  localparam int OP_EXTRAP = 20;
  localparam int REG_R     = 19;

  // Phase and multiplier of each operation. With 12 multipliers phase 0 holds
  // A, B, E and chi2, and phase 1 holds C, D and the extrapolations. With 8 each
  // run of eight operations takes a phase of its own.
  function automatic int op_phase(int op);
    if (FIT_MULTIPLIERS == 8) begin
      return op / 8;
    end
    if (op < 8 || (op >= 16 && op < 20)) begin
      return 0;
    end
    return 1;
  endfunction

  function automatic int op_unit(int op);
    if (FIT_MULTIPLIERS == 8 || op < 16) begin
      return op % 8;
    end
    if (op < 20) begin
      return op - 8;
    end
    return op - 12;
  endfunction

  function automatic int wrap(int cycle);
    return ((cycle % PERIOD) + PERIOD) % PERIOD;
  endfunction

  // Offsets in cycles from the first cycle of the fit register. A clamped value is
  // ready five cycles after the phase of its products, one cycle each for the
  // operand register, the two multiplier stages, the sum and the clamp.
  localparam int READY_PHI0   = op_phase(OP_A) + 5;
  localparam int READY_KAPPA  = op_phase(OP_B) + 5;
  localparam int READY_Z0     = op_phase(OP_C) + 5;
  localparam int READY_TANL   = op_phase(OP_D) + 5;
  localparam int READY_KINK   = op_phase(OP_E) + 5;
  localparam int START_EXTRAP = READY_KAPPA + wrap(op_phase(OP_EXTRAP) - READY_KAPPA);
  localparam int START_CHI2   = READY_KINK + wrap(op_phase(OP_CHI2) - READY_KINK);
  localparam int READY_BINS   = START_EXTRAP + 4;
  localparam int READY_CHI2   = START_CHI2 + 4;
  localparam int BEAT1        = READY_BINS > READY_CHI2 ? READY_BINS : READY_CHI2;
  localparam int BEAT0        = BEAT1 - 1;

  // Phase whose gated clock takes each sum, three cycles after its products.
  // Kept as constants because the simulator rejects function calls in an event
  // control once it instruments functions for coverage.
  localparam int SUM_PHASE_A      = wrap(op_phase(OP_A) + 3);
  localparam int SUM_PHASE_B      = wrap(op_phase(OP_B) + 3);
  localparam int SUM_PHASE_C      = wrap(op_phase(OP_C) + 3);
  localparam int SUM_PHASE_D      = wrap(op_phase(OP_D) + 3);
  localparam int SUM_PHASE_E      = wrap(op_phase(OP_E) + 3);
  localparam int SUM_PHASE_EXTRAP = wrap(op_phase(OP_EXTRAP) + 3);
  localparam int SUM_PHASE_CHI2   = wrap(op_phase(OP_CHI2) + 3);

  // Delay stage read at each use
  localparam int PHI0_AT_BINS   = (START_EXTRAP + 3 - READY_PHI0) / PERIOD;
  localparam int PHI0_AT_BEAT   = (BEAT0 - READY_PHI0) / PERIOD;
  localparam int KAPPA_AT_BEAT  = (BEAT0 - READY_KAPPA) / PERIOD;
  localparam int Z0_AT_BEAT     = (BEAT0 - READY_Z0) / PERIOD;
  localparam int TANL_AT_BEAT0  = (BEAT0 - READY_TANL) / PERIOD;
  localparam int TANL_AT_BEAT1  = (BEAT1 - READY_TANL) / PERIOD;
  localparam int CHI2_AT_BEAT   = (BEAT1 - READY_CHI2) / PERIOD;
  localparam int BINS_AT_BEAT   = (BEAT1 - READY_BINS) / PERIOD;
  localparam int PARITY_AT_BEAT = BEAT0 / PERIOD;

  // Phase and fits in flight
  logic [PERIOD-1:0] phase;
  logic [BEAT1:0]    live;
  logic              busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PERIOD'(1);
      live  <= '0;
    end else begin
      phase <= {phase[PERIOD-2:0], phase[PERIOD-1]};
      live  <= {live[BEAT1-1:0], fit_start};
    end
  end

  assign issue_slot = phase[PERIOD-1];
  assign busy       = fit_start || live != '0;

  // Clock gates for every cycle and for each phase
  logic              clk_fit;
  logic [PERIOD-1:0] clk_phase;

  clock_gate u_fit_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .clk_gated   (clk_fit)
  );

  for (genvar p = 0; p < PERIOD; p++) begin : g_phase_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (busy && phase[p]),
      .test_enable (scan_en),
      .clk_gated   (clk_phase[p])
    );
  end

  // Clamped fit values
  logic        [15:0] phi0;
  logic signed [13:0] kappa;
  logic signed [11:0] z0;
  logic signed [9:0]  tanl;
  logic signed [15:0] kink;

  // Operands of every operation
  logic signed [17:0] operand_a [OPS];
  logic signed [17:0] operand_b [OPS];

  for (genvar k = 0; k < 4; k++) begin : g_first_level
    assign operand_a[OP_A + k] = 18'($signed(coef[OP_A + k]));
    assign operand_b[OP_A + k] = 18'(fit_phi[k]);
    assign operand_a[OP_B + k] = 18'($signed(coef[OP_B + k]));
    assign operand_b[OP_B + k] = 18'(fit_phi[k]);
    assign operand_a[OP_C + k] = 18'($signed(coef[OP_C + k]));
    assign operand_b[OP_C + k] = $signed(fit_z[k]);
    assign operand_a[OP_D + k] = 18'($signed(coef[OP_D + k]));
    assign operand_b[OP_D + k] = $signed(fit_z[k]);
  end

  for (genvar k = 0; k < 3; k++) begin : g_kink
    assign operand_a[OP_E + k] = 18'($signed(coef[OP_E + k]));
    assign operand_b[OP_E + k] = 18'(fit_phi[k + 1]) - 18'(fit_phi[k]);
  end

  assign operand_a[OP_CHI2] = 18'(kink);
  assign operand_b[OP_CHI2] = 18'(kink);

  for (genvar s = 0; s < 4; s++) begin : g_extrap_operand
    assign operand_a[OP_EXTRAP + s] = 18'(kappa);
    assign operand_b[OP_EXTRAP + s] = 18'(coef[REG_R + s]);
  end

  // Operations by phase and multiplier
  logic signed [17:0] slot_a [PERIOD][FIT_MULTIPLIERS];
  logic signed [17:0] slot_b [PERIOD][FIT_MULTIPLIERS];

  for (genvar op = 0; op < OPS; op++) begin : g_slot
    assign slot_a[op_phase(op)][op_unit(op)] = operand_a[op];
    assign slot_b[op_phase(op)][op_unit(op)] = operand_b[op];
  end

  // Multipliers
  logic signed [35:0] product [FIT_MULTIPLIERS];

  for (genvar m = 0; m < FIT_MULTIPLIERS; m++) begin : g_unit
    logic signed [17:0] next_a;
    logic signed [17:0] next_b;
    logic signed [17:0] unit_a;
    logic signed [17:0] unit_b;

    always_comb begin
      next_a = '0;
      next_b = '0;
      for (int p = 0; p < PERIOD; p++) begin
        if (phase[p]) begin
          next_a = next_a | slot_a[p][m];
          next_b = next_b | slot_b[p][m];
        end
      end
    end

    always_ff @(posedge clk_fit) begin
      unit_a <= next_a;
      unit_b <= next_b;
    end

    fit_multiplier u_multiplier (
      .clk          (clk_fit),
      .multiplicand (unit_a),
      .multiplier   (unit_b),
      .product      (product[m])
    );
  end

  // Sums of products, taken in the cycle their products leave the multipliers.
  // Only the bits above the binary point are kept.
  logic signed [23:0] phi0_scaled;
  logic signed [23:0] kappa_scaled;
  logic signed [23:0] z0_scaled;
  logic signed [23:0] tanl_scaled;
  logic signed [23:0] kink_scaled;

  always_ff @(posedge clk_phase[SUM_PHASE_A]) begin
    phi0_scaled <= 24'((38'(product[op_unit(OP_A)]) + 38'(product[op_unit(OP_A + 1)])
                      + 38'(product[op_unit(OP_A + 2)]) + 38'(product[op_unit(OP_A + 3)])) >>> 14);
  end

  always_ff @(posedge clk_phase[SUM_PHASE_B]) begin
    kappa_scaled <= 24'((38'(product[op_unit(OP_B)]) + 38'(product[op_unit(OP_B + 1)])
                       + 38'(product[op_unit(OP_B + 2)]) + 38'(product[op_unit(OP_B + 3)])) >>> 14);
  end

  always_ff @(posedge clk_phase[SUM_PHASE_C]) begin
    z0_scaled <= 24'((38'(product[op_unit(OP_C)]) + 38'(product[op_unit(OP_C + 1)])
                    + 38'(product[op_unit(OP_C + 2)]) + 38'(product[op_unit(OP_C + 3)])) >>> 14);
  end

  always_ff @(posedge clk_phase[SUM_PHASE_D]) begin
    tanl_scaled <= 24'((38'(product[op_unit(OP_D)]) + 38'(product[op_unit(OP_D + 1)])
                      + 38'(product[op_unit(OP_D + 2)]) + 38'(product[op_unit(OP_D + 3)])) >>> 14);
  end

  always_ff @(posedge clk_phase[SUM_PHASE_E]) begin
    kink_scaled <= 24'((38'(product[op_unit(OP_E)]) + 38'(product[op_unit(OP_E + 1)])
                      + 38'(product[op_unit(OP_E + 2)])) >>> 14);
  end

  // Clamp
  always_ff @(posedge clk_fit) begin
    if (phi0_scaled < 24'sd0) begin
      phi0 <= 16'd0;
    end else if (phi0_scaled > 24'sd65535) begin
      phi0 <= 16'd65535;
    end else begin
      phi0 <= phi0_scaled[15:0];
    end

    if (kappa_scaled < -24'sd8192) begin
      kappa <= -14'sd8192;
    end else if (kappa_scaled > 24'sd8191) begin
      kappa <= 14'sd8191;
    end else begin
      kappa <= kappa_scaled[13:0];
    end

    if (z0_scaled < -24'sd2048) begin
      z0 <= -12'sd2048;
    end else if (z0_scaled > 24'sd2047) begin
      z0 <= 12'sd2047;
    end else begin
      z0 <= z0_scaled[11:0];
    end

    if (tanl_scaled < -24'sd512) begin
      tanl <= -10'sd512;
    end else if (tanl_scaled > 24'sd511) begin
      tanl <= 10'sd511;
    end else begin
      tanl <= tanl_scaled[9:0];
    end

    if (kink_scaled < -24'sd32768) begin
      kink <= -16'sd32768;
    end else if (kink_scaled > 24'sd32767) begin
      kink <= 16'sd32767;
    end else begin
      kink <= kink_scaled[15:0];
    end
  end

  // Delay chains
  logic [PHI0_AT_BEAT:0][15:0]   phi0_delay;
  logic [KAPPA_AT_BEAT:0][13:0]  kappa_delay;
  logic [Z0_AT_BEAT:0][11:0]     z0_delay;
  logic [TANL_AT_BEAT1:0][9:0]   tanl_delay;
  logic [PARITY_AT_BEAT:0][0:0]  parity_delay;

  period_delay #(.WIDTH(16), .STAGES(PHI0_AT_BEAT)) u_phi0_delay (
    .clk (clk_phase[wrap(READY_PHI0 - 1)]),
    .d   (phi0),
    .q   (phi0_delay)
  );

  period_delay #(.WIDTH(14), .STAGES(KAPPA_AT_BEAT)) u_kappa_delay (
    .clk (clk_phase[wrap(READY_KAPPA - 1)]),
    .d   (kappa),
    .q   (kappa_delay)
  );

  period_delay #(.WIDTH(12), .STAGES(Z0_AT_BEAT)) u_z0_delay (
    .clk (clk_phase[wrap(READY_Z0 - 1)]),
    .d   (z0),
    .q   (z0_delay)
  );

  period_delay #(.WIDTH(10), .STAGES(TANL_AT_BEAT1)) u_tanl_delay (
    .clk (clk_phase[wrap(READY_TANL - 1)]),
    .d   (tanl),
    .q   (tanl_delay)
  );

  period_delay #(.WIDTH(1), .STAGES(PARITY_AT_BEAT)) u_parity_delay (
    .clk (clk_phase[PERIOD - 1]),
    .d   (fit_parity),
    .q   (parity_delay)
  );

  // Strip bins
  logic [3:0][7:0] strip_bins_next;
  logic [3:0][7:0] strip_bins;

  for (genvar s = 0; s < 4; s++) begin : g_bin
    logic signed [26:0] strip_phi;

    assign strip_phi = 27'($signed({1'b0, phi0_delay[PHI0_AT_BINS]}))
                     + 27'(product[op_unit(OP_EXTRAP + s)] >>> 10);

    always_comb begin
      if (strip_phi < 27'sd0) begin
        strip_bins_next[s] = 8'd0;
      end else if (strip_phi > 27'sd65535) begin
        strip_bins_next[s] = 8'd255;
      end else begin
        strip_bins_next[s] = strip_phi[15:8];
      end
    end
  end

  always_ff @(posedge clk_phase[SUM_PHASE_EXTRAP]) begin
    strip_bins <= strip_bins_next;
  end

  // Chi-square
  logic signed [35:0] kink_square;
  logic        [8:0]  chi2;

  assign kink_square = product[op_unit(OP_CHI2)];

  always_ff @(posedge clk_phase[SUM_PHASE_CHI2]) begin
    if (kink_square > 36'sd32767) begin
      chi2 <= 9'd511;
    end else begin
      chi2 <= kink_square[14:6];
    end
  end

  logic [CHI2_AT_BEAT:0][8:0]  chi2_delay;
  logic [BINS_AT_BEAT:0][31:0] strip_bins_delay;

  period_delay #(.WIDTH(9), .STAGES(CHI2_AT_BEAT)) u_chi2_delay (
    .clk (clk_phase[wrap(READY_CHI2 - 1)]),
    .d   (chi2),
    .q   (chi2_delay)
  );

  period_delay #(.WIDTH(32), .STAGES(BINS_AT_BEAT)) u_bins_delay (
    .clk (clk_phase[wrap(READY_BINS - 1)]),
    .d   (strip_bins),
    .q   (strip_bins_delay)
  );

  // Result beats
  logic [47:0] beat0;
  logic [47:0] beat1;
  logic [9:0]  tanl_beat0;
  logic [9:0]  tanl_beat1;

  assign tanl_beat0 = tanl_delay[TANL_AT_BEAT0];
  assign tanl_beat1 = tanl_delay[TANL_AT_BEAT1];

  assign beat0 = {1'b1, parity_delay[PARITY_AT_BEAT], phi0_delay[PHI0_AT_BEAT],
                  kappa_delay[KAPPA_AT_BEAT], z0_delay[Z0_AT_BEAT], tanl_beat0[9:6]};
  assign beat1 = {1'b0, tanl_beat1[5:0], chi2_delay[CHI2_AT_BEAT], strip_bins_delay[BINS_AT_BEAT]};

  assign beat_valid = live[BEAT0] || live[BEAT1];

  always_comb begin
    if (live[BEAT0]) begin
      beat_data = beat0;
    end else if (live[BEAT1]) begin
      beat_data = beat1;
    end else begin
      beat_data = '0;
    end
  end

  // Bits of tanl outside each beat
  logic unused_tanl;

  assign unused_tanl = ^{tanl_beat0[5:0], tanl_beat1[9:6]};

  // Schedule checks
  // They begin once a reset has acted, as in seed_buffers.sv.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    assert (FIT_MULTIPLIERS == 8 || FIT_MULTIPLIERS == 12);
    if (rst) begin
      checks_on <= 1'b1;
    end
    if (checks_on && !rst) begin
      assert (!(live[BEAT0] && live[BEAT1]));
    end
  end

endmodule
