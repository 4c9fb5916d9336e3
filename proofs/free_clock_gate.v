// Clock gate cell for the proofs: its gated clock is free in every cycle, so registers behind
// clock gates may take their data at any time, which covers every enable that the RTL gives them.
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  assign GCLK = $anyseq;
endmodule
