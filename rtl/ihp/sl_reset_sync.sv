module sl_reset_sync (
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

  // the raw reset is sampled as data, so the domain enters reset at a clock
  // edge as well as leaving it at one; the reset pins are tied off because
  // the kit has no flop without one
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

  // test mode takes the reset straight from the port
  sg13g2_mux2_2 u_bypass (
    .A0 (second),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_n_sync)
  );

endmodule
