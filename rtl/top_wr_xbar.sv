// Write crossbar from the two lanes to the write registers beside the data
// banks. The bank choice is registered before the data registers load, so
// their clock enables and lane selects come straight from flops, and the
// data bank is written three edges after the lane register.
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

  logic [7:0]         pending_write;
  logic [7:0]         pending_lane;
  logic [7:0][7:0]    pending_word;
  logic [1:0][255:0]  lane_late;
  logic [7:0]         data_clock;

  // bank choice and lane data, one cycle on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_write <= '0;
      write_enable <= '0;
    end else begin
      pending_write <= bank_write;
      write_enable <= pending_write;
    end
  end

  always_ff @(posedge clk) begin
    pending_lane <= bank_lane;
    pending_word <= bank_word;
    lane_late <= lane_data;
    write_address <= pending_word;
  end

  // data registers load only for a write
  for (genvar b = 0; b < 8; b++) begin : g_bank
    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (pending_write[b]),
      .test_enable (scan_en),
      .gclk        (data_clock[b])
    );

    logic [255:0] data_register;

    always_ff @(posedge data_clock[b]) begin
      data_register <= pending_lane[b] ? lane_late[1] : lane_late[0];
    end

    assign write_data[b] = data_register;
  end

endmodule
