// AHB-Lite slave on the fabric clock. Every word access becomes one four-phase request to the
// core register block, with address, direction and write data held in registers for as long as
// the request is up. The data phase takes the read data on the acknowledge, drops the request and
// ends OKAY only once the acknowledge has fallen again with no core reset seen. Accesses of other
// sizes, and any access that meets the core in reset, end with the two-cycle ERROR response.
module ahb_slave (
  input  logic          hclk,
  input  logic          hresetn,

  input  logic          ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hresp,

  output logic          core_req,
  output logic [9:0]    core_addr,
  output logic          core_write,
  output logic [31:0]   core_wdata,
  input  logic          core_ack,
  input  logic [31:0]   core_rdata,
  input  logic          core_in_reset
);

  typedef enum logic [2:0] {
    READY,
    WAIT,
    RELEASE,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t        state;
  logic          ack_sync;
  logic          core_reset_sync;
  logic [2:0]    quiet_count;
  logic          settled;
  logic          accept;
  logic          size_ok;
  logic          raise;
  logic          was_reset;
  logic          was_accepted;
  logic          restart;
  logic [9:0]    phase_addr;
  logic          phase_write;

  // Synchronizers
  // These are never reset, so that a fabric reset cannot make them show a false value. The
  // in-reset flag and the acknowledge are read as one code: 00 idle, 01 acknowledged, 11 reset
  // with the acknowledge up, 10 in reset. On a core reset the flag rises two core cycles before
  // the acknowledge falls, so the code never reads 00 between 01 and 10.
  sync_2ff #(
    .WIDTH (2)
  ) u_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     ({core_in_reset, core_ack}),
    .q     ({core_reset_sync, ack_sync})
  );

  // Settling after a fabric reset
  // A request cut short by a fabric reset can still be acknowledged a few cycles later. We
  // raise no new request until the acknowledge has been seen low for seven cycles in a row.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      quiet_count <= '0;
    end else if (!settled) begin
      quiet_count <= ack_sync ? 3'd0 : quiet_count + 3'd1;
    end
  end

  assign settled = &quiet_count;

  // Address phase
  assign accept  = ahb_hsel & ahb_htrans[1] & ahb_hready & ahb_hreadyout;
  assign size_ok = ahb_hsize == 3'b010;

  always_ff @(posedge hclk) begin
    if (accept) begin
      phase_addr  <= ahb_haddr[11:2];
      phase_write <= ahb_hwrite;
    end
  end

  // Data phase and handshake
  // A master may start a transfer as soon as hresetn rises, while the reset synchronizer still
  // holds this block for up to two edges. An address phase is therefore taken even in reset, and
  // one taken at the previous edge in reset carries on through the second.
  always_ff @(posedge hclk) begin
    was_reset    <= !hresetn;
    was_accepted <= accept;
  end

  assign restart = !hresetn & !(was_reset & was_accepted);
  assign raise   = (state == WAIT) & !core_req & !ack_sync & settled & !core_reset_sync;

  always_ff @(posedge hclk) begin
    if (restart || state == READY || state == ERROR_SECOND) begin
      ahb_hresp <= 1'b0;
      if (restart) begin
        core_req   <= 1'b0;
        ahb_hrdata <= '0;
      end
      if (accept && (!size_ok || core_reset_sync)) begin
        state         <= ERROR_FIRST;
        ahb_hreadyout <= 1'b0;
        ahb_hresp     <= 1'b1;
      end else if (accept) begin
        state         <= WAIT;
        ahb_hreadyout <= 1'b0;
      end else begin
        state         <= READY;
        ahb_hreadyout <= 1'b1;
      end
    end else if (state == WAIT) begin
      if (core_reset_sync) begin
        state     <= ERROR_FIRST;
        core_req  <= 1'b0;
        ahb_hresp <= 1'b1;
      end else if (raise) begin
        core_req <= 1'b1;
      end else if (core_req && ack_sync) begin
        state      <= RELEASE;
        core_req   <= 1'b0;
        ahb_hrdata <= core_rdata;
      end
    end else if (state == RELEASE) begin
      // A core reset between the acknowledge and its fall has undone the access
      if (core_reset_sync) begin
        state     <= ERROR_FIRST;
        ahb_hresp <= 1'b1;
      end else if (!ack_sync) begin
        state         <= READY;
        ahb_hreadyout <= 1'b1;
      end
    end else begin
      state         <= ERROR_SECOND;
      ahb_hreadyout <= 1'b1;
    end
  end

  // Request contents, loaded only as the request rises
  always_ff @(posedge hclk) begin
    if (raise) begin
      core_addr  <= phase_addr;
      core_write <= phase_write;
      core_wdata <= ahb_hwdata;
    end
  end

endmodule
