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

  // with SYNC_ASSERT the raw reset is sampled as data, so the domain enters
  // reset at a clock edge as well as leaving it at one
  if (SYNC_ASSERT) begin : g_sync_assert
    sky130_fd_sc_hd__dfxtp_1 u_first (
      .CLK (clk),
      .D   (rst_n),
      .Q   (first)
    );

    sky130_fd_sc_hd__dfxtp_1 u_second (
      .CLK (clk),
      .D   (first),
      .Q   (second)
    );
  end else begin : g_async_assert
    logic tie_high;

    sky130_fd_sc_hd__conb_1 u_tie (
      .HI (tie_high),
      .LO ()
    );

    sky130_fd_sc_hd__dfrtp_1 u_first (
      .CLK     (clk),
      .D       (tie_high),
      .RESET_B (rst_n),
      .Q       (first)
    );

    sky130_fd_sc_hd__dfrtp_1 u_second (
      .CLK     (clk),
      .D       (first),
      .RESET_B (rst_n),
      .Q       (second)
    );
  end

  // test mode takes the reset straight from the port
  sky130_fd_sc_hd__mux2_4 u_bypass (
    .A0 (second),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_n_sync)
  );

endmodule
