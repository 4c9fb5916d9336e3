// Behavioural 128x64 SRAM macro with overwriting writes and rd_out held between reads
module fakeram7_128x64 (
  output reg  [63:0]   rd_out,
  input  wire [6:0]    addr_in,
  input  wire          we_in,
  input  wire [63:0]   wd_in,
  input  wire          clk,
  input  wire          ce_in
);

  reg  [63:0]   mem [0:127];

  wire          fault_on;
  wire [6:0]    fault_addr;
  wire [63:0]   fault_mask;
  wire          fault_value;

  sram_fault #(
    .ADDR_BITS (7),
    .DATA_BITS (64)
  ) u_fault (
    .fault_on    (fault_on),
    .fault_addr  (fault_addr),
    .fault_mask  (fault_mask),
    .fault_value (fault_value)
  );

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else if (fault_on && addr_in == fault_addr) begin
        rd_out <= fault_value ? (mem[addr_in] | fault_mask) : (mem[addr_in] & ~fault_mask);
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
