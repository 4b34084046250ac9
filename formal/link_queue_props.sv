// Properties of top_link_queue, bound into the module. The lookup selects the
// newest matching entry in one step (design review DR-27). The reference here
// walks the live entries from the oldest to the newest, keeping the last
// match, as the queue did before that change; the two must give the same word
// in every state. The reference compares the addresses itself, with the
// lookup address registered here, and finds the live entries from the
// indices, so the queue's match and live registers are checked too. The
// parity that an entry keeps must equal its word's parity while the entry is
// live, so that the lookup's parity is the word's.
module link_queue_props #(
  parameter int INDEX_BITS = 3
) (
  input logic                                  clk,
  input logic                                  rst_n,
  input logic [(1<<INDEX_BITS)-1:0][7:0]       entry_address,
  input logic [(1<<INDEX_BITS)-1:0][24:0]      entry_word,
  input logic [(1<<INDEX_BITS)-1:0]            entry_parity,
  input logic [(1<<INDEX_BITS)-1:0]            entry_match,
  input logic [INDEX_BITS-1:0]                 read_index,
  input logic [INDEX_BITS-1:0]                 write_index,
  input logic [INDEX_BITS:0]                   count,
  input logic [(1<<INDEX_BITS)-1:0]            live,
  input logic [7:0]                            next_lookup_address,
  input logic                                  lookup_hit,
  input logic [24:0]                           lookup_word,
  input logic                                  lookup_parity,
  input logic [1:0]                            pushes,
  input logic                                  pop
);

  localparam int DEPTH = 1 << INDEX_BITS;

  logic [7:0]            lookup_address;
  logic                  reference_hit;
  logic [INDEX_BITS-1:0] reference_index;
  logic                  started = 1'b0;

  always_comb begin
    reference_hit = 1'b0;
    reference_index = read_index;
    for (int age = 0; age < DEPTH; age++) begin
      if ((INDEX_BITS+1)'(age) < count
          && entry_address[INDEX_BITS'(read_index + INDEX_BITS'(age))] == lookup_address) begin
        reference_hit = 1'b1;
        reference_index = INDEX_BITS'(read_index + INDEX_BITS'(age));
      end
    end
  end

  always_ff @(posedge clk) begin
    lookup_address <= next_lookup_address;
    if (!rst_n) begin
      started <= 1'b1;
    end
  end

  // The queue is not driven past its depth here. The link controller's
  // forecast keeps it there (design review DR-22, with its own check).
  always_comb begin
    assume (32'(count) + 32'(pushes) - 32'(pop) <= DEPTH);
  end

  // checked once a reset has acted
  always_comb begin
    if (started && rst_n) begin
      assert (count <= (INDEX_BITS+1)'(DEPTH));
      assert (write_index == INDEX_BITS'(read_index + INDEX_BITS'(count)));
      assert (lookup_hit == reference_hit);
      if (reference_hit) begin
        assert (lookup_word == entry_word[reference_index]);
        assert (lookup_parity == ^entry_word[reference_index]);
      end
      for (int k = 0; k < DEPTH; k++) begin
        assert (entry_match[k] == (entry_address[k] == lookup_address));
        assert (live[k] == ((INDEX_BITS+1)'(INDEX_BITS'(INDEX_BITS'(k) - read_index)) < count));
        if (live[k]) begin
          assert (entry_parity[k] == ^entry_word[k]);
        end
      end
    end
  end

  // a full queue that wraps, with two matches, the newer not at the oldest slot
  always_comb begin
    cover (started && rst_n && count == (INDEX_BITS+1)'(DEPTH) && read_index != '0
           && lookup_hit && reference_index != read_index
           && (lookup_address == entry_address[read_index]));
  end

endmodule

bind top_link_queue link_queue_props #(.INDEX_BITS(INDEX_BITS)) u_props (.*);
