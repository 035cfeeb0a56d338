module sl_sram_512x32 (
  input  logic        clk,
  input  logic        read_write_enable,
  input  logic        write,
  input  logic [8:0]  read_write_address,
  input  logic [31:0] write_data,
  output logic [31:0] read_write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  // whole-word writes only, so the byte mask is tied
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~read_write_enable),
    .web0   (~write),
    .wmask0 (4'b1111),
    .addr0  (read_write_address),
    .din0   (write_data),
    .dout0  (read_write_data),
    .clk1   (clk),
    .csb1   (~read_enable),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule
