// Registered SRAM port shared by a few requesters in fixed priority, index 0 first.
// Write data above WRITE_WIDTH is zero, and with WRITE_WIDTH 0 the owner registers it.
module sram_port #(
  parameter int REQUESTERS  = 2,
  parameter int ADDR_WIDTH  = 7,
  parameter int DATA_WIDTH  = 64,
  parameter int WRITE_WIDTH = DATA_WIDTH,
  parameter int KEEP_WIDTH  = 34,
  parameter int TAG_WIDTH  = 1
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // requests
  input  logic [REQUESTERS-1:0]            req,
  input  logic [REQUESTERS-1:0]            write,
  input  logic [REQUESTERS*ADDR_WIDTH-1:0] addr,
  input  logic [REQUESTERS*DATA_WIDTH-1:0] wdata,
  input  logic [REQUESTERS*TAG_WIDTH-1:0]  tag,
  output logic [REQUESTERS-1:0]            grant,

  // macro pins
  output logic                             sram_ce,
  output logic                             sram_we,
  output logic [ADDR_WIDTH-1:0]            sram_addr,
  output logic [DATA_WIDTH-1:0]            sram_wd,
  input  logic [DATA_WIDTH-1:0]            sram_rd,

  // read issued to the macro this cycle
  output logic [REQUESTERS-1:0]            issued_read,
  output logic [TAG_WIDTH-1:0]             issued_tag,

  // read data, two cycles after issue
  output logic [REQUESTERS-1:0]            rvalid,
  output logic [TAG_WIDTH-1:0]             rtag,
  output logic [KEEP_WIDTH-1:0]            rdata
);

  logic [REQUESTERS-1:0] higher;
  logic [ADDR_WIDTH-1:0] addr_sel;
  logic [DATA_WIDTH-1:0] wdata_sel;
  logic [TAG_WIDTH-1:0]  tag_sel;
  logic                  write_sel;
  logic [REQUESTERS-1:0] read_returning;
  logic [TAG_WIDTH-1:0]  tag_returning;
  logic [DATA_WIDTH-1:0] unused_rd;
  logic [DATA_WIDTH-1:0] unused_wdata;

  // priority grant
  always_comb begin
    higher = '0;
    for (int i = 1; i < REQUESTERS; i++) begin
      higher[i] = higher[i-1] | req[i-1];
    end
  end

  assign grant = req & ~higher;

  // granted request
  always_comb begin
    addr_sel  = '0;
    wdata_sel = '0;
    tag_sel   = '0;
    write_sel = 1'b0;
    for (int i = 0; i < REQUESTERS; i++) begin
      if (grant[i]) begin
        addr_sel  = addr_sel | addr[i*ADDR_WIDTH +: ADDR_WIDTH];
        wdata_sel = wdata_sel | wdata[i*DATA_WIDTH +: DATA_WIDTH];
        tag_sel   = tag_sel | tag[i*TAG_WIDTH +: TAG_WIDTH];
        write_sel = write_sel | write[i];
      end
    end
  end

  // macro input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce     <= 1'b0;
      sram_we     <= 1'b0;
      sram_addr   <= '0;
      issued_read <= '0;
      issued_tag  <= '0;
    end else begin
      sram_ce     <= |req;
      sram_we     <= write_sel;
      sram_addr   <= addr_sel;
      issued_read <= grant & ~write;
      issued_tag  <= tag_sel;
    end
  end

  assign unused_wdata = wdata_sel;

  if (WRITE_WIDTH > 0) begin : g_write_data
    logic [WRITE_WIDTH-1:0] data_q;

    always_ff @(posedge clk) begin
      if (write_sel) begin
        data_q <= wdata_sel[WRITE_WIDTH-1:0];
      end
    end

    assign sram_wd = DATA_WIDTH'(data_q);
  end else begin : g_no_write_data
    assign sram_wd = '0;
  end

  // macro output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_returning <= '0;
      tag_returning  <= '0;
      rvalid         <= '0;
      rtag           <= '0;
    end else begin
      read_returning <= issued_read;
      tag_returning  <= issued_tag;
      rvalid         <= read_returning;
      rtag           <= tag_returning;
    end
  end

  // bits beyond KEEP_WIDTH are never used
  assign unused_rd = sram_rd;

  always_ff @(posedge clk) begin
    if (|read_returning) begin
      rdata <= sram_rd[KEEP_WIDTH-1:0];
    end
  end

endmodule
