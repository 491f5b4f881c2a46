(* blackbox *)
module sram_pins (
  input          enable,
  input          write,
  input  [7:0]   address,
  input  [127:0] write_data,
  output [127:0] read_data
);
endmodule

(* blackbox *)
module sram_pins_wide (
  input          enable,
  input          write,
  input  [5:0]   address,
  input  [255:0] write_data,
  output [255:0] read_data
);
endmodule
