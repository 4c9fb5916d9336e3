// Takes one pixel layer's hit stream into the hit table bank of its crossing
module hit_loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        take_enable,

  // stream
  input  logic        hit_valid,
  output logic        hit_ready,
  input  logic [63:0] hit_data,
  input  logic        hit_last,

  // bank p takes words of this layer
  input  logic [1:0]  bank_open,

  // table write
  output logic        write_req,
  output logic        write_bank,
  output logic [6:0]  write_addr,
  output logic [63:0] write_data,

  // events
  output logic        word_taken,
  output logic        last_taken,
  output logic [7:0]  stored_count,
  output logic        drop
);

  logic       bank;
  logic [7:0] count;
  logic       ready_q;
  logic       hit_word;

  assign hit_ready  = ready_q & take_enable;
  assign word_taken = hit_valid & hit_ready;
  assign last_taken = word_taken & hit_last;
  assign hit_word   = word_taken & ~hit_data[63];

  // hits beyond 128 are dropped
  assign write_req    = hit_word & ~count[7];
  assign write_bank   = bank;
  assign write_addr   = count[6:0];
  assign write_data   = hit_data;
  assign stored_count = count + 8'(write_req);

  // the drop count takes its event a cycle late, off the input path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank    <= 1'b0;
      count   <= '0;
      ready_q <= 1'b0;
      drop    <= 1'b0;
    end else begin
      drop <= hit_word & count[7];
      if (last_taken) begin
        bank  <= ~bank;
        count <= '0;
      end else begin
        count <= stored_count;
      end
      ready_q <= last_taken ? bank_open[~bank] : bank_open[bank];
    end
  end

endmodule
