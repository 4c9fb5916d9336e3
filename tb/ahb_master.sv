`timescale 1ns/1ps
// Single-transfer AHB-Lite master for the testbench, which also plays a second slave holding ahb_hready
module ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp,
  output logic        bus_held
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam int WAIT_LIMIT = 4000;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;
  localparam int HUNG = 3;

  int errors = 0;
  logic busy = 1'b0;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
    bus_held = 1'b0;
  end

  // Between transfers the slave owes an OKAY response to the idle bus
  int hresetn_age = 0;

  always @(posedge hclk) begin
    hresetn_age <= hresetn ? hresetn_age + 1 : 0;
    if (!busy && hresetn_age > 8 && hresp) begin
      protocol_fail("ERROR response with no transfer in progress");
    end
  end

  task automatic release_bus();
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
  endtask

  task automatic protocol_fail(input string what);
    errors++;
    $display("BENCH FAIL at %0.3f ns: AHB %s", $realtime, what);
  endtask

  // One transfer. With start_now the address phase is driven at once, so a caller that sits
  // on a falling edge of hclk gets its address sampled at the very next rising edge.
  task automatic transfer(input logic [11:0] address, input logic write, input logic [2:0] size,
                          input logic [31:0] write_data, input bit start_now,
                          output logic [31:0] read_data, output int outcome);
    transfer_as(address, write, size, NONSEQ, 1'b1, write_data, start_now, read_data, outcome);
  endtask

  task automatic transfer_as(input logic [11:0] address, input logic write, input logic [2:0] size,
                             input logic [1:0] kind, input logic select, input logic [31:0] write_data,
                             input bit start_now, output logic [31:0] read_data, output int outcome);
    int waits;
    logic error_first;
    read_data = '0;
    busy = 1'b1;
    if (!start_now) begin
      @(negedge hclk);
    end

    // Address phase
    hsel = select;
    haddr = address;
    htrans = kind;
    hwrite = write;
    hsize = size;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
      if (!hresetn) begin
        @(negedge hclk);
        release_bus();
        outcome = ABORTED;
        busy = 1'b0;
        return;
      end
    end while (!hreadyout && waits < WAIT_LIMIT);
    if (!hreadyout) begin
      protocol_fail($sformatf("address phase to 0x%03h never saw hready", address));
      release_bus();
      outcome = HUNG;
      busy = 1'b0;
      return;
    end

    // Data phase
    @(negedge hclk);
    hsel = 1'b0;
    htrans = IDLE;
    hwdata = write ? write_data : 32'h0;
    waits = 0;
    error_first = 1'b0;
    forever begin
      @(posedge hclk);
      waits++;
      if (!hresetn) begin
        @(negedge hclk);
        release_bus();
        outcome = ABORTED;
        busy = 1'b0;
        return;
      end
      if (error_first && !(hresp && hreadyout)) begin
        protocol_fail($sformatf("ERROR to 0x%03h is not a two-cycle response", address));
      end
      if (hreadyout) begin
        break;
      end
      error_first = hresp;
      if (waits >= WAIT_LIMIT) begin
        protocol_fail($sformatf("data phase to 0x%03h hung", address));
        @(negedge hclk);
        release_bus();
        outcome = HUNG;
        busy = 1'b0;
        return;
      end
    end
    if (hresp && !error_first) begin
      protocol_fail($sformatf("ERROR to 0x%03h ends in its first cycle", address));
    end
    read_data = hrdata;
    outcome = hresp ? ERROR : OKAY;
    @(negedge hclk);
    hwdata = '0;
    busy = 1'b0;
  endtask

  // A write address offered while another slave holds ahb_hready low, then withdrawn before
  // the bus frees up, so no slave may take it
  task automatic withdrawn_write(input logic [11:0] address, input int cycles);
    @(negedge hclk);
    bus_held = 1'b1;
    hsel = 1'b1;
    haddr = address;
    htrans = NONSEQ;
    hwrite = 1'b1;
    hsize = 3'b010;
    repeat (cycles) @(negedge hclk);
    release_bus();
    bus_held = 1'b0;
    @(negedge hclk);
  endtask

endmodule
