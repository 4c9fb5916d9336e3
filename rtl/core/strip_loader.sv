// Loads each crossing's strip-occupancy bitmap into the buffer of its parity. A buffer
// is free, loading, loaded (waiting for its dispatch) or in use until its crossing
// has sent its last candidate. Each 32-bit word has its own clock gate, so the 2,048
// bitmap flops carry no enable multiplexer, and a release clears a whole buffer.
module strip_loader (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,
  input  logic          take_enable,

  // stream
  input  logic          strip_valid,
  output logic          strip_ready,
  input  logic [31:0]   strip_data,
  input  logic          strip_last,

  // buffer hand-over
  input  logic [1:0]    take_bitmap,
  input  logic [1:0]    release_bitmap,
  output logic [1:0]    loaded,
  output logic [1:0]    held,
  output logic          loading,
  output logic          strip_complete,
  output logic          drop,

  // bins of strip layer s in buffer q at [1024q + 256s +: 256]
  output logic [2047:0] bitmap
);

  typedef enum logic [1:0] {
    FREE,
    LOADING,
    LOADED,
    IN_USE
  } buffer_state_t;

  buffer_state_t [1:0] state;
  logic                buffer;
  logic [5:0]          word_count;
  logic                ready_q;
  logic                taken;
  logic [1:0]          open;

  // write stage
  logic                write_q;
  logic                write_buffer_q;
  logic [4:0]          write_word_q;
  logic [31:0]         data_q;
  logic [1:0][31:0]    bus;
  logic [1:0][31:0]    word_enable;
  logic [1:0][31:0]    word_clock;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      open[q] = (state[q] == FREE) | (state[q] == LOADING);
      held[q] = state[q] != FREE;
      loaded[q] = state[q] == LOADED;
    end
  end

  assign loading        = (state[0] == LOADING) | (state[1] == LOADING);
  assign strip_ready    = ready_q & take_enable;
  assign taken          = strip_valid & strip_ready;
  assign strip_complete = taken & strip_last;

  // stream side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer     <= 1'b0;
      word_count <= '0;
      ready_q    <= 1'b0;
      write_q    <= 1'b0;
      drop       <= 1'b0;
    end else begin
      write_q <= taken & ~word_count[5];
      drop    <= taken & word_count[5];
      if (strip_complete) begin
        buffer     <= ~buffer;
        word_count <= '0;
      end else if (taken && !word_count[5]) begin
        word_count <= word_count + 6'd1;
      end
      ready_q <= strip_complete ? open[~buffer] : open[buffer];
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      data_q         <= strip_data;
      write_buffer_q <= buffer;
      write_word_q   <= word_count[4:0];
    end
  end

  // buffer states
  for (genvar q = 0; q < 2; q++) begin : g_state
    always_ff @(posedge clk) begin
      if (!rst_n || release_bitmap[q]) begin
        state[q] <= FREE;
      end else if (taken && buffer == 1'(q)) begin
        state[q] <= strip_last ? LOADED : LOADING;
      end else if (take_bitmap[q] && state[q] == LOADED) begin
        state[q] <= IN_USE;
      end
    end
  end

  // bitmap words behind their clock gates
  for (genvar q = 0; q < 2; q++) begin : g_buffer
    assign bus[q] = (!rst_n || release_bitmap[q]) ? 32'd0 : data_q;

    for (genvar w = 0; w < 32; w++) begin : g_word
      assign word_enable[q][w] = !rst_n || release_bitmap[q]
                               || (write_q && write_buffer_q == 1'(q) && write_word_q == 5'(w));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (word_enable[q][w]),
        .test_enable (test_enable),
        .clk_gated   (word_clock[q][w])
      );

      logic [31:0] bits;

      always_ff @(posedge word_clock[q][w]) begin
        bits <= bus[q];
      end

      assign bitmap[1024*q + 32*w +: 32] = bits;
    end
  end

endmodule
