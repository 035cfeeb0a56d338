module sl_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic first;
  logic second;

  // the raw reset is sampled as data, so the domain enters reset at a clock
  // edge as well as leaving it at one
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

  // test mode takes the reset straight from the port
  sky130_fd_sc_hd__mux2_4 u_bypass (
    .A0 (second),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_n_sync)
  );

endmodule
