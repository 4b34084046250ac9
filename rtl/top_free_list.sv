// Free cells of each bank: a four-entry prefetch FIFO, a fresh-cell counter
// and a linked list through the bank's link words. The FIFO is refilled from
// a freed cell, else the next fresh cell, else the list head, whose link word
// is read to find the next head. The head enters the FIFO when that read
// returns, so no state here waits on the grant of the link bank. A freed cell that finds the FIFO full is
// pushed onto the list by a queued link write, which leaves through a
// register. A list read that fails parity abandons the rest of that list.
// The total of free cells reaches clk_half and the register file through a
// copy written between clk_half edges.
module top_free_list (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clk_half,
  input  logic               half_middle,

  // allocation
  input  logic [7:0]         prefetch_pop,
  output logic [7:0][2:0]    prefetch_count,
  output logic [7:0][7:0]    prefetch_word,

  // freed cell, second dequeue register, and the next one in the first
  input  logic               freed_valid,
  input  logic [10:0]        freed_ptr,
  input  logic               freed_next_valid,
  input  logic [2:0]         freed_next_bank,

  // link banks
  output logic [7:0]         list_read_request,
  output logic [7:0][7:0]    list_read_address,
  input  logic [7:0]         list_read_grant,
  input  logic [7:0][24:0]   bank_read_word,
  output logic               list_push_valid,
  output logic [2:0]         list_push_bank,
  output logic [7:0]         list_push_address,
  output logic [24:0]        list_push_word,

  // counts and status
  output logic [11:0]        free_count,
  output logic [11:0]        free_cells,
  output logic [7:0]         list_status
);

  logic [7:0][3:0][7:0]  fifo_word;
  logic [7:0][1:0]       fifo_read;
  logic [7:0][1:0]       fifo_write;
  logic [7:0][8:0]       fresh_next;
  logic [7:0][7:0]       list_head;
  logic [7:0][8:0]       list_length;
  logic [7:0]            head_pending;

  logic [7:0]            freed_here;
  logic [7:0]            freed_next;
  logic [7:0]            room;
  logic [7:0]            fresh_take;
  logic [7:0]            list_take;
  logic [7:0]            fifo_push;
  logic [7:0][7:0]       fifo_input;
  logic [7:0][7:0]       current_head;
  logic [7:0]            head_broken;
  logic [7:0][8:0]       current_length;
  logic [7:0]            list_push;
  logic [7:0][8:0]       bank_free;
  logic [7:0][7:0]       previous_head;
  logic                  push_valid;
  logic [7:0]            push_head;
  logic [11:0]           free_total;
  logic [3:0][9:0]       row_free;
  logic [1:0][10:0]      pair_free;

  for (genvar b = 0; b < 8; b++) begin : g_bank

    assign freed_here[b] = freed_valid && freed_ptr[10:8] == 3'(b);
    assign freed_next[b] = freed_next_valid && freed_next_bank == 3'(b);
    assign room[b] = prefetch_count[b] != 3'd4;

    // the head read last cycle arrives now
    assign head_broken[b] = head_pending[b] && ^bank_read_word[b];
    assign current_head[b] = head_pending[b] ? bank_read_word[b][7:0] : list_head[b];
    assign current_length[b] = head_broken[b] ? 9'd0 : list_length[b];

    // Prefetch refill: freed cell, fresh cell, list head. A list read is not
    // asked for when a freed cell of the bank comes next cycle, because the
    // head takes the FIFO input when the read returns.
    assign fresh_take[b] = room[b] && !freed_here[b] && !fresh_next[b][8];
    assign list_read_request[b] = room[b] && !freed_here[b] && !freed_next[b] && fresh_next[b][8]
                                  && !head_pending[b] && list_length[b] > 9'd1;
    assign list_read_address[b] = list_head[b];
    assign list_take[b] = head_pending[b]
                          || (room[b] && !freed_here[b] && fresh_next[b][8]
                              && !head_pending[b] && list_length[b] == 9'd1);
    assign fifo_push[b] = (freed_here[b] && room[b]) || fresh_take[b] || list_take[b];

    always_comb begin
      if (freed_here[b]) begin
        fifo_input[b] = freed_ptr[7:0];
      end else if (fresh_take[b]) begin
        fifo_input[b] = fresh_next[b][7:0];
      end else begin
        fifo_input[b] = list_head[b];
      end
    end

    assign list_push[b] = freed_here[b] && !room[b];

    // prefetch FIFO
    always_ff @(posedge clk) begin
      if (fifo_push[b]) begin
        fifo_word[b][fifo_write[b]] <= fifo_input[b];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fifo_read[b] <= '0;
        fifo_write[b] <= '0;
        prefetch_count[b] <= '0;
      end else begin
        fifo_read[b] <= fifo_read[b] + 2'(prefetch_pop[b]);
        fifo_write[b] <= fifo_write[b] + 2'(fifo_push[b]);
        prefetch_count[b] <= prefetch_count[b] + 3'(fifo_push[b]) - 3'(prefetch_pop[b]);
      end
    end

    assign prefetch_word[b] = fifo_word[b][fifo_read[b]];

    // fresh cells
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fresh_next[b] <= '0;
      end else if (fresh_take[b]) begin
        fresh_next[b] <= fresh_next[b] + 9'd1;
      end
    end

    // list head and length
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        list_length[b] <= '0;
        head_pending[b] <= 1'b0;
        list_status[b] <= 1'b0;
      end else begin
        head_pending[b] <= list_read_grant[b];
        if (head_broken[b]) begin
          list_status[b] <= 1'b1;
        end
        if (list_push[b]) begin
          list_length[b] <= current_length[b] + 9'd1;
        end else if (head_broken[b]) begin
          list_length[b] <= 9'd0;
        end else if (list_take[b]) begin
          list_length[b] <= list_length[b] - 9'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (list_push[b]) begin
        list_head[b] <= freed_ptr[7:0];
      end else begin
        list_head[b] <= current_head[b];
      end
    end

    // free cells of the bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_free[b] <= 9'd256;
      end else begin
        bank_free[b] <= 9'(prefetch_count[b]) + list_length[b] + (9'd256 - fresh_next[b]);
      end
    end

  // Simulation only: the checks start once a reset has acted, since a start
  // from random state has registers that no reset has set yet. They wait for
  // 24 edges with rst_n low, the shortest stretch that a reset gives,
  // because rst_n can itself start low and rise on the next edge.
  int unsigned reset_edges = 0;
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      reset_edges <= 0;
    end else if (reset_edges < 23) begin
      reset_edges <= reset_edges + 1;
    end else begin
      checks_on <= 1'b1;
    end
  end

    no_pop_empty : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      !prefetch_pop[b] || prefetch_count[b] != 3'd0);

    head_has_room : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      !head_pending[b] || (room[b] && !freed_here[b]));
  end

  // List push link write: the freed cell's link word names the old head. The
  // word is put together after the output register, from a copy of each
  // head, so the link bank's read data does not reach it in the same cycle.
  // The link controller grants no list read of the bank while the write is in
  // the output register, as for any write waiting at the bank.
  always_comb begin
    push_valid = 1'b0;
    for (int b = 0; b < 8; b++) begin
      if (list_push[b] && current_length[b] != 9'd0) begin
        push_valid = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_push_valid <= 1'b0;
    end else begin
      list_push_valid <= push_valid;
    end
  end

  always_ff @(posedge clk) begin
    previous_head <= current_head;
    list_push_bank <= freed_ptr[10:8];
    list_push_address <= freed_ptr[7:0];
  end

  assign push_head = previous_head[list_push_bank];
  assign list_push_word = {^{list_push_bank, push_head}, 13'd0, list_push_bank, push_head};

  // Free count in three steps. Banks 2r and 2r+1 face each other across the
  // spine in row r, so each row's sum is registered beside its banks, then
  // each pair of neighbouring rows, and only two sums travel the spine. In
  // one step (run t16) the eight-way sum missed setup by 79 ps at SS, and the
  // four-way sum of the rows was 212 ps short after run t20's placement.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_free <= {4{10'd512}};
      pair_free <= {2{11'd1024}};
      free_total <= 12'd2048;
    end else begin
      for (int r = 0; r < 4; r++) begin
        row_free[r] <= 10'(bank_free[2 * r]) + 10'(bank_free[2 * r + 1]);
      end
      for (int p = 0; p < 2; p++) begin
        pair_free[p] <= 11'(row_free[2 * p]) + 11'(row_free[2 * p + 1]);
      end
      free_total <= 12'(pair_free[0]) + 12'(pair_free[1]);
    end
  end

  // A clk_half flop would take a clk_core register that changes on its own
  // edge with the new value in RTL simulation and the old one in silicon. The
  // clk_half broadcast and the register file therefore read a copy written
  // only between clk_half edges. Neither needs a reset, since the copy takes
  // the reset count of 2048 within the reset stretch.
  always_ff @(posedge clk) begin
    if (half_middle) begin
      free_count <= free_total;
    end
  end

  always_ff @(posedge clk_half) begin
    free_cells <= free_count;
  end

endmodule
