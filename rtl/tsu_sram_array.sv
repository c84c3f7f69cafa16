// Iterate store macros: two buffers of four 256x64 banks, each clocked only when enabled

module tsu_sram_array (
  input  logic            clk,
  input  logic            scan_en,
  input  logic [7:0]      chip_enable,
  input  logic [7:0]      write_enable,
  input  logic [8*8-1:0]  address,
  input  logic [8*64-1:0] write_data,
  output logic [8*64-1:0] read_data
);

  logic [7:0] sram_clk;

  // Clock gates, one per macro. The clock pin's energy does not depend on ce_in,
  // so an edge without enable is stopped here.
  tsu_clock_gate buf0_bank0_gate (.clk(clk), .enable(chip_enable[0]), .scan_en(scan_en), .gated_clk(sram_clk[0]));
  tsu_clock_gate buf0_bank1_gate (.clk(clk), .enable(chip_enable[1]), .scan_en(scan_en), .gated_clk(sram_clk[1]));
  tsu_clock_gate buf0_bank2_gate (.clk(clk), .enable(chip_enable[2]), .scan_en(scan_en), .gated_clk(sram_clk[2]));
  tsu_clock_gate buf0_bank3_gate (.clk(clk), .enable(chip_enable[3]), .scan_en(scan_en), .gated_clk(sram_clk[3]));
  tsu_clock_gate buf1_bank0_gate (.clk(clk), .enable(chip_enable[4]), .scan_en(scan_en), .gated_clk(sram_clk[4]));
  tsu_clock_gate buf1_bank1_gate (.clk(clk), .enable(chip_enable[5]), .scan_en(scan_en), .gated_clk(sram_clk[5]));
  tsu_clock_gate buf1_bank2_gate (.clk(clk), .enable(chip_enable[6]), .scan_en(scan_en), .gated_clk(sram_clk[6]));
  tsu_clock_gate buf1_bank3_gate (.clk(clk), .enable(chip_enable[7]), .scan_en(scan_en), .gated_clk(sram_clk[7]));

  // Macros, index 4*buffer + bank
  fakeram_256x64 buf0_bank0 (.clk(sram_clk[0]), .ce_in(chip_enable[0]), .we_in(write_enable[0]), .addr_in(address[0*8 +: 8]), .wd_in(write_data[0*64 +: 64]), .rd_out(read_data[0*64 +: 64]));
  fakeram_256x64 buf0_bank1 (.clk(sram_clk[1]), .ce_in(chip_enable[1]), .we_in(write_enable[1]), .addr_in(address[1*8 +: 8]), .wd_in(write_data[1*64 +: 64]), .rd_out(read_data[1*64 +: 64]));
  fakeram_256x64 buf0_bank2 (.clk(sram_clk[2]), .ce_in(chip_enable[2]), .we_in(write_enable[2]), .addr_in(address[2*8 +: 8]), .wd_in(write_data[2*64 +: 64]), .rd_out(read_data[2*64 +: 64]));
  fakeram_256x64 buf0_bank3 (.clk(sram_clk[3]), .ce_in(chip_enable[3]), .we_in(write_enable[3]), .addr_in(address[3*8 +: 8]), .wd_in(write_data[3*64 +: 64]), .rd_out(read_data[3*64 +: 64]));
  fakeram_256x64 buf1_bank0 (.clk(sram_clk[4]), .ce_in(chip_enable[4]), .we_in(write_enable[4]), .addr_in(address[4*8 +: 8]), .wd_in(write_data[4*64 +: 64]), .rd_out(read_data[4*64 +: 64]));
  fakeram_256x64 buf1_bank1 (.clk(sram_clk[5]), .ce_in(chip_enable[5]), .we_in(write_enable[5]), .addr_in(address[5*8 +: 8]), .wd_in(write_data[5*64 +: 64]), .rd_out(read_data[5*64 +: 64]));
  fakeram_256x64 buf1_bank2 (.clk(sram_clk[6]), .ce_in(chip_enable[6]), .we_in(write_enable[6]), .addr_in(address[6*8 +: 8]), .wd_in(write_data[6*64 +: 64]), .rd_out(read_data[6*64 +: 64]));
  fakeram_256x64 buf1_bank3 (.clk(sram_clk[7]), .ce_in(chip_enable[7]), .we_in(write_enable[7]), .addr_in(address[7*8 +: 8]), .wd_in(write_data[7*64 +: 64]), .rd_out(read_data[7*64 +: 64]));

endmodule
