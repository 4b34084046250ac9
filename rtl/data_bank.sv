// One 256x256 data bank, one cell per word
module data_bank (
  input  logic         clk,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic       chip_enable;
  logic [7:0] address;

  assign chip_enable = read_enable | write_enable;
  assign address = write_enable ? write_address : read_address;

  fakeram7_256x256 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

endmodule
