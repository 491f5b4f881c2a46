module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_n;
  logic stage2_n;
  logic meta_assert_n;
  logic assert_n;

  // the only asynchronous reset in the design
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // Assertion is synchronized as well, so that every register of the domain enters reset on the same edge
  // and none sees an asynchronous edge close to its clock.
  always_ff @(posedge clk) begin
    meta_assert_n <= stage2_n;
    assert_n <= meta_assert_n;
  end

  // The bypass is built from kit cells, so that synthesis cannot add a consensus term through which the port
  // would still reach the reset tree with test_mode held at 0.
  logic functional;

  INVx1_ASAP7_75t_R u_mode_inv (
    .Y (functional),
    .A (test_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .Y  (rst_out_n),
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (functional),
    .B2 (assert_n)
  );

endmodule
