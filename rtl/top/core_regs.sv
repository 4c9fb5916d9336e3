// Core register block on the core clock. It serves the AHB front end's requests, drives the
// pipeline's configuration, reads its counters and status, and sends tile configuration writes
// as two tile bus cycles. It also answers the TAP's BIST start and status requests. After a core
// reset it acts on a request only once it has seen that request low, and it tells each
// requester so through a flag that stays up until then. Read data and the TAP's status word are
// held across a core reset, so the other domain never samples them as they change.
module core_regs (
  input  logic          clk,
  input  logic          rst_n,

  // AHB front end
  input  logic          ahb_req,
  input  logic [9:0]    ahb_addr,
  input  logic          ahb_write,
  input  logic [31:0]   ahb_wdata,
  output logic          ahb_ack,
  output logic [31:0]   ahb_rdata,
  output logic          ahb_in_reset,

  // TAP
  input  logic          tap_bist_req,
  output logic          tap_bist_ack,
  output logic          tap_in_reset,
  input  logic          tap_status_req,
  output logic          tap_status_ack,
  output logic [31:0]   tap_status,

  // memory BIST
  output logic          bist_start_register,
  output logic          bist_start_tap,
  input  logic [31:0]   bist_status,

  // pipeline configuration
  output logic          cfg_enable,
  output logic [47:0]   cfg_phi_win,
  output logic [47:0]   cfg_zmin,
  output logic [47:0]   cfg_zmax,
  output logic [3:0]    cfg_sweep_lead,
  output logic [11:0]   cfg_slope_tol,
  output logic [8:0]    cfg_chi2_max,
  output logic [12:0]   cfg_kappa_max,
  output logic [2:0]    cfg_strip_max,
  output logic [15:0]   cfg_iso_max,
  output logic [9:0]    cfg_deadline,

  // pipeline counters and status
  output logic [9:0]    cnt_clear,
  input  logic [63:0]   cnt_hit_drop,
  input  logic [15:0]   cnt_strip_drop,
  input  logic [15:0]   cnt_group_drop,
  input  logic [15:0]   cnt_list_drop,
  input  logic [15:0]   cnt_quad_drop,
  input  logic [15:0]   cnt_cand_drop,
  input  logic [31:0]   cnt_fits,
  input  logic [4:0]    drop_seen,
  input  logic [14:0]   crossing_number,
  input  logic          load_partial,
  input  logic [1:0]    bank_busy,
  input  logic          cand_pending,

  // tile configuration bus
  output logic          tile_cfg_valid,
  output logic [5:0]    tile_cfg_addr,
  output logic [15:0]   tile_cfg_data
);

  // Word offsets, which are also the bits of the one-hot select
  localparam int ID          = 'h00;
  localparam int CTRL        = 'h01;
  localparam int STATUS      = 'h02;
  localparam int CROSSINGS   = 'h03;
  localparam int PHI_WIN01   = 'h04;
  localparam int PHI_WIN12   = 'h05;
  localparam int PHI_WIN23   = 'h06;
  localparam int Z_WIN01     = 'h07;
  localparam int Z_WIN12     = 'h08;
  localparam int Z_WIN23     = 'h09;
  localparam int SWEEP_LEAD  = 'h0A;
  localparam int SLOPE_TOL   = 'h0B;
  localparam int CHI2_MAX    = 'h0C;
  localparam int KAPPA_MAX   = 'h0D;
  localparam int STRIP_MAX   = 'h0E;
  localparam int ISO_MAX     = 'h0F;
  localparam int DEADLINE    = 'h10;
  localparam int TILE_TARGET = 'h11;
  localparam int REVISION    = 'h12;
  localparam int HIT_DROP0   = 'h14;
  localparam int HIT_DROP1   = 'h15;
  localparam int HIT_DROP2   = 'h16;
  localparam int HIT_DROP3   = 'h17;
  localparam int STRIP_DROP  = 'h18;
  localparam int GROUP_DROP  = 'h19;
  localparam int LIST_DROP   = 'h1A;
  localparam int QUAD_DROP   = 'h1B;
  localparam int CAND_DROP   = 'h1C;
  localparam int FITS        = 'h1D;
  localparam int BIST_CTRL   = 'h20;
  localparam int BIST_STATUS = 'h21;
  localparam int OFFSETS     = 'h22;

  localparam logic [31:0] BLOCK_ID    = 32'h4454_4631;
  localparam logic [31:0] REVISION_ID = 32'h0000_0102;
  localparam logic [5:0]  TILE_SELECT = 6'd63;

  logic          ahb_req_sync;
  logic          ahb_in_reset_before;
  logic          tap_bist_req_sync;
  logic          tap_status_req_sync;

  logic          capture;
  logic          decode;
  logic          perform;
  logic [OFFSETS-1:0] select;
  logic [9:0]    address;
  logic          write;
  logic [31:0]   wdata;
  logic          tile_write;
  logic          tile_second;
  logic          write_done;
  logic [31:0]   read_word;
  logic [31:0]   status_word;
  logic          revision_select;
  logic          status_clear;
  logic          dropped;

  logic [15:0]   phi_win01;
  logic [15:0]   phi_win12;
  logic [15:0]   phi_win23;
  logic [31:0]   z_win01;
  logic [31:0]   z_win12;
  logic [31:0]   z_win23;
  logic [3:0]    tile_target;

  // Synchronizers
  // The core reset does not clear them. A cleared stage would read a request that is still up as
  // low for two cycles, and the block would then act on a request from before the reset.
  sync_2ff #(
    .WIDTH (3)
  ) u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({tap_status_req, tap_bist_req, ahb_req}),
    .q     ({tap_status_req_sync, tap_bist_req_sync, ahb_req_sync})
  );

  // Requests seen low since reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_in_reset <= 1'b1;
      tap_in_reset <= 1'b1;
    end else begin
      if (!ahb_req_sync) begin
        ahb_in_reset <= 1'b0;
      end
      if (!tap_bist_req_sync) begin
        tap_in_reset <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    ahb_in_reset_before <= ahb_in_reset;
  end

  // AHB request: capture, decode, perform, acknowledge
  assign capture = ahb_req_sync & !ahb_in_reset & !ahb_ack & !decode & !perform & !tile_second;

  always_ff @(posedge clk) begin
    if (capture) begin
      address <= ahb_addr;
      write   <= ahb_write;
      wdata   <= ahb_wdata;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < OFFSETS; i++) begin
      select[i] <= address == 10'(i);
    end
    tile_write <= write & (address[9:6] == 4'h1) & (address[5:0] != TILE_SELECT);
  end

  assign write_done = (perform & !tile_write) | tile_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode      <= 1'b0;
      perform     <= 1'b0;
      tile_second <= 1'b0;
    end else begin
      decode      <= capture;
      perform     <= decode;
      tile_second <= perform & tile_write;
    end
  end

  // Acknowledge
  // A core reset keeps an acknowledge up for two cycles after it raises the in-reset flag. The
  // front end then reads 01, 11 and 10 in turn, never 00, and ends the access with ERROR.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_ack <= ahb_ack & !ahb_in_reset_before;
    end else begin
      ahb_ack <= write_done | (ahb_ack & ahb_req_sync);
    end
  end

  assert property (@(posedge clk) $rose(ahb_in_reset) && $past(ahb_ack) |-> ahb_ack);
  assert property (@(posedge clk) $rose(ahb_in_reset) && $past(ahb_ack) |=> ahb_ack);

  // Writable registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable     <= 1'b0;
      phi_win01      <= 16'd1024;
      phi_win12      <= 16'd1024;
      phi_win23      <= 16'd1024;
      z_win01        <= 32'h07FF_F800;
      z_win12        <= 32'h07FF_F800;
      z_win23        <= 32'h07FF_F800;
      cfg_sweep_lead <= 4'd2;
      cfg_slope_tol  <= 12'd256;
      cfg_chi2_max   <= 9'd64;
      cfg_kappa_max  <= 13'd8191;
      cfg_strip_max  <= 3'd0;
      cfg_iso_max    <= 16'd256;
      cfg_deadline   <= 10'd704;
      tile_target    <= 4'd8;
    end else if (perform && write) begin
      if (select[CTRL])        cfg_enable     <= wdata[0];
      if (select[PHI_WIN01])   phi_win01      <= wdata[15:0];
      if (select[PHI_WIN12])   phi_win12      <= wdata[15:0];
      if (select[PHI_WIN23])   phi_win23      <= wdata[15:0];
      if (select[Z_WIN01])     z_win01        <= wdata;
      if (select[Z_WIN12])     z_win12        <= wdata;
      if (select[Z_WIN23])     z_win23        <= wdata;
      if (select[SWEEP_LEAD])  cfg_sweep_lead <= wdata[3:0];
      if (select[SLOPE_TOL])   cfg_slope_tol  <= wdata[11:0];
      if (select[CHI2_MAX])    cfg_chi2_max   <= wdata[8:0];
      if (select[KAPPA_MAX])   cfg_kappa_max  <= wdata[12:0];
      if (select[STRIP_MAX])   cfg_strip_max  <= wdata[2:0];
      if (select[ISO_MAX])     cfg_iso_max    <= wdata[15:0];
      if (select[DEADLINE])    cfg_deadline   <= wdata[9:0];
      if (select[TILE_TARGET]) tile_target    <= wdata[3:0];
    end
  end

  assign cfg_phi_win = {phi_win23, phi_win12, phi_win01};
  assign cfg_zmin    = {z_win23[15:0], z_win12[15:0], z_win01[15:0]};
  assign cfg_zmax    = {z_win23[31:16], z_win12[31:16], z_win01[31:16]};

  // Counter clears and BIST start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_clear           <= '0;
      bist_start_register <= 1'b0;
    end else begin
      cnt_clear[0]        <= perform & write & select[HIT_DROP0];
      cnt_clear[1]        <= perform & write & select[HIT_DROP1];
      cnt_clear[2]        <= perform & write & select[HIT_DROP2];
      cnt_clear[3]        <= perform & write & select[HIT_DROP3];
      cnt_clear[4]        <= perform & write & select[STRIP_DROP];
      cnt_clear[5]        <= perform & write & select[GROUP_DROP];
      cnt_clear[6]        <= perform & write & select[LIST_DROP];
      cnt_clear[7]        <= perform & write & select[QUAD_DROP];
      cnt_clear[8]        <= perform & write & select[CAND_DROP];
      cnt_clear[9]        <= perform & write & select[FITS];
      bist_start_register <= perform & write & select[BIST_CTRL] & wdata[0];
    end
  end

  // Tile configuration bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_cfg_valid <= 1'b0;
      tile_cfg_addr  <= '0;
      tile_cfg_data  <= '0;
    end else if (perform && tile_write) begin
      tile_cfg_valid <= 1'b1;
      tile_cfg_addr  <= TILE_SELECT;
      tile_cfg_data  <= {12'd0, tile_target};
    end else if (tile_second) begin
      tile_cfg_valid <= 1'b1;
      tile_cfg_addr  <= address[5:0];
      tile_cfg_data  <= wdata[15:0];
    end else begin
      tile_cfg_valid <= 1'b0;
    end
  end

  // Sticky drop flag, STATUS[6]
  // Any drop step seen sets it, also in the cycle of a clear. A write to STATUS with bit 6 set
  // clears it; the other bits of STATUS are read-only.
  assign status_clear = perform & write & select[STATUS] & wdata[6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= 1'b0;
    end else begin
      dropped <= (|drop_seen) | (dropped & !status_clear);
    end
  end

  // Read data
  // REVISION has no select register of its own: it decodes the held address.
  assign status_word     = {25'd0, dropped, cand_pending, bist_status[2], bank_busy, load_partial, cfg_enable};
  assign revision_select = address == 10'(REVISION);

  always_comb begin
    read_word = ({32{select[ID]}}          & BLOCK_ID)
              | ({32{select[CTRL]}}        & {31'd0, cfg_enable})
              | ({32{select[STATUS]}}      & status_word)
              | ({32{select[CROSSINGS]}}   & {17'd0, crossing_number})
              | ({32{select[PHI_WIN01]}}   & {16'd0, phi_win01})
              | ({32{select[PHI_WIN12]}}   & {16'd0, phi_win12})
              | ({32{select[PHI_WIN23]}}   & {16'd0, phi_win23})
              | ({32{select[Z_WIN01]}}     & z_win01)
              | ({32{select[Z_WIN12]}}     & z_win12)
              | ({32{select[Z_WIN23]}}     & z_win23)
              | ({32{select[SWEEP_LEAD]}}  & {28'd0, cfg_sweep_lead})
              | ({32{select[SLOPE_TOL]}}   & {20'd0, cfg_slope_tol})
              | ({32{select[CHI2_MAX]}}    & {23'd0, cfg_chi2_max})
              | ({32{select[KAPPA_MAX]}}   & {19'd0, cfg_kappa_max})
              | ({32{select[STRIP_MAX]}}   & {29'd0, cfg_strip_max})
              | ({32{select[ISO_MAX]}}     & {16'd0, cfg_iso_max})
              | ({32{select[DEADLINE]}}    & {22'd0, cfg_deadline})
              | ({32{select[TILE_TARGET]}} & {28'd0, tile_target})
              | ({32{revision_select}}     & REVISION_ID)
              | ({32{select[HIT_DROP0]}}   & {16'd0, cnt_hit_drop[15:0]})
              | ({32{select[HIT_DROP1]}}   & {16'd0, cnt_hit_drop[31:16]})
              | ({32{select[HIT_DROP2]}}   & {16'd0, cnt_hit_drop[47:32]})
              | ({32{select[HIT_DROP3]}}   & {16'd0, cnt_hit_drop[63:48]})
              | ({32{select[STRIP_DROP]}}  & {16'd0, cnt_strip_drop})
              | ({32{select[GROUP_DROP]}}  & {16'd0, cnt_group_drop})
              | ({32{select[LIST_DROP]}}   & {16'd0, cnt_list_drop})
              | ({32{select[QUAD_DROP]}}   & {16'd0, cnt_quad_drop})
              | ({32{select[CAND_DROP]}}   & {16'd0, cnt_cand_drop})
              | ({32{select[FITS]}}        & cnt_fits)
              | ({32{select[BIST_STATUS]}} & bist_status);
  end

  // The core reset leaves the read data alone, because the front end may be taking it
  always_ff @(posedge clk) begin
    if (perform && !write) begin
      ahb_rdata <= read_word;
    end
  end

  // TAP BIST start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_bist_ack   <= 1'b0;
      bist_start_tap <= 1'b0;
    end else begin
      tap_bist_ack   <= tap_bist_req_sync & !tap_in_reset;
      bist_start_tap <= tap_bist_req_sync & !tap_in_reset & !tap_bist_ack;
    end
  end

  // TAP status snapshot, held from one request to the next
  // The core reset does not touch this handshake. Clearing the acknowledge under a raised request
  // would add transitions to the loop that the TAP keeps going, and the TAP could then take a copy
  // on an acknowledge older than its request, or as the word is cleared.
  always_ff @(posedge clk) begin
    tap_status_ack <= tap_status_req_sync;
    if (tap_status_req_sync && !tap_status_ack) begin
      tap_status <= bist_status;
    end
  end

endmodule
