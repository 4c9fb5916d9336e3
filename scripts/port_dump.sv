// Dump of one instance's ports, for the power estimates and power-weighted synthesis
module port_dump;
  string file;

  initial begin
    if (!$value$plusargs("port_vcd=%s", file)) begin
      file = "ports.vcd";
    end
    $dumpfile(file);
    $dumpvars(1, `PORT_SCOPE);
  end
endmodule
