// Momentum grids of both parities: 8 phi by 4 eta cells of 18 bits, saturating.
// Up to four results land in one cycle, possibly in one cell, so each cell sums its
// own arrivals and adds them to its total in the same cycle.
module isolation (
  input  logic         clk,
  input  logic         rst_n,

  // checked results that count in the grid
  input  logic [3:0]   add_valid,
  input  logic [3:0]   add_parity,
  input  logic [19:0]  add_cell,
  input  logic [11:0]  add_weight,

  // release of a crossing clears its grid
  input  logic [1:0]   clear,

  // cell read for the isolation sums
  input  logic         read_parity,
  input  logic [4:0]   read_cell,
  output logic [17:0]  read_value
);

  logic [63:0][9:0]  arrivals;
  logic [63:0][17:0] total;

  // arrivals of this cycle, cell by cell
  always_comb begin
    for (int c = 0; c < 64; c++) begin
      arrivals[c] = '0;
      for (int j = 0; j < 4; j++) begin
        if (add_valid[j] && {add_parity[j], add_cell[5*j +: 5]} == 6'(c)) begin
          arrivals[c] = arrivals[c] + (10'd1 << add_weight[3*j +: 3]);
        end
      end
    end
  end

  // saturating totals
  for (genvar c = 0; c < 64; c++) begin : g_cell
    logic [18:0] sum;

    assign sum = {1'b0, total[c]} + 19'(arrivals[c]);

    always_ff @(posedge clk) begin
      if (!rst_n || clear[c/32]) begin
        total[c] <= '0;
      end else if (sum[18]) begin
        total[c] <= '1;
      end else begin
        total[c] <= sum[17:0];
      end
    end
  end

  assign read_value = total[{read_parity, read_cell}];

endmodule
