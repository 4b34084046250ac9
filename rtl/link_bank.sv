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

  // Simulation only: the checks start after 64 clock edges, by which the core
  // reset has reached this bank's drivers from any start state.
  int unsigned edges_seen = 0;
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    if (edges_seen < 64) begin
      edges_seen <= edges_seen + 1;
    end else begin
      checks_on <= 1'b1;
    end
  end

  // the link controller grants one access per cycle
  one_access : assert property (@(posedge clk) disable iff (!checks_on) !(read_enable && write_enable));

endmodule
