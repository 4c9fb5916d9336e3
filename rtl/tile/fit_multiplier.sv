// Signed 18x18 multiplier in two stages: three 18x6 partial products, then their sum
module fit_multiplier (
  input  logic               clk,
  input  logic signed [17:0] multiplicand,
  input  logic signed [17:0] multiplier,
  output logic signed [35:0] product
);

  logic signed [23:0] partial_low;
  logic signed [23:0] partial_middle;
  logic signed [23:0] partial_high;

  // Lower digits are unsigned, the top digit carries the sign
  always_ff @(posedge clk) begin
    partial_low    <= 24'(multiplicand) * 24'($signed({1'b0, multiplier[5:0]}));
    partial_middle <= 24'(multiplicand) * 24'($signed({1'b0, multiplier[11:6]}));
    partial_high   <= 24'(multiplicand) * 24'($signed(multiplier[17:12]));
  end

  always_ff @(posedge clk) begin
    product <= (36'(partial_high) <<< 12) + (36'(partial_middle) <<< 6) + 36'(partial_low);
  end

endmodule
