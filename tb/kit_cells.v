// PDK cells used by the RTL

// Behavioural models of the two PDK cells that the RTL instantiates, for RTL
// simulation only. Sign-off brings the PDK's own views.
module DFFASRHQNx1_ASAP7_75t_L (output QN, input D, input RESETN, input SETN, input CLK);
  reg state_n;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN) state_n <= 1'b0;
    else if (!RESETN) state_n <= 1'b1;
    else state_n <= !D;
  assign QN = state_n;
endmodule

module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg latched;
  always @(CLK or ENA or SE)
    if (!CLK) latched <= ENA | SE;
  assign GCLK = CLK & latched;
endmodule
