// Follows one doublet list in order for the linker: takes each entry from the
// builder's write while it is caught up, reads it from the list otherwise, and offers
// the group at its head (entries of one trigger hit, up to four) once it is complete
module list_follower (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic            parity,
  input  logic            key_outer,

  // builder side
  input  logic [7:0]      written,
  input  logic            write,
  input  logic [25:0]     write_data,

  // list reads
  output logic            read_req,
  output logic [7:0]      read_addr,
  input  logic            read_grant,
  input  logic            read_valid,
  input  logic [25:0]     read_data,

  // group at the head, complete for entries below bound
  input  logic [7:0]      bound,
  input  logic            pop,
  input  logic            pop_lead,
  output logic            group_ready,
  output logic [2:0]      group_size,
  output logic [6:0]      group_key,
  output logic [3:0][18:0] group,
  output logic [7:0]      used,

  // leading entries of one key, whatever the bound
  output logic [2:0]      lead_count,
  output logic [3:0]      lead_mask,
  output logic            room,
  output logic            idle
);

  typedef struct packed {
    logic [11:0] slope;
    logic [6:0]  outer;
    logic [6:0]  inner;
  } listed_t;

  localparam int DEPTH = 8;

  listed_t [DEPTH-1:0] fifo;
  logic [3:0]          fill;
  logic [7:0]          taken;
  logic [1:0]          in_flight;
  logic                capture;
  logic                push;
  listed_t             arriving;
  logic [3:0]          same;
  logic [2:0]          run;
  logic [8:0]          allowed;
  logic [2:0]          size;
  logic [2:0]          taken_size;
  logic                removing;

  function automatic logic [6:0] key_of(input logic [6:0] outer, input logic [6:0] inner,
                                        input logic outer_key);
    return outer_key ? outer : inner;
  endfunction

  // the builder's write is taken directly when nothing is pending before it
  assign capture   = write & (taken == written) & (in_flight == 2'd0) & (fill < 4'(DEPTH));
  assign read_req  = (taken != written) & ({1'b0, fill} + {3'b0, in_flight} < 5'(DEPTH));
  assign read_addr = {parity, taken[6:0]};
  assign push      = capture | read_valid;
  assign arriving  = capture ? write_data : read_data;

  // the linker takes either the group below the bound or the whole leading run
  assign removing   = pop | pop_lead;
  assign taken_size = pop_lead ? run : size;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      taken <= '0;
      fill  <= '0;
      used  <= '0;
    end else begin
      taken <= taken + 8'(read_grant) + 8'(capture);
      fill  <= fill + 4'(push) - (removing ? 4'(taken_size) : 4'd0);
      used  <= used + (removing ? 8'(taken_size) : 8'd0);
    end
  end

  // reads out, kept across a start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 2'(read_grant) - 2'(read_valid);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (removing && 4'(i) + 4'(taken_size) < 4'(DEPTH)) begin
        fifo[i] <= fifo[4'(i) + 4'(taken_size)];
      end
    end
    if (push) begin
      fifo[3'(removing ? fill - 4'(taken_size) : fill)] <= arriving;
    end
  end

  // leading entries of one key below the bound, four at most
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      same[i] = (4'(i) < fill) & (key_of(fifo[i].outer, fifo[i].inner, key_outer) == key_of(fifo[0].outer, fifo[0].inner, key_outer));
    end
    run = '0;
    for (int i = 3; i >= 0; i--) begin
      if (!same[i]) begin
        run = 3'(i);
      end
    end
    if (&same) begin
      run = 3'd4;
    end
    allowed = {1'b0, bound} - {1'b0, used};
    size    = (allowed[7:0] < 8'(run)) ? allowed[2:0] : run;
  end

  // A group is complete when it is full, when another entry follows it, or at the bound.
  // A bound copied from used a cycle earlier can lie below used, and then allows nothing.
  assign lead_count  = run;
  assign lead_mask   = same & {same[2:0], 1'b1} & {same[1:0], 2'b11} & {same[0], 3'b111};
  assign group_size  = size;
  assign group_ready = ~allowed[8] & (size != 3'd0)
                     & ((size == 3'd4) | (4'(size) < fill) | (used + 8'(size) == bound));
  assign group_key   = key_of(fifo[0].outer, fifo[0].inner, key_outer);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      group[i] = {key_outer ? fifo[i].inner : fifo[i].outer, fifo[i].slope};
    end
  end

  // room for the builder's next write, which is then taken directly
  assign room = fill < 4'(DEPTH);

  // idle once every written entry is taken and no read is out, so a start loses nothing
  assign idle = (taken == written) & (in_flight == 2'd0);

  assert property (@(posedge clk) disable iff (!rst_n)
    start |-> idle);

  // a builder gated by room is never left behind
  assert property (@(posedge clk) disable iff (!rst_n)
    write |-> capture);

endmodule
