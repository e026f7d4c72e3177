// -----------------------------------------------------------------------------
// mci_sram_256x32.sv    One 256x32 bank with registered inputs
// -----------------------------------------------------------------------------

module mci_sram_256x32 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  // Pin registers
  // Each bank keeps its own copy so that the macro's address and select pins
  // see one short net from a nearby flop, against their tight slew limit.
  (* keep *) logic       write_select_n;
  (* keep *) logic [7:0] write_address_pin;
  logic [31:0]           write_data_pin;
  (* keep *) logic       read_select_n;
  (* keep *) logic [7:0] read_address_pin;

  always_ff @(posedge clk) begin
    write_select_n    <= ~write_enable;
    write_address_pin <= write_address;
    write_data_pin    <= write_data;
    read_select_n     <= ~read_enable;
    read_address_pin  <= read_address;
  end

  // Macro
  // Port 0 only writes and port 1 only reads, so dout0 stays unconnected.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (write_address_pin),
    .din0   (write_data_pin),
    .dout0  (),
    .clk1   (clk),
    .csb1   (read_select_n),
    .addr1  (read_address_pin),
    .dout1  (read_data)
  );

endmodule
