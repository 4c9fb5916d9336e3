// Cycles of each crossing's pass and dispatch inside the core, counted from its first hit
// word and printed when its bank is released. Bound into dtf_core for the bank budget's
// figures, and never part of the design or of the bench.
module budget_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       hold,
  input logic [2:0] stall,
  input logic       sweep_done,
  input logic       pass_done
);

  typedef struct {
    longint first_word;
    longint pass_start;
    longint first_step;
    longint last_step;
    longint sweep_end;
    longint link_end;
    longint dispatch;
    longint first_seed;
    longint last_seed;
    int     steps;
    int     held;
    int     held_by [3];
    int     seeds;
  } crossing_t;

  longint    cycle;
  crossing_t bank [2];
  int        number;

  function automatic crossing_t cleared();
    crossing_t c;
    c.first_word = -1;
    c.pass_start = -1;
    c.first_step = -1;
    c.last_step  = -1;
    c.sweep_end  = -1;
    c.link_end   = -1;
    c.dispatch   = -1;
    c.first_seed = -1;
    c.last_seed  = -1;
    c.steps      = 0;
    c.held       = 0;
    c.held_by    = '{0, 0, 0};
    c.seeds      = 0;
    return c;
  endfunction

  function automatic longint since(input longint at, input longint first);
    return (at < 0) ? -1 : at - first;
  endfunction

  initial begin
    cycle  = 0;
    number = 0;
    bank   = '{cleared(), cleared()};
  end

  always @(posedge clk) begin
    int pass;
    cycle <= cycle + 1;
    pass = int'(u_bank_state.pass_bank);
    if (!rst_n) begin
      bank = '{cleared(), cleared()};
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (u_bank_state.claim[p] && !u_bank_state.busy[p]) begin
          bank[p] = cleared();
          bank[p].first_word = cycle;
        end
      end
      if (u_bank_state.pass_start) begin
        bank[pass].pass_start = cycle;
      end
      if (u_phi_sweep.step) begin
        bank[pass].steps++;
        bank[pass].last_step = cycle;
        if (bank[pass].first_step < 0) begin
          bank[pass].first_step = cycle;
        end
      end
      if (u_phi_sweep.active && hold) begin
        bank[pass].held++;
        for (int b = 0; b < 3; b++) begin
          bank[pass].held_by[b] += int'(stall[b]);
        end
      end
      if (sweep_done) begin
        bank[pass].sweep_end = cycle;
      end
      if (pass_done) begin
        bank[pass].link_end = cycle;
      end
      for (int p = 0; p < 2; p++) begin
        if (u_seed_dispatch.take_bitmap[p]) begin
          bank[p].dispatch = cycle;
        end
      end
      if (u_seed_dispatch.head_start) begin
        int p;
        p = int'(u_seed_dispatch.head.parity);
        bank[p].seeds++;
        bank[p].last_seed = cycle;
        if (bank[p].first_seed < 0) begin
          bank[p].first_seed = cycle;
        end
      end
      for (int p = 0; p < 2; p++) begin
        if (u_seed_dispatch.release_bank[p] && bank[p].first_word >= 0) begin
          crossing_t c;
          c = bank[p];
          $display("BUDGET crossing %0d bank %0d: steps %0d held %0d (01 %0d, 12 %0d, 23 %0d) pass %0d first_step %0d last_step %0d sweep_done %0d link_done %0d dispatch %0d first_seed %0d last_seed %0d seeds %0d free %0d",
                   number, p, c.steps, c.held, c.held_by[0], c.held_by[1], c.held_by[2],
                   since(c.pass_start, c.first_word), since(c.first_step, c.first_word),
                   since(c.last_step, c.first_word), since(c.sweep_end, c.first_word),
                   since(c.link_end, c.first_word), since(c.dispatch, c.first_word),
                   since(c.first_seed, c.first_word), since(c.last_seed, c.first_word), c.seeds,
                   cycle - c.first_word);
          number++;
          bank[p] = cleared();
        end
      end
    end
  end

endmodule

bind dtf_core budget_probe u_budget_probe (
  .clk        (clk),
  .rst_n      (rst_n),
  .hold       (hold),
  .stall      (stall),
  .sweep_done (sweep_done),
  .pass_done  (pass_done)
);
