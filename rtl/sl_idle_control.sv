module sl_idle_control #(
  parameter int LATENCY = 15
) (
  input  logic               clk,
  input  logic               rst_n,
  // cand_strobe needs no edge of its own, because the stage before it
  // already holds open the edge that clears it
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LATENCY-1:0] pipe_valid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               handshake_busy,
  output logic               root_enable
);

  logic hold;

  // hold resets high so that the gated registers are clocked in the core
  // reset, because two-state simulation has no reset edge at time zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b1;
    end else begin
      hold <= |pipe_valid[LATENCY-2:0] | handshake_busy;
    end
  end

  assign root_enable = pipe_valid[0] | hold;

endmodule
