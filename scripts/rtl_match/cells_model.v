// Flop and clock gate models for the cut
module DFFHQNx1_ASAP7_75t_L (input CLK, input D, output QN);
  reg IQ;
  always @(posedge CLK) IQ <= D;
  assign QN = ~IQ;
endmodule

(* blackbox *)
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule
