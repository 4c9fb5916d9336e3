// Sends one seed to one tile as 11 beats on consecutive cycles, reading each hit
// in the cycle of its beat. The seed's own registers load behind a clock gate.
module seed_sender (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // seed from the dispatch queue
  input  logic         load,
  input  logic         load_parity,
  input  logic [6:0]   load_position,
  input  logic [6:0]   load_middle_inner,
  input  logic [6:0]   load_middle_outer,
  input  logic [31:0]  load_inner,
  input  logic [31:0]  load_outer,
  output logic         active,
  output logic         last_beat,
  output logic         parity,

  // table read of this cycle's beat
  output logic         read_req,
  output logic [1:0]   request_layer,
  output logic [6:0]   request_addr,

  // hit words three cycles after the read request
  input  logic [135:0] hit_data,

  // seed bus register
  output logic         seed_valid,
  output logic [35:0]  seed_data
);

  typedef enum logic [1:0] {
    HEADER,
    HIT,
    EMPTY
  } beat_kind_t;

  typedef struct packed {
    logic       valid;
    beat_kind_t kind;
    logic [1:0] layer;
  } beat_tag_t;

  logic [3:0]       beat;
  logic [6:0]       position;
  logic [6:0]       middle_inner;
  logic [6:0]       middle_outer;
  logic [31:0]      inner;
  logic [31:0]      outer;
  logic [9:0]       read_next;
  beat_tag_t        tag;
  beat_tag_t [2:0]  tag_delay;
  logic [35:0]      header;

  assign last_beat = active & (beat == 4'd10);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      beat   <= '0;
    end else if (load) begin
      active <= 1'b1;
      beat   <= '0;
    end else if (active) begin
      active <= ~last_beat;
      beat   <= beat + 4'd1;
    end
  end

  logic load_clock;

  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .clk_gated   (load_clock)
  );

  always_ff @(posedge load_clock) begin
    parity       <= load_parity;
    position     <= load_position;
    middle_inner <= load_middle_inner;
    middle_outer <= load_middle_outer;
    inner        <= load_inner;
    outer        <= load_outer;
  end

  // beat schedule: header, inner slots 0-3, layer-1 hit, layer-2 hit, outer slots 0-3
  function automatic logic [9:0] beat_read(input logic [3:0] number, input logic [31:0] inner_slots,
                                           input logic [31:0] outer_slots, input logic [6:0] layer1,
                                           input logic [6:0] layer2);
    logic [1:0] index;
    logic       used;
    logic [1:0] layer;
    logic [6:0] address;
    index   = 2'(number - 4'd1);
    used    = 1'b0;
    layer   = 2'd0;
    address = '0;
    if (number >= 4'd1 && number <= 4'd4) begin
      used    = inner_slots[5'd28 + 5'(index)];
      address = inner_slots[7*index +: 7];
    end else if (number == 4'd5) begin
      used    = 1'b1;
      layer   = 2'd1;
      address = layer1;
    end else if (number == 4'd6) begin
      used    = 1'b1;
      layer   = 2'd2;
      address = layer2;
    end else if (number >= 4'd7) begin
      index   = 2'(number - 4'd7);
      used    = outer_slots[5'd28 + 5'(index)];
      layer   = 2'd3;
      address = outer_slots[7*index +: 7];
    end
    return {used, layer, address};
  endfunction

  // The read of the next beat is worked out a cycle ahead and registered, so the
  // table address multiplexers start from flops. Beat 0 reads nothing, so a seed
  // loaded in this cycle needs no request until the next one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_next <= '0;
    end else begin
      read_next <= (active && !last_beat) ? beat_read(beat + 4'd1, inner, outer, middle_inner, middle_outer) : '0;
    end
  end

  assign read_req      = read_next[9];
  assign request_layer = read_next[8:7];
  assign request_addr  = read_next[6:0];

  always_comb begin
    tag = '{active, EMPTY, 2'd0};
    if (beat == 4'd0) begin
      tag.kind = HEADER;
    end else if (read_req) begin
      tag.kind  = HIT;
      tag.layer = request_layer;
    end
  end


  // beat tags wait for the read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_delay <= '0;
    end else begin
      tag_delay <= {tag_delay[1:0], tag};
    end
  end

  assign header = {1'b1, parity, inner[31:28], outer[31:28], middle_inner, middle_outer, position, 5'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_valid <= 1'b0;
      seed_data  <= '0;
    end else begin
      seed_valid <= tag_delay[2].valid;
      case (tag_delay[2].kind)
        HEADER:  seed_data <= header;
        HIT:     seed_data <= {2'b01, hit_data[34*tag_delay[2].layer +: 34]};
        default: seed_data <= '0;
      endcase
    end
  end

endmodule
