// Write crossbar from the two lanes to the write registers beside the data banks
module top_wr_xbar (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [1:0][255:0]   lane_data,
  input  logic [7:0]          bank_write,
  input  logic [7:0]          bank_lane,
  input  logic [7:0][7:0]     bank_word,

  output logic [7:0]          write_enable,
  output logic [7:0][7:0]     write_address,
  output logic [7:0][255:0]   write_data
);

  logic [7:0] data_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      write_enable <= bank_write;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= bank_word;
  end

  // data registers load only for a write
  for (genvar b = 0; b < 8; b++) begin : g_bank
    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (bank_write[b]),
      .test_enable (scan_en),
      .gclk        (data_clock[b])
    );

    logic [255:0] data_register;

    always_ff @(posedge data_clock[b]) begin
      data_register <= bank_lane[b] ? lane_data[1] : lane_data[0];
    end

    assign write_data[b] = data_register;
  end

endmodule
