// Tile configuration registers on the shared configuration bus
module tile_config (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              cfg_valid,
  input  logic [5:0]        cfg_addr,
  input  logic [15:0]       cfg_data,
  input  logic [2:0]        tile_id,
  output logic [22:0][15:0] coef
);

  localparam logic [5:0] SELECT_ADDR = 6'd63;
  localparam int         REGISTERS   = 23;

  function automatic logic [15:0] reset_value(int index);
    case (index)
      0:       return 16'd14193;
      1:       return 16'd7644;
      2:       return 16'd985;
      3:       return 16'(-6438);
      4:       return 16'(-1229);
      5:       return 16'(-432);
      6:       return 16'd379;
      7:       return 16'd1282;
      8:       return 16'd14193;
      9:       return 16'd7644;
      10:      return 16'd985;
      11:      return 16'(-6438);
      12:      return 16'(-4914);
      13:      return 16'(-1727);
      14:      return 16'd1514;
      15:      return 16'd5127;
      16:      return 16'(-17476);
      17:      return 16'd0;
      18:      return 16'd15420;
      19:      return 16'd25920;
      20:      return 16'd35968;
      21:      return 16'd48768;
      default: return 16'd64000;
    endcase
  endfunction

  // Tile select
  logic selected;

  always_ff @(posedge clk) begin
    if (rst) begin
      selected <= 1'b0;
    end else if (cfg_valid && cfg_addr == SELECT_ADDR) begin
      selected <= cfg_data[3] || cfg_data[2:0] == tile_id;
    end
  end

  // Coefficient registers
  for (genvar r = 0; r < REGISTERS; r++) begin : g_coef
    logic        write;
    logic        clk_coef;
    logic [15:0] value;

    assign write = cfg_valid && selected && cfg_addr == 6'(r);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write || rst),
      .test_enable (scan_en),
      .clk_gated   (clk_coef)
    );

    always_ff @(posedge clk_coef) begin
      if (rst) begin
        value <= reset_value(r);
      end else begin
        value <= cfg_data;
      end
    end

    assign coef[r] = value;
  end

endmodule
