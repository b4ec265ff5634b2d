// ----------------------------------------------------------------------------
// formal_clock.v : clock and first-step flag for multiclock proofs
// ----------------------------------------------------------------------------

module formal_clock (
  output reg clk,
  output reg first_step
);

  initial begin
    clk = 1'b0;
    first_step = 1'b1;
  end

  // One solver step is half a clock cycle
  always @($global_clock) begin
    clk <= !clk;
    first_step <= 1'b0;
  end

endmodule
