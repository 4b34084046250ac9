// Behavioural model of the 256x32 single-port SRAM, with parity error injection
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] memory [256];
  logic        flip;
  int          bank;

  // The kit's macro has no parameters, so the bank number is taken from the
  // instance path, where the link banks stand in generate block g_bank[b].
  initial begin
    string path;
    path = $sformatf("%m");
    bank = -1;
    for (int i = 0; i + 8 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_bank[") begin
        bank = int'(path.getc(i + 7)) - int'("0");
      end
    end
  end

  // an armed read of the chosen word returns bit 0 inverted, once
  assign flip = ce_in && !we_in && itm_tb_pkg::link_flip_armed
                && itm_tb_pkg::link_flip_bank == bank
                && itm_tb_pkg::link_flip_word == int'(addr_in);

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in] ^ {31'd0, flip};
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      if (flip) begin
        itm_tb_pkg::link_flip_armed <= 1'b0;
      end
    end
  end

endmodule
