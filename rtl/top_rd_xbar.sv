// Data bank read, 8x1 read crossbar and the egress register
module top_rd_xbar (
  input  logic               clk,
  input  logic               rst_n,

  // dequeued cell, second register
  input  logic               dequeue_valid,
  input  logic [10:0]        dequeue_ptr,
  input  logic [1:0]         dequeue_port,
  input  logic [2:0]         dequeue_queue,
  input  logic [12:0]        dequeue_meta,
  input  logic               dequeue_parity_error,

  // data banks
  output logic [7:0]         read_enable,
  output logic [7:0]         read_address,
  input  logic [7:0][255:0]  read_data,

  // egress
  output logic               egr_valid,
  output logic [255:0]       egr_data,
  output logic [23:0]        egr_meta
);

  logic [7:0]   read_bank;
  logic         read_valid;
  logic [17:0]  read_meta;
  logic [4:0]   sequence_number;
  logic [255:0] selected;
  logic [22:0]  next_meta;

  // data bank read address from the second pointer register
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      read_enable[b] = dequeue_valid && dequeue_ptr[10:8] == 3'(b);
    end
  end

  assign read_address = dequeue_ptr[7:0];

  // metadata beside the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_bank <= '0;
    end else begin
      read_valid <= dequeue_valid;
      read_bank <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_meta[1:0] <= dequeue_port;
    read_meta[4:2] <= dequeue_queue;
    read_meta[5] <= dequeue_meta[0];
    read_meta[6] <= dequeue_meta[1];
    read_meta[7] <= dequeue_meta[2] | dequeue_parity_error;
    read_meta[13:8] <= dequeue_meta[8:3];
    read_meta[17:14] <= dequeue_meta[12:9];
  end

  // crossbar
  always_comb begin
    selected = '0;
    for (int b = 0; b < 8; b++) begin
      selected = selected | (read_data[b] & {256{read_bank[b]}});
    end
  end

  // egress register
  assign next_meta = {sequence_number, read_meta};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_valid <= 1'b0;
      sequence_number <= '0;
    end else begin
      egr_valid <= read_valid;
      if (read_valid) begin
        sequence_number <= sequence_number + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    egr_data <= selected;
    egr_meta <= {^next_meta, next_meta};
  end

endmodule
