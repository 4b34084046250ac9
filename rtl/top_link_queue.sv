// Write queue of one link bank. It takes up to three writes a cycle (two
// partition lanes and one free-list push) and gives the oldest to the bank.
// With the queue empty and the bank free, the first new write goes straight
// to the bank. A refill read looks up the newest queued write of its word.
// Each entry keeps the parity of its word, written with it, and a match bit
// against the address that the next cycle looks up, so that the lookup
// starts from registers and no parity tree follows it.
// The link controller never sends more writes than the queue has room for.
module top_link_queue #(
  parameter int INDEX_BITS = 3
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic [2:0]          push_valid,
  input  logic [2:0][7:0]     push_address,
  input  logic [2:0][24:0]    push_word,

  input  logic                bank_free,
  output logic                write_valid,
  output logic [7:0]          write_address,
  output logic [24:0]         write_word,

  input  logic [7:0]          next_lookup_address,
  output logic                lookup_hit,
  output logic [24:0]         lookup_word,
  output logic                lookup_parity,

  output logic [INDEX_BITS:0] occupancy
);

  localparam int DEPTH = 1 << INDEX_BITS;

  logic [DEPTH-1:0][7:0]   entry_address;
  logic [DEPTH-1:0][24:0]  entry_word;
  logic [DEPTH-1:0]        entry_parity;
  logic [DEPTH-1:0]        entry_match;
  logic [INDEX_BITS-1:0]   read_index;
  logic [INDEX_BITS-1:0]   write_index;
  logic [INDEX_BITS:0]     count;
  logic [INDEX_BITS:0]     count_held;
  logic [2:0]              first_push;
  logic [1:0]              arriving;
  logic [2:0][INDEX_BITS-1:0] slot;
  logic [DEPTH-1:0][2:0]   write_held;
  logic [DEPTH-1:0][2:0]   write_direct;
  logic [DEPTH-1:0][2:0]   entry_write;
  logic [DEPTH-1:0]        live_held;
  logic [DEPTH-1:0]        live_free;
  logic [1:0]              pushes;
  logic                    head_valid;
  logic                    pop;
  logic                    direct;
  logic [DEPTH-1:0]        live;
  logic [DEPTH-1:0]        matching;
  logic [DEPTH-1:0][DEPTH-1:0] newer;
  logic [DEPTH-1:0]        newest;

  // bank write: oldest queued, else the first new write
  assign head_valid = count != '0;
  assign write_valid = head_valid || push_valid != '0;
  assign pop = bank_free && head_valid;
  assign direct = bank_free && !head_valid;

  always_comb begin
    if (head_valid) begin
      write_address = entry_address[read_index];
      write_word = entry_word[read_index];
    end else if (push_valid[0]) begin
      write_address = push_address[0];
      write_word = push_word[0];
    end else if (push_valid[1]) begin
      write_address = push_address[1];
      write_word = push_word[1];
    end else begin
      write_address = push_address[2];
      write_word = push_word[2];
    end
  end

  // Slots of this cycle's writes, all of them queued. A direct write takes the
  // first, and the others then go one slot lower.
  assign first_push = push_valid & ~(push_valid - 3'd1);
  assign arriving = 2'(push_valid[0]) + 2'(push_valid[1]) + 2'(push_valid[2]);
  assign slot[0] = write_index;
  assign slot[1] = write_index + INDEX_BITS'(push_valid[0]);
  assign slot[2] = write_index + INDEX_BITS'(push_valid[0]) + INDEX_BITS'(push_valid[1]);
  assign pushes = arriving - 2'(direct && push_valid != '0);

  // bank_free comes late from the deq_ pins, so it only picks between two
  // prepared outcomes: the bank busy (every write queued, no pop) and the
  // bank free (the oldest entry leaves, or a direct write when the queue is
  // empty).
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      for (int i = 0; i < 3; i++) begin
        write_held[k][i] = push_valid[i] && slot[i] == INDEX_BITS'(k);
        write_direct[k][i] = push_valid[i] && !first_push[i] && slot[i] == INDEX_BITS'(k + 1);
      end
      entry_write[k] = direct ? write_direct[k] : write_held[k];
      live_held[k] = live[k] || write_held[k] != '0;
      if (head_valid) begin
        live_free[k] = (live[k] && read_index != INDEX_BITS'(k)) || write_held[k] != '0;
      end else begin
        live_free[k] = write_direct[k] != '0;
      end
    end
  end

  assign count_held = count + (INDEX_BITS+1)'(arriving);

  // Each entry's match is compared with the address of the next cycle's
  // lookup, from the entry as it will stand after this edge.
  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      entry_match[k] <= entry_address[k] == next_lookup_address;
      for (int i = 0; i < 3; i++) begin
        if (entry_write[k][i]) begin
          entry_address[k] <= push_address[i];
          entry_word[k] <= push_word[i];
          entry_parity[k] <= ^push_word[i];
          entry_match[k] <= push_address[i] == next_lookup_address;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      write_index <= '0;
      count <= '0;
      live <= '0;
    end else begin
      read_index <= read_index + INDEX_BITS'(pop);
      if (bank_free && write_valid) begin
        count <= count_held - (INDEX_BITS+1)'(1);
      end else begin
        count <= count_held;
      end
      if (direct && push_valid != '0) begin
        write_index <= write_index + INDEX_BITS'(arriving) - INDEX_BITS'(1);
      end else begin
        write_index <= write_index + INDEX_BITS'(arriving);
      end
      live <= bank_free ? live_free : live_held;
    end
  end

  // newest queued write of the looked-up word
  // An entry's age counts from the oldest (read_index), so the newest match
  // is the one of greatest age. The order between entries depends on
  // read_index alone, liveness and the matches are registers, and the newest
  // match selects one entry directly, without a chain through the ages.
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      matching[k] = live[k] && entry_match[k];
      for (int j = 0; j < DEPTH; j++) begin
        newer[k][j] = INDEX_BITS'(INDEX_BITS'(j) - read_index) > INDEX_BITS'(INDEX_BITS'(k) - read_index);
      end
    end
  end

  always_comb begin
    lookup_word = '0;
    lookup_parity = 1'b0;
    for (int k = 0; k < DEPTH; k++) begin
      newest[k] = matching[k] && (matching & newer[k]) == '0;
      lookup_word = lookup_word | (entry_word[k] & {25{newest[k]}});
      lookup_parity = lookup_parity | (entry_parity[k] & newest[k]);
    end
  end

  assign lookup_hit = matching != '0;
  assign occupancy = count;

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

  no_overflow : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    32'(count) + 32'(pushes) - 32'(pop) <= DEPTH);

endmodule
