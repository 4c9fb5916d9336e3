// Stuck-at fault selected by +sram_fault=NAME:ADDR:BIT[:VALUE] for the SRAM model it sits in
module sram_fault #(
  parameter ADDR_BITS = 8,
  parameter DATA_BITS = 64
) (
  output reg                 fault_on,
  output reg [ADDR_BITS-1:0] fault_addr,
  output reg [DATA_BITS-1:0] fault_mask,
  output reg                 fault_value
);

  localparam CHARS = 256;

  reg [8*CHARS-1:0] argument;
  reg [8*CHARS-1:0] path;
  reg [7:0]         text [0:CHARS-1];
  reg [7:0]         scope [0:CHARS-1];
  integer           text_length;
  integer           scope_length;
  integer           name_length;
  integer           field;
  integer           number [0:3];
  integer           position;
  integer           start;
  integer           offset;
  reg               same;
  reg               found;

  initial begin
    fault_on    = 1'b0;
    fault_addr  = {ADDR_BITS{1'b0}};
    fault_mask  = {DATA_BITS{1'b0}};
    fault_value = 1'b1;
    if ($value$plusargs("sram_fault=%s", argument)) begin
      $sformat(path, "%m");

      // Unpack both right-aligned strings into character arrays
      text_length = 0;
      for (position = CHARS - 1; position >= 0; position = position - 1) begin
        if (text_length > 0 || argument[8*position +: 8] != 8'd0) begin
          text[text_length] = argument[8*position +: 8];
          text_length = text_length + 1;
        end
      end
      scope_length = 0;
      for (position = CHARS - 1; position >= 0; position = position - 1) begin
        if (scope_length > 0 || path[8*position +: 8] != 8'd0) begin
          scope[scope_length] = path[8*position +: 8];
          scope_length = scope_length + 1;
        end
      end

      // Name, address, bit and optional stuck value
      name_length = 0;
      while (name_length < text_length && text[name_length] != ":") begin
        name_length = name_length + 1;
      end
      field = 1;
      number[1] = 0;
      number[2] = 0;
      number[3] = 1;
      for (position = name_length + 1; position < text_length; position = position + 1) begin
        if (text[position] == ":") begin
          field = field + 1;
          if (field <= 3) begin
            number[field] = 0;
          end
        end else if (field <= 3) begin
          number[field] = number[field] * 10 + ({24'd0, text[position]} - 48);
        end
      end

      // The name must match whole components of this instance's path. A flattened netlist may
      // keep an escaped name, or prefix it with u_, so both count as a component's start.
      found = 1'b0;
      for (start = 0; start + name_length <= scope_length; start = start + 1) begin
        if (start == 0 || scope[start - 1] == "." || scope[start - 1] == "\\"
            || (start >= 2 && scope[start - 2] == "u" && scope[start - 1] == "_"
                && (start == 2 || scope[start - 3] == "." || scope[start - 3] == "\\"))) begin
          same = 1'b1;
          for (offset = 0; offset < name_length; offset = offset + 1) begin
            if (scope[start + offset] != text[offset]) begin
              same = 1'b0;
            end
          end
          if (start + name_length < scope_length && scope[start + name_length] != "."
              && scope[start + name_length] != " ") begin
            same = 1'b0;
          end
          if (same) begin
            found = 1'b1;
          end
        end
      end

      if (found && name_length > 0 && field >= 2 && number[2] < DATA_BITS) begin
        fault_on    = 1'b1;
        fault_addr  = number[1][ADDR_BITS-1:0];
        fault_mask  = {{(DATA_BITS-1){1'b0}}, 1'b1} << number[2];
        fault_value = number[3] != 0;
        $display("sram_fault: %m stuck at %0d on address %0d bit %0d", number[3] != 0, number[1], number[2]);
      end
    end
  end

endmodule
