// Merges the four layers of one hit-table bank in phi order. Each layer reads its
// table ahead into a five-entry queue, so a step can be taken every cycle. A step
// emits the queue head of every layer whose key equals the smallest head key, and it
// waits while a layer has a read in flight or the builders hold the pipeline. Hits
// leave a layer in address order, so a head's index is the layer's emitted count.
module phi_sweep (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   cfg_lead,

  // pass control
  input  logic         start,
  input  logic [31:0]  counts,
  output logic         reads_done,
  output logic         done,

  // table reads
  output logic [3:0]   read_req,
  output logic [27:0]  read_addr,
  input  logic [3:0]   read_valid,
  input  logic [135:0] read_data,

  // emitted hits, held while the builders hold
  input  logic         hold,
  output logic [3:0]   emit_valid,
  output logic [27:0]  emit_index,
  output logic [63:0]  emit_phi,
  output logic [71:0]  emit_z
);

  typedef struct packed {
    logic signed [7:0] key;
    logic [15:0]       phi;
    logic [17:0]       z;
  } entry_t;

  localparam int DEPTH = 5;

  logic                          active;
  logic                          reads_reported;
  logic [3:0][7:0]               total;
  logic [3:0][7:0]               issued;
  logic [3:0][6:0]               emitted;
  logic [3:0][1:0]               in_flight;
  logic [3:0][2:0]               occupancy;
  entry_t [3:0][DEPTH-1:0]       queue;
  entry_t [3:0]                  arriving;
  logic [3:0][4:0]               lead;
  logic [3:0]                    head_valid;
  logic [3:0]                    exhausted;
  logic [3:0]                    all_read;
  logic [3:0]                    emit;
  logic                          step;

  assign lead[0] = {1'b0, cfg_lead};
  assign lead[1] = 5'd0;
  assign lead[2] = {1'b0, cfg_lead};
  assign lead[3] = {cfg_lead, 1'b0};

  // layer state
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      head_valid[k] = occupancy[k] != 3'd0;
      all_read[k]   = (issued[k] == total[k]) & (in_flight[k] == 2'd0);
      exhausted[k]  = all_read[k] & ~head_valid[k];
      read_req[k]   = active & (issued[k] != total[k])
                    & ({1'b0, occupancy[k]} + {2'b0, in_flight[k]} < 4'(DEPTH));
      read_addr[7*k +: 7] = issued[k][6:0];
      arriving[k].key   = signed'({1'b0, read_data[34*k + 9 +: 7]}) - signed'({3'b0, lead[k]});
      arriving[k].phi   = read_data[34*k +: 16];
      arriving[k].z     = read_data[34*k + 16 +: 18];
    end
  end

  // a layer emits when no other head has a smaller key
  always_comb begin
    step = active & ~hold & (|head_valid);
    for (int k = 0; k < 4; k++) begin
      step = step & (head_valid[k] | exhausted[k]);
    end
    for (int k = 0; k < 4; k++) begin
      emit[k] = step & head_valid[k];
      for (int j = 0; j < 4; j++) begin
        if (j != k && head_valid[j] && (queue[j][0].key < queue[k][0].key)) begin
          emit[k] = 1'b0;
        end
      end
    end
  end

  // read-ahead queues
  for (genvar k = 0; k < 4; k++) begin : g_layer
    always_ff @(posedge clk) begin
      if (!rst_n || start) begin
        issued[k]    <= '0;
        emitted[k]   <= '0;
        in_flight[k] <= '0;
        occupancy[k] <= '0;
      end else begin
        issued[k]    <= issued[k] + 8'(read_req[k]);
        emitted[k]   <= emitted[k] + 7'(emit[k]);
        in_flight[k] <= in_flight[k] + 2'(read_req[k]) - 2'(read_valid[k]);
        occupancy[k] <= occupancy[k] + 3'(read_valid[k]) - 3'(emit[k]);
      end
    end

    always_ff @(posedge clk) begin
      if (emit[k]) begin
        for (int i = 0; i < DEPTH - 1; i++) begin
          queue[k][i] <= queue[k][i+1];
        end
      end
      if (read_valid[k]) begin
        queue[k][emit[k] ? occupancy[k] - 3'd1 : occupancy[k]] <= arriving[k];
      end
    end

    always_ff @(posedge clk) begin
      if (start) begin
        total[k] <= counts[8*k +: 8];
      end
    end
  end

  // pass state
  assign done       = active & (&exhausted);
  assign reads_done = active & ~reads_reported & (&all_read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active         <= 1'b0;
      reads_reported <= 1'b0;
    end else if (start) begin
      active         <= 1'b1;
      reads_reported <= 1'b0;
    end else begin
      if (done) begin
        active <= 1'b0;
      end
      if (reads_done) begin
        reads_reported <= 1'b1;
      end
    end
  end

  // emitted hits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_valid <= '0;
    end else if (!hold) begin
      emit_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      for (int k = 0; k < 4; k++) begin
        emit_index[7*k +: 7] <= emitted[k];
        emit_phi[16*k +: 16] <= queue[k][0].phi;
        emit_z[18*k +: 18]   <= queue[k][0].z;
      end
    end
  end

endmodule
