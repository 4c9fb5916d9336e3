// Fitter tile: seed buffers, fit engine and configuration registers behind
// registered pins. Scan ports are stitched after placement.
module dtf_tile #(
  parameter int FIT_MULTIPLIERS = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        seed_valid,
  input  logic [35:0] seed_data,
  output logic        seed_credit,
  output logic        res_valid,
  output logic [47:0] res_data,
  input  logic        cfg_valid,
  input  logic [5:0]  cfg_addr,
  input  logic [15:0] cfg_data,
  input  logic [2:0]  tile_id,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic rst_n_pin;
  logic rst;

  logic        seed_valid_pin;
  logic [35:0] seed_data_pin;
  logic        cfg_valid_pin;
  logic [5:0]  cfg_addr_pin;
  logic [15:0] cfg_data_pin;
  logic [2:0]  tile_id_pin;

  logic              issue_slot;
  logic              fit_start;
  logic              buffer_free;
  logic [3:0][15:0]  fit_phi;
  logic [3:0][17:0]  fit_z;
  logic              fit_parity;
  logic [22:0][15:0] coef;
  logic              beat_valid;
  logic [47:0]       beat_data;

  // Reset and input pins
  always_ff @(posedge clk) begin
    rst_n_pin <= rst_n;
  end

  assign rst = !rst_n_pin;

  always_ff @(posedge clk) begin
    if (rst) begin
      seed_valid_pin <= 1'b0;
      cfg_valid_pin  <= 1'b0;
    end else begin
      seed_valid_pin <= seed_valid;
      cfg_valid_pin  <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    seed_data_pin <= seed_data;
    cfg_addr_pin  <= cfg_addr;
    cfg_data_pin  <= cfg_data;
    tile_id_pin   <= tile_id;
  end

  // Configuration
  tile_config u_config (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .cfg_valid   (cfg_valid_pin),
    .cfg_addr    (cfg_addr_pin),
    .cfg_data    (cfg_data_pin),
    .tile_id     (tile_id_pin),
    .coef        (coef)
  );

  // Seeds
  seed_buffers u_seeds (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .seed_valid  (seed_valid_pin),
    .seed_data   (seed_data_pin),
    .issue_slot  (issue_slot),
    .fit_start   (fit_start),
    .buffer_free (buffer_free),
    .fit_phi     (fit_phi),
    .fit_z       (fit_z),
    .fit_parity  (fit_parity)
  );

  // Fits
  fit_engine #(
    .FIT_MULTIPLIERS (FIT_MULTIPLIERS)
  ) u_engine (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .fit_start   (fit_start),
    .fit_phi     (fit_phi),
    .fit_z       (fit_z),
    .fit_parity  (fit_parity),
    .coef        (coef),
    .issue_slot  (issue_slot),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data)
  );

  // Output pins
  always_ff @(posedge clk) begin
    if (rst) begin
      seed_credit <= 1'b0;
      res_valid   <= 1'b0;
      res_data    <= '0;
    end else begin
      seed_credit <= buffer_free;
      res_valid   <= beat_valid;
      res_data    <= beat_data;
    end
  end

  // Scan chains are inserted after placement.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out       = '0;

endmodule
