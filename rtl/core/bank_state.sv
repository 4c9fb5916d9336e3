// Ownership of the two hit-table banks, their deadlines and the order of the build passes
module bank_state (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  cfg_deadline,

  // loaders
  input  logic [3:0]  word_taken,
  input  logic [3:0]  last_taken,
  input  logic [3:0]  loader_bank,
  input  logic [31:0] stored_count,
  output logic [7:0]  bank_open,

  // pass sequencing
  output logic        pass_start,
  output logic        pass_bank,
  output logic [31:0] pass_counts,
  input  logic        sweep_reads_done,
  input  logic        pass_done,

  // dispatch
  input  logic [1:0]  deadline_pause,
  input  logic [1:0]  release_bank,
  output logic [1:0]  deadline_reached,
  output logic [1:0]  read_done,
  output logic [1:0]  link_done,

  // status
  output logic [1:0]  busy,
  output logic [1:0]  loaded,
  output logic        hits_complete
);

  logic [1:0][3:0]      layer_done;
  logic [1:0][3:0][7:0] counts;
  logic [1:0][9:0]      elapsed;
  logic [1:0]           swept;
  logic [1:0]           claim;
  logic                 pass_active;
  logic [1:0]           loaded_q;

  // bank p takes layer k unless it still holds an older crossing of that layer
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 4; k++) begin
        bank_open[2*k+p] = ~(busy[p] & layer_done[p][k]);
      end
    end
  end

  always_comb begin
    claim = '0;
    for (int k = 0; k < 4; k++) begin
      claim[loader_bank[k]] = claim[loader_bank[k]] | word_taken[k];
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_bank
    assign loaded[p]           = &layer_done[p];
    assign deadline_reached[p] = busy[p] & (elapsed[p] >= cfg_deadline);

    always_ff @(posedge clk) begin
      if (!rst_n || release_bank[p]) begin
        busy[p]       <= 1'b0;
        layer_done[p] <= '0;
        swept[p]      <= 1'b0;
        read_done[p]  <= 1'b0;
        link_done[p]  <= 1'b0;
        elapsed[p]    <= '0;
      end else begin
        if (claim[p]) begin
          busy[p] <= 1'b1;
        end
        for (int k = 0; k < 4; k++) begin
          if (last_taken[k] && loader_bank[k] == 1'(p)) begin
            layer_done[p][k] <= 1'b1;
          end
        end

        // deadline, counted from the first hit word
        if (claim[p] && !busy[p]) begin
          elapsed[p] <= 10'd1;
        end else if (busy[p] && !deadline_reached[p] && !deadline_pause[p]) begin
          elapsed[p] <= elapsed[p] + 10'd1;
        end

        if (pass_start && pass_bank == 1'(p)) begin
          swept[p] <= 1'b1;
        end
        if (sweep_reads_done && pass_bank == 1'(p)) begin
          read_done[p] <= 1'b1;
        end
        if (pass_done && pass_bank == 1'(p)) begin
          link_done[p] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int k = 0; k < 4; k++) begin
        if (last_taken[k] && loader_bank[k] == 1'(p)) begin
          counts[p][k] <= stored_count[8*k +: 8];
        end
      end
    end
  end

  // build passes run one at a time in crossing order
  assign pass_start    = ~pass_active & loaded[pass_bank] & ~swept[pass_bank];
  assign pass_counts   = counts[pass_bank];
  assign hits_complete = |(loaded & ~loaded_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded_q <= '0;
    end else begin
      loaded_q <= loaded;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      pass_bank   <= 1'b0;
    end else if (pass_start) begin
      pass_active <= 1'b1;
    end else if (pass_active && pass_done) begin
      pass_active <= 1'b0;
      pass_bank   <= ~pass_bank;
    end
  end

endmodule
