// The minor revision of the id register, one tie cell a bit. Each bit is
// wired to the HI or the LO pin of its own cell, so that a metal-only change
// can set the revision by moving the bit's wire to the cell's other pin.
module sl_revision #(
  parameter logic [7:0] MINOR = 8'h00
) (
  output logic [7:0] minor
);

  for (genvar i = 0; i < 8; i++) begin : g_bit
    logic high;
    logic low;

    sky130_fd_sc_hd__conb_1 u_tie (
      .HI (high),
      .LO (low)
    );

    assign minor[i] = MINOR[i] ? high : low;
  end

endmodule
