// Behavioural model of the 256x256 single-port SRAM, counting its accesses for the testbench
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [256];
  int           bank;

  // The bank number comes from the instance path, as in the link bank model,
  // here from generate block g_data[b].
  initial begin
    string path;
    path = $sformatf("%m");
    bank = -1;
    for (int i = 0; i + 8 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_data[") begin
        bank = int'(path.getc(i + 7)) - int'("0");
      end
    end
    if (bank < 0 || bank > 7) begin
      itm_tb_pkg::data_banks_unnamed++;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

  // access counts
  always @(posedge clk) begin
    if (ce_in && bank >= 0 && bank < 8) begin
      if (we_in) begin
        itm_tb_pkg::data_writes[bank]++;
        itm_tb_pkg::data_write_word[bank] = int'(addr_in);
      end else begin
        itm_tb_pkg::data_reads[bank]++;
      end
    end
  end

endmodule
