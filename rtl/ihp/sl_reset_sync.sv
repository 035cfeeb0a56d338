module sl_reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic first;
  logic second;
  logic tie_high;

  sg13g2_tiehi u_tie (
    .L_HI (tie_high)
  );

  // with SYNC_ASSERT the raw reset is sampled as data, and the reset pin is
  // tied off because the kit has no flop without one
  if (SYNC_ASSERT) begin : g_sync_assert
    sg13g2_dfrbpq_1 u_first (
      .CLK     (clk),
      .D       (rst_n),
      .RESET_B (tie_high),
      .Q       (first)
    );

    sg13g2_dfrbpq_1 u_second (
      .CLK     (clk),
      .D       (first),
      .RESET_B (tie_high),
      .Q       (second)
    );
  end else begin : g_async_assert
    sg13g2_dfrbpq_1 u_first (
      .CLK     (clk),
      .D       (tie_high),
      .RESET_B (rst_n),
      .Q       (first)
    );

    sg13g2_dfrbpq_1 u_second (
      .CLK     (clk),
      .D       (first),
      .RESET_B (rst_n),
      .Q       (second)
    );
  end

  // test mode takes the reset straight from the port
  sg13g2_mux2_2 u_bypass (
    .A0 (second),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_n_sync)
  );

endmodule
