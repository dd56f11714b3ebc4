// Clock gate model for the ECO equivalence check, with its enable as a named wire to compare.
module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);
  input GATE;
  input SCE;
  input CLK;
  output GCLK;
  wire enable;

  assign enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
