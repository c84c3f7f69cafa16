// Iterate store macros: two buffers of four 256x64 banks

module tsu_sram_array (
  input  logic            clk,
  input  logic [7:0]      chip_enable,
  input  logic [7:0]      write_enable,
  input  logic [8*8-1:0]  address,
  input  logic [8*64-1:0] write_data,
  output logic [8*64-1:0] read_data
);

  // Index 4*buffer + bank
  fakeram_256x64 buf0_bank0 (.clk(clk), .ce_in(chip_enable[0]), .we_in(write_enable[0]), .addr_in(address[0*8 +: 8]), .wd_in(write_data[0*64 +: 64]), .rd_out(read_data[0*64 +: 64]));
  fakeram_256x64 buf0_bank1 (.clk(clk), .ce_in(chip_enable[1]), .we_in(write_enable[1]), .addr_in(address[1*8 +: 8]), .wd_in(write_data[1*64 +: 64]), .rd_out(read_data[1*64 +: 64]));
  fakeram_256x64 buf0_bank2 (.clk(clk), .ce_in(chip_enable[2]), .we_in(write_enable[2]), .addr_in(address[2*8 +: 8]), .wd_in(write_data[2*64 +: 64]), .rd_out(read_data[2*64 +: 64]));
  fakeram_256x64 buf0_bank3 (.clk(clk), .ce_in(chip_enable[3]), .we_in(write_enable[3]), .addr_in(address[3*8 +: 8]), .wd_in(write_data[3*64 +: 64]), .rd_out(read_data[3*64 +: 64]));
  fakeram_256x64 buf1_bank0 (.clk(clk), .ce_in(chip_enable[4]), .we_in(write_enable[4]), .addr_in(address[4*8 +: 8]), .wd_in(write_data[4*64 +: 64]), .rd_out(read_data[4*64 +: 64]));
  fakeram_256x64 buf1_bank1 (.clk(clk), .ce_in(chip_enable[5]), .we_in(write_enable[5]), .addr_in(address[5*8 +: 8]), .wd_in(write_data[5*64 +: 64]), .rd_out(read_data[5*64 +: 64]));
  fakeram_256x64 buf1_bank2 (.clk(clk), .ce_in(chip_enable[6]), .we_in(write_enable[6]), .addr_in(address[6*8 +: 8]), .wd_in(write_data[6*64 +: 64]), .rd_out(read_data[6*64 +: 64]));
  fakeram_256x64 buf1_bank3 (.clk(clk), .ce_in(chip_enable[7]), .we_in(write_enable[7]), .addr_in(address[7*8 +: 8]), .wd_in(write_data[7*64 +: 64]), .rd_out(read_data[7*64 +: 64]));

endmodule
