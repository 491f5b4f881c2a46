// The macro's pins leave the cut: the read data becomes an input that both copies share, and the pins that
// drive the macro are compared, with the address and write data only where the macro uses them.
module sram_256x128 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  sram_pins u_macro (
    .enable     (enable),
    .write      (enable & write),
    .address    (enable ? address : 8'd0),
    .write_data ((enable & write) ? write_data : 128'd0),
    .read_data  (read_data)
  );

endmodule

module sram_64x256 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  sram_pins_wide u_macro (
    .enable     (enable),
    .write      (enable & write),
    .address    (enable ? address : 6'd0),
    .write_data ((enable & write) ? write_data : 256'd0),
    .read_data  (read_data)
  );

endmodule
