// Bounds of the doublet builder's queue pointers, bound into every doublet_builder for the proof
// in doublet_pointers.sby. From the first reset on, the read and write pointers stay below DEPTH,
// so the queue of ten entries of list 23 is never read past its end.
module doublet_pointer_bounds #(
  parameter int DEPTH         = 8,
  parameter int POINTER_WIDTH = 3
) (
  input logic                     clk,
  input logic                     rst_n,
  input logic [POINTER_WIDTH-1:0] read_pointer,
  input logic [POINTER_WIDTH-1:0] write_pointer
);

  // set at the first reset; before it the pointers hold whatever they powered up with
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      assert (read_pointer < POINTER_WIDTH'(DEPTH));
      assert (write_pointer < POINTER_WIDTH'(DEPTH));
    end
  end

endmodule

bind doublet_builder doublet_pointer_bounds #(.DEPTH(DEPTH), .POINTER_WIDTH(POINTER_WIDTH)) u_pointer_bounds (
  .clk           (clk),
  .rst_n         (rst_n),
  .read_pointer  (read_pointer),
  .write_pointer (write_pointer)
);
