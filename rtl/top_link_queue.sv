// Write queue of one link bank. It takes up to three writes a cycle (two
// partition lanes and one free-list push) and gives the oldest to the bank.
// With the queue empty and the bank free, the first new write goes straight
// to the bank. A refill read looks up the newest queued write of its word.
// Each entry keeps the parity of its word, written with it, so that a lookup
// gives the parity beside the word and no parity tree follows the search.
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

  input  logic [7:0]          lookup_address,
  output logic                lookup_hit,
  output logic [24:0]         lookup_word,
  output logic                lookup_parity,

  output logic [INDEX_BITS:0] occupancy
);

  localparam int DEPTH = 1 << INDEX_BITS;

  logic [DEPTH-1:0][7:0]   entry_address;
  logic [DEPTH-1:0][24:0]  entry_word;
  logic [DEPTH-1:0]        entry_parity;
  logic [INDEX_BITS-1:0]   read_index;
  logic [INDEX_BITS-1:0]   write_index;
  logic [INDEX_BITS:0]     count;
  logic [2:0][INDEX_BITS-1:0] slot;
  logic [1:0]              pushes;
  logic [2:0]              queued;
  logic                    head_valid;
  logic                    pop;
  logic                    direct;
  logic [DEPTH-1:0][INDEX_BITS-1:0] age;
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

  always_comb begin
    queued = push_valid;
    if (direct) begin
      if (push_valid[0]) begin
        queued[0] = 1'b0;
      end else if (push_valid[1]) begin
        queued[1] = 1'b0;
      end else begin
        queued[2] = 1'b0;
      end
    end
  end

  // slots of this cycle's queued writes
  assign slot[0] = write_index;
  assign slot[1] = write_index + INDEX_BITS'(queued[0]);
  assign slot[2] = write_index + INDEX_BITS'(queued[0]) + INDEX_BITS'(queued[1]);
  assign pushes = 2'(queued[0]) + 2'(queued[1]) + 2'(queued[2]);

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      for (int i = 0; i < 3; i++) begin
        if (queued[i] && slot[i] == INDEX_BITS'(k)) begin
          entry_address[k] <= push_address[i];
          entry_word[k] <= push_word[i];
          entry_parity[k] <= ^push_word[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      write_index <= '0;
      count <= '0;
    end else begin
      write_index <= write_index + INDEX_BITS'(pushes);
      read_index <= read_index + INDEX_BITS'(pop);
      count <= count + (INDEX_BITS+1)'(pushes) - (INDEX_BITS+1)'(pop);
    end
  end

  // newest queued write of the looked-up word
  // An entry's age counts from the oldest (read_index), so the newest match
  // is the one of greatest age. Ages, liveness and the order between entries
  // come from registers alone and are ready before the address compare; the
  // match then selects one entry directly, without a chain through the ages.
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      age[k] = INDEX_BITS'(INDEX_BITS'(k) - read_index);
      live[k] = (INDEX_BITS+1)'(age[k]) < count;
      matching[k] = live[k] && entry_address[k] == lookup_address;
    end
    for (int k = 0; k < DEPTH; k++) begin
      for (int j = 0; j < DEPTH; j++) begin
        newer[k][j] = age[j] > age[k];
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
  // from random state has registers that no reset has set yet.
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  no_overflow : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    32'(count) + 32'(pushes) - 32'(pop) <= DEPTH);

endmodule
