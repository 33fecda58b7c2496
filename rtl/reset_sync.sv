// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stage;
  logic       functional_mode;

  // These two flops are the only asynchronous resets in the design.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // TEST BYPASS
  // The tester drives reset directly in test mode. The select is built from kit cells so that
  // synthesis cannot add the consensus term arst_n & stage[1], which would wire the raw reset to
  // the reset logic in functional mode.
  INVx1_ASAP7_75t_R u_bypass_select (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (arst_n),
    .B1 (functional_mode),
    .B2 (stage[1]),
    .Y  (rst_n_out)
  );

endmodule
