// Loads each crossing's strip-occupancy bitmap into the buffer of its parity. A buffer
// is free, loading, loaded (waiting for its dispatch) or in use until its crossing
// has sent its last candidate. The buffer holds the bitmap dilated by one bin, so bit b
// is set when raw bin b-1, b or b+1 of its strip layer is. Bits 1 to 30 of each word
// sit behind the word's own clock gate. Bits 0 and 31 are enabled flops, because each
// also takes a raw bit of the adjacent word of its strip layer. Bit 0 takes the previous
// word's bit 31 when that word is written, so the word after the last one of a short
// bitmap gets it too. A release clears a whole buffer.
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

  // dilated bins of strip layer s in buffer q at [1024q + 256s +: 256]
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
  logic [31:0]         dilated;
  logic [1:0][29:0]    bus;
  logic [1:0][31:0]    word_write;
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

  // Dilate each word as it is written. Bit 0 still lacks the previous word's bit 31,
  // and bit 31 the next word's bit 0.
  always_comb begin
    dilated[0] = data_q[0] | data_q[1];
    for (int j = 1; j < 31; j++) begin
      dilated[j] = data_q[j-1] | data_q[j] | data_q[j+1];
    end
    dilated[31] = data_q[30] | data_q[31];
  end

  // bitmap words behind their clock gates
  for (genvar q = 0; q < 2; q++) begin : g_buffer
    logic clear;

    assign clear  = !rst_n || release_bitmap[q];
    assign bus[q] = clear ? 30'd0 : dilated[30:1];

    for (genvar w = 0; w < 32; w++) begin : g_word
      logic        write_word;
      logic [29:0] bits;
      logic        bottom;
      logic        top;

      assign write_word        = write_q && write_buffer_q == 1'(q) && write_word_q == 5'(w);
      assign word_write[q][w]  = write_word;
      assign word_enable[q][w] = clear || write_word;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (word_enable[q][w]),
        .test_enable (test_enable),
        .clk_gated   (word_clock[q][w])
      );

      always_ff @(posedge word_clock[q][w]) begin
        bits <= bus[q];
      end

      // the first word of a strip layer has no previous word
      if (w % 8 != 0) begin : g_previous
        always_ff @(posedge clk) begin
          if (clear) begin
            bottom <= 1'b0;
          end else if (write_word) begin
            bottom <= bottom | dilated[0];
          end else if (word_write[q][w-1]) begin
            bottom <= data_q[31];
          end
        end
      end else begin : g_first
        always_ff @(posedge clk) begin
          if (clear) begin
            bottom <= 1'b0;
          end else if (write_word) begin
            bottom <= dilated[0];
          end
        end
      end

      // the last word of a strip layer has no next word
      if (w % 8 != 7) begin : g_next
        always_ff @(posedge clk) begin
          if (clear) begin
            top <= 1'b0;
          end else if (write_word) begin
            top <= dilated[31];
          end else if (word_write[q][w+1]) begin
            top <= top | data_q[0];
          end
        end
      end else begin : g_last
        always_ff @(posedge clk) begin
          if (clear) begin
            top <= 1'b0;
          end else if (write_word) begin
            top <= dilated[31];
          end
        end
      end

      assign bitmap[1024*q + 32*w +: 32] = {top, bits, bottom};
    end
  end

endmodule
