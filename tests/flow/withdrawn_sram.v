// -----------------------------------------------------------------------------
// withdrawn_sram.v    Bank on the withdrawn 512x32 SRAM shape
// -----------------------------------------------------------------------------

module withdrawn_bank (
  input  logic        clk,
  input  logic [8:0]  address,
  output logic [31:0] read_data
);

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (1'b1),
    .web0   (1'b1),
    .wmask0 (4'h0),
    .addr0  (address),
    .din0   (32'h0),
    .dout0  (),
    .clk1   (clk),
    .csb1   (1'b0),
    .addr1  (address),
    .dout1  (read_data)
  );

endmodule
