// One 256x32 link bank holding 25-bit link words
module link_bank (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [24:0] write_word,
  output logic [24:0] read_word
);

  logic        chip_enable;
  logic [7:0]  address;
  logic [31:0] ram_read;

  assign chip_enable = read_enable | write_enable;
  assign address = read_enable ? read_address : write_address;

  fakeram7_256x32 u_ram (
    .rd_out  (ram_read),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   ({7'd0, write_word}),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

  assign read_word = ram_read[24:0];

endmodule
