// Properties of top_wr_alloc's count of cells in use, bound into the module
module wr_alloc_count_props (
  input logic             clk,
  input logic             rst_n,
  input logic [7:0]       prefetch_pop,
  input logic             read_valid,
  input logic [2:0]       read_bank,
  input logic [7:0][8:0]  bank_cells
);

  // reset at the first edge, and at any later one
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // dequeues on the deq_ pins
  logic [7:0] dequeue;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      dequeue[b] = read_valid && read_bank == 3'(b);
    end
  end

  // reference counts
  // The specification, Write lanes and allocation: the count adds the pops
  // and takes off the dequeues, both registered first.
  logic [7:0]       pop_seen;
  logic [7:0]       dequeue_seen;
  logic [7:0][8:0]  expected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_seen <= '0;
      dequeue_seen <= '0;
      expected <= '0;
    end else begin
      pop_seen <= prefetch_pop;
      dequeue_seen <= dequeue;
      for (int b = 0; b < 8; b++) begin
        expected[b] <= expected[b] + 9'(pop_seen[b]) - 9'(dequeue_seen[b]);
      end
    end
  end

  // per-bank count, for any pops and dequeues
  for (genvar b = 0; b < 8; b++) begin : g_bank
    always_comb begin
      if (started) begin
        bank_count : assert (bank_cells[b] == expected[b]);
      end
    end
  end

endmodule

bind top_wr_alloc wr_alloc_count_props u_count_props (.*);
