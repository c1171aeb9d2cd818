`include "eci_tables.sv"

module eci_table_pins (input wire ren, input wire wen);
  int index = -1;
  initial index = eci_tables_pkg::enlist($sformatf("%m"));
  always @* if (index >= 0) eci_tables_pkg::pins[index] = {ren, wen};
endmodule

bind fakeregfile_128x64 eci_table_pins u_table_pins (.ren(ren_in), .wen(wen_in));
bind fakeregfile_64x64 eci_table_pins u_table_pins (.ren(ren_in), .wen(wen_in));
