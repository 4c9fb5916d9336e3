`timescale 1ns/1ps
// Counts samples of an output that hold X or Z while armed and, for a data bus, while its valid is high
module unknown_monitor #(
  parameter int WIDTH = 1,
  parameter string NAME = "",
  parameter string VALID = ""
) (
  input logic             sample,
  input logic             armed,
  input logic             valid,
  input logic [WIDTH-1:0] value
);

  int samples = 0;
  int unknown = 0;
  realtime first_unknown = -1.0;

  always @(posedge sample) begin
    if (armed && valid === 1'b1) begin
      samples++;
      if ($isunknown(value)) begin
        unknown++;
        if (unknown == 1) begin
          first_unknown = $realtime;
          $display("[%0.3f ns] RESET X FAIL: %s is %b", $realtime, NAME, value);
        end
      end
    end
  end

  function automatic string pad(input string text, input int width);
    string padded;
    padded = text;
    while (padded.len() < width) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  task automatic report(inout int failures);
    $display("%s %s %8d %8d  %s", pad(NAME, 16), pad(VALID == "" ? "control" : VALID, 12), samples, unknown,
             unknown == 0 ? "--" : $sformatf("%0.3f ns", first_unknown));
    if (unknown != 0 || (VALID == "" && samples == 0)) begin
      failures++;
    end
  endtask

endmodule
