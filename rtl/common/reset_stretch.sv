// Holds a synchronized reset low for CYCLES more clock cycles after it releases. It asserts
// asynchronously with its input, like the synchronizer in front of it.
module reset_stretch #(
  parameter int CYCLES = 8
) (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  localparam int WIDTH = $clog2(CYCLES);
  localparam logic [WIDTH-1:0] LAST = WIDTH'(CYCLES - 1);

  logic [WIDTH-1:0] count;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      count     <= '0;
      rst_n_out <= 1'b0;
    end else begin
      if (!rst_n_out) begin
        count <= count + 1'b1;
      end
      if (count == LAST) begin
        rst_n_out <= 1'b1;
      end
    end
  end

endmodule
