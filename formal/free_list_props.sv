// Properties of top_free_list, bound into the module. One cell P, in the bank
// of the task and at a word the solver picks, is followed through the fresh
// counter, prefetch FIFO, allocation and free list, and must be in exactly one
// of them at every edge. A task per bank keeps each proof small.
module free_list_props (
  input logic                 clk,
  input logic                 rst_n,

  input logic [7:0]           prefetch_pop,
  input logic [7:0][2:0]      prefetch_count,
  input logic [7:0][7:0]      prefetch_word,
  input logic                 freed_valid,
  input logic [10:0]          freed_ptr,
  input logic                 freed_next_valid,
  input logic [2:0]           freed_next_bank,
  input logic [7:0]           list_read_request,
  input logic [7:0]           list_read_grant,
  input logic [7:0][24:0]     bank_read_word,
  input logic                 list_push_valid,
  input logic [2:0]           list_push_bank,
  input logic [7:0]           list_push_address,
  input logic [24:0]          list_push_word,

  input logic [7:0][3:0][7:0] fifo_word,
  input logic [7:0][1:0]      fifo_read,
  input logic [7:0][1:0]      fifo_write,
  input logic [7:0][8:0]      fresh_next,
  input logic [7:0][7:0]      list_head,
  input logic [7:0][8:0]      list_length,
  input logic [7:0]           head_pending,
  input logic [7:0][7:0]      previous_head,
  input logic [7:0]           freed_here,
  input logic [7:0]           freed_next,
  input logic [7:0]           room,
  input logic [7:0]           fresh_take,
  input logic [7:0]           list_take,
  input logic [7:0]           list_push,
  input logic [7:0]           head_broken,
  input logic [7:0]           fifo_push,
  input logic [7:0][7:0]      fifo_input
);

  // P
  logic [2:0] bank;
  logic [7:0] word;

`ifdef FREE_LIST_BANK
  assign bank = 3'(`FREE_LIST_BANK);
`else
  always_ff @(posedge clk) begin
    bank <= bank;
  end
`endif

  always_ff @(posedge clk) begin
    word <= word;
  end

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

  // environment of itm_top
  // The second dequeue register is loaded from the first, so a freed cell is
  // always announced one cycle ahead with its bank.
  logic past_next_valid = 1'b0;
  logic [2:0] past_next_bank;

  always_ff @(posedge clk) begin
    past_next_valid <= freed_next_valid;
    past_next_bank <= freed_next_bank;
  end

  always_comb begin
    if (!rst_n) begin
      assume (!freed_next_valid);
    end
    assume (freed_valid == past_next_valid);
    if (freed_valid) begin
      assume (freed_ptr[10:8] == past_next_bank);
    end
    assume ((list_read_grant & ~list_read_request) == '0);
    for (int b = 0; b < 8; b++) begin
      if (rst_n && prefetch_count[b] == 3'd0) begin
        assume (!prefetch_pop[b]);
      end
    end
  end

  // cells of P's bank that are allocated or abandoned
  logic [8:0] outstanding;
  logic [8:0] abandoned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      abandoned <= '0;
    end else begin
      outstanding <= outstanding + 9'(prefetch_pop[bank]) - 9'(freed_here[bank]);
      if (head_broken[bank]) begin
        abandoned <= abandoned + list_length[bank] - 9'd1;
      end
    end
  end

  // the allocator frees only cells it holds
  always_comb begin
    if (rst_n && freed_here[bank]) begin
      assume (outstanding != '0);
    end
  end

  // where P is
  logic cell_out;
  logic cell_listed;
  logic cell_abandoned;
  logic [8:0] cell_position;

  logic pop_cell;
  logic free_cell;
  logic in_fresh;
  logic [2:0] fifo_copies;
  logic [2:0] places;

  assign pop_cell = prefetch_pop[bank] && prefetch_word[bank] == word;
  assign free_cell = freed_valid && freed_ptr == {bank, word};
  assign in_fresh = !fresh_next[bank][8] && fresh_next[bank][7:0] <= word;

  always_comb begin
    fifo_copies = '0;
    for (int i = 0; i < 4; i++) begin
      if (3'(i) < prefetch_count[bank] && fifo_word[bank][fifo_read[bank] + 2'(i)] == word) begin
        fifo_copies = fifo_copies + 3'd1;
      end
    end
  end

  assign places = 3'(in_fresh) + fifo_copies + 3'(cell_out) + 3'(cell_listed)
                + 3'(cell_abandoned);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_out <= 1'b0;
      cell_listed <= 1'b0;
      cell_abandoned <= 1'b0;
      cell_position <= '0;
    end else begin
      cell_out <= (cell_out && !free_cell) || pop_cell;

      if (list_push[bank]) begin
        if (free_cell) begin
          cell_listed <= 1'b1;
          cell_position <= '0;
        end else begin
          cell_position <= cell_position + 9'd1;
        end
      end else if (head_broken[bank]) begin
        cell_listed <= 1'b0;
        cell_abandoned <= cell_abandoned || (cell_listed && cell_position != '0);
      end else if (list_take[bank]) begin
        if (cell_position == '0) begin
          cell_listed <= 1'b0;
        end else begin
          cell_position <= cell_position - 9'd1;
        end
      end
    end
  end

  // the link bank
  // A list read returns the newest link word of the head, which names the
  // second cell of the list. A word with bad parity can hold anything.
  always_comb begin
    if (head_pending[bank] && !(^bank_read_word[bank])) begin
      assume ((bank_read_word[bank][7:0] == word) == (cell_listed && cell_position == 9'd1));
    end
  end

  // P is freed only while allocated
  always_comb begin
    if (rst_n && free_cell) begin
      assume (cell_out);
    end
  end

  // rule of the specification
  always_comb begin
    if (started) begin
      cell_kept : assert (places == 3'd1);
      fifo_push_room : assert (!fifo_push[bank] || prefetch_count[bank] != 3'd4);
      freed_meets_read : assert (!(freed_here[bank] && head_pending[bank]));
      freed_takes_entry : assert (!(freed_here[bank] && room[bank])
                                  || (fifo_push[bank] && fifo_input[bank] == freed_ptr[7:0]
                                      && !list_take[bank]));
      if (list_push_valid && list_push_bank == bank) begin
        push_word_next : assert ((list_push_word[7:0] == word) == (cell_listed && cell_position == 9'd1));
        push_word_parity : assert (!(^list_push_word));
      end
    end
  end

  // invariants that make the rule inductive
  for (genvar b = 0; b < 8; b++) begin : g_bank
    always_comb begin
      if (started) begin
        fifo_bound : assert (prefetch_count[b] <= 3'd4);
        fifo_pointers : assert (fifo_write[b] == fifo_read[b] + prefetch_count[b][1:0]);
        fresh_bound : assert (fresh_next[b] <= 9'd256);
        if (head_pending[b]) begin
          read_in_flight : assert (prefetch_count[b] <= 3'd3 && fresh_next[b][8] && list_length[b] > 9'd1
                                   && !(past_next_valid && past_next_bank == 3'(b)));
        end
      end
    end
  end

  always_comb begin
    if (started) begin
      bank_cells : assert (12'(prefetch_count[bank]) + 12'(list_length[bank]) + 12'(outstanding)
                           + 12'(abandoned) == 12'(fresh_next[bank]));
      abandoned_counted : assert (!cell_abandoned || abandoned != '0);
      fifo_copies_counted : assert (fifo_copies <= prefetch_count[bank]);
      list_bound : assert (!cell_listed || cell_position < list_length[bank]);
      list_head_cell : assert ((cell_listed && cell_position == '0)
                               == (list_length[bank] != '0 && list_head[bank] == word));
      if (list_push_valid && list_push_bank == bank) begin
        push_head_cell : assert ((previous_head[bank] == word) == (cell_listed && cell_position == 9'd1));
      end
    end
  end

  // reachability
  // Every list read waits for the fresh counter to run out, 256 cells, so the
  // cover task reaches only the pushes and the freed cell at the last entry.
  always_comb begin
    if (started && rst_n) begin
      cover_freed_last : cover (freed_here[bank] && prefetch_count[bank] == 3'd3 && !prefetch_pop[bank]);
      cover_list_push : cover (list_push[bank] && list_length[bank] != '0);
      cover_cell_relisted : cover (cell_listed && cell_position == 9'd1 && list_push_valid
                                   && list_push_bank == bank);
    end
  end

endmodule

bind top_free_list free_list_props u_props (.*);
