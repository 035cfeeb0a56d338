// The minor revision of the id register, one tie cell a bit, kept as cells so
// that synthesis does not fold the value into the read multiplexer.
module sl_revision #(
  parameter logic [7:0] MINOR = 8'h00
) (
  output logic [7:0] minor
);

  for (genvar i = 0; i < 8; i++) begin : g_bit
    if (MINOR[i]) begin : g_high
      sg13g2_tiehi u_tie (
        .L_HI (minor[i])
      );
    end else begin : g_low
      sg13g2_tielo u_tie (
        .L_LO (minor[i])
      );
    end
  end

endmodule
