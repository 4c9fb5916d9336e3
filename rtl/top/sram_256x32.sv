// 256x32 single-port SRAM with BIST access and chip enable held low in scan shift
module sram_256x32 (
  input  logic          clk,
  input  logic          test_shift,

  input  logic          ce,
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic [31:0]   wd,
  output logic [31:0]   rd,

  input  logic          bist_select,
  input  logic          bist_ce,
  input  logic          bist_we,
  input  logic [7:0]    bist_addr,
  input  logic [31:0]   bist_wd
);

  logic          mem_ce;
  logic          mem_we;
  logic [7:0]    mem_addr;
  logic [31:0]   mem_wd;

  assign mem_ce   = (bist_select ? bist_ce : ce) & !test_shift;
  assign mem_we   = bist_select ? bist_we : we;
  assign mem_addr = bist_select ? bist_addr : addr;
  assign mem_wd   = bist_select ? bist_wd : wd;

  fakeram7_256x32 u_mem (
    .clk     (clk),
    .ce_in   (mem_ce),
    .we_in   (mem_we),
    .addr_in (mem_addr),
    .wd_in   (mem_wd),
    .rd_out  (rd)
  );

endmodule
