module merger_equivalence_clock;

  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  merger_equivalence u_equivalence (
    .clk (clk)
  );

endmodule
