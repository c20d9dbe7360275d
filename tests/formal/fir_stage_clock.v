// Clock of the FIR stage proof

module fir_stage_clock (
  input               rst_n,
  input               sample_chirp,
  input               hb1_valid,
  input signed [15:0] sample_in
);

  // Toggle clk at every step of the solver
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  fir_stage u_stage (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_chirp (sample_chirp),
    .hb1_valid    (hb1_valid),
    .sample_in    (sample_in)
  );

endmodule
