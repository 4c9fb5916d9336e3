// Register chain that moves a value one schedule period per stage
module period_delay #(
  parameter int WIDTH  = 16,
  parameter int STAGES = 1
) (
  input  logic                         clk,
  input  logic [WIDTH-1:0]             d,
  output logic [STAGES:0][WIDTH-1:0]   q
);

  assign q[0] = d;

  if (STAGES == 0) begin : g_none
    logic unused_clk;

    assign unused_clk = clk;
  end

  for (genvar k = 1; k <= STAGES; k++) begin : g_stage
    logic [WIDTH-1:0] held;

    always_ff @(posedge clk) begin
      held <= q[k-1];
    end

    assign q[k] = held;
  end

endmodule
