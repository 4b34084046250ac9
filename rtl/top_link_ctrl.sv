// Link bank ports. A refill read from a partition's deq_ pins takes its bank
// first, then the oldest queued link write, then a free-list read. Partition
// link writes pass an input stage into per-bank write queues, and a refill
// read returns the newest pending write of its word, checked for parity. The
// pending writes are searched in the cycle of the SRAM access. Only the
// address compares run behind the deq_ pins, and each pending write keeps its
// match bit in a register, so the search itself starts from registers. The
// parity is formed beside each source and selected with the word, so that no
// parity tree follows the search (design review DR-27).
//
// The hold register stops grants and launches when a forecast of any bank
// queue two edges ahead passes its depth. While it is high, every arriving
// write goes to a shared spill queue, which feeds the bank queues as they
// drain and covers every write already committed (DR-22). The spill queue is
// a ring with its oldest write copied into a head register, and it is never
// searched, because the hold rule leaves a refill's word in its bank queue or
// among the lanes' link writes of the last four edges.
module top_link_ctrl #(
  parameter int INDEX_BITS = 3,
  parameter int SPILL_DEPTH = 20
) (
  input  logic               clk,
  input  logic               rst_n,

  // partition link writes
  input  logic [3:0]         lw_valid,
  input  logic [3:0][10:0]   lw_addr,
  input  logic [3:0][24:0]   lw_word,

  // partition dequeues and refills
  input  logic [3:0]         deq_valid,
  input  logic [3:0][10:0]   deq_ptr,
  input  logic [3:0][2:0]    deq_queue,
  input  logic [3:0][12:0]   deq_meta,
  input  logic [3:0]         deq_refill,
  output logic [3:0]         lr_valid,
  output logic [3:0][2:0]    lr_queue,
  output logic [3:0][24:0]   lr_word,
  output logic [3:0]         lr_perr,

  // free list
  input  logic [7:0]         list_read_request,
  input  logic [7:0][7:0]    list_read_address,
  output logic [7:0]         list_read_grant,
  output logic [7:0][24:0]   bank_read_word,
  input  logic               list_push_valid,
  input  logic [2:0]         list_push_bank,
  input  logic [7:0]         list_push_address,
  input  logic [24:0]        list_push_word,

  // dequeued cell on the pins, and its first and second register
  output logic               dequeue_valid,
  output logic [2:0]         dequeue_bank,
  output logic               first_valid,
  output logic [2:0]         first_bank,
  output logic               second_valid,
  output logic [10:0]        second_ptr,
  output logic [1:0]         second_port,
  output logic [2:0]         second_queue,
  output logic [12:0]        second_meta,
  output logic               second_parity_error,

  output logic               hold
);

  localparam int DEPTH = 1 << INDEX_BITS;
  localparam int SPILL_BITS = $clog2(SPILL_DEPTH + 1);
  localparam int SPILL_INDEX_BITS = $clog2(SPILL_DEPTH);

  logic               refill_valid;
  logic [10:0]        refill_ptr;
  logic [10:0]        dequeue_ptr;
  logic [2:0]         dequeue_queue;
  logic [12:0]        dequeue_meta;
  logic [1:0]         dequeue_port;

  logic [1:0][10:0]   lane_address;
  logic [1:0]         stage_valid;
  logic [1:0][10:0]   stage_address;
  logic [1:0][24:0]   stage_word;
  logic [1:0]         stage_match;
  logic [1:0][2:0]        history_valid;
  logic [1:0][2:0][10:0]  history_address;
  logic [1:0][2:0][24:0]  history_word;
  logic [1:0][2:0]        history_parity;
  logic [1:0][2:0]        history_match;

  logic [2:0]         arrival_valid;
  logic [2:0][10:0]   arrival_address;
  logic [2:0][24:0]   arrival_word;
  logic [SPILL_DEPTH-1:0][10:0] spill_address;
  logic [SPILL_DEPTH-1:0][24:0] spill_word;
  logic [SPILL_BITS-1:0]        spill_count;
  logic [SPILL_BITS-1:0]        spill_count_next;
  logic [SPILL_INDEX_BITS-1:0]  spill_read;
  logic [SPILL_INDEX_BITS-1:0]  spill_write;
  logic [SPILL_INDEX_BITS-1:0]  spill_second;
  logic [2:0]                   spill_in;
  logic [2:0][SPILL_INDEX_BITS-1:0] spill_slot;
  logic [1:0]                   spill_arrivals;
  logic [10:0]                  spill_head_address;
  logic [24:0]                  spill_head_word;
  logic [10:0]                  spill_first_address;
  logic [24:0]                  spill_first_word;
  logic               move;
  logic [7:0]         first_address;
  logic [24:0]        first_word;
  logic [7:0]         crowded;

  logic [7:0]         refill_bank;
  logic [7:0]         queue_write;
  logic [7:0][7:0]    queue_write_address;
  logic [7:0][24:0]   queue_write_word;
  logic [7:0]         queue_hit;
  logic [7:0][24:0]   queue_word;
  logic [7:0]         queue_parity;
  logic [7:0][INDEX_BITS:0] queue_occupancy;
  logic [7:0]         queue_full;

  logic [7:0]         queue_select;
  logic               queue_hit_refill;
  logic [7:0]         recent_valid;
  logic [7:0]         recent_match;
  logic [7:0][24:0]   recent_word;
  logic [7:0]         recent_parity;
  logic [7:0]         recent_hit;
  logic [7:0]         recent_pick;
  logic [24:0]        recent_forward_word;
  logic               recent_forward_parity;
  logic [24:0]        queue_forward_word;
  logic               queue_forward_parity;
  logic               forward_hit;
  logic [24:0]        forward_word;
  logic               forward_parity;
  logic [7:0]         bank_parity;

  logic [10:0]        first_ptr;
  logic               first_refill;
  logic [1:0]         first_port;
  logic [2:0]         first_queue;
  logic [12:0]        first_meta;
  logic [24:0]        bank_word;
  logic [24:0]        checked_word;
  logic               checked_parity;

  // one dequeue a cycle, so the ports are ORed
  always_comb begin
    refill_valid = 1'b0;
    refill_ptr = '0;
    dequeue_ptr = '0;
    dequeue_queue = '0;
    dequeue_meta = '0;
    dequeue_port = '0;
    for (int p = 0; p < 4; p++) begin
      refill_valid = refill_valid | (deq_valid[p] & deq_refill[p]);
      refill_ptr = refill_ptr | (deq_ptr[p] & {11{deq_valid[p] & deq_refill[p]}});
      dequeue_ptr = dequeue_ptr | (deq_ptr[p] & {11{deq_valid[p]}});
      dequeue_queue = dequeue_queue | (deq_queue[p] & {3{deq_valid[p]}});
      dequeue_meta = dequeue_meta | (deq_meta[p] & {13{deq_valid[p]}});
      dequeue_port = dequeue_port | (2'(p) & {2{deq_valid[p]}});
    end
  end

  assign dequeue_valid = deq_valid != '0;
  assign dequeue_bank = dequeue_ptr[10:8];

  // input stage, ports 0 and 1 share lane 0, ports 2 and 3 lane 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid[0] <= lw_valid[0] | lw_valid[1];
      stage_valid[1] <= lw_valid[2] | lw_valid[3];
    end
  end

  assign lane_address[0] = lw_valid[1] ? lw_addr[1] : lw_addr[0];
  assign lane_address[1] = lw_valid[3] ? lw_addr[3] : lw_addr[2];

  always_ff @(posedge clk) begin
    stage_address <= lane_address;
    stage_word[0] <= lw_valid[1] ? lw_word[1] : lw_word[0];
    stage_word[1] <= lw_valid[3] ? lw_word[3] : lw_word[2];
  end

  // Lane history: the link writes of the three edges before the input
  // stage. A refill needs them only while writes spill, when its word may be
  // in the spill queue rather than in a bank queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        history_valid[l] <= {history_valid[l][1:0], stage_valid[l]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      history_address[l] <= {history_address[l][1:0], stage_address[l]};
      history_word[l] <= {history_word[l][1:0], stage_word[l]};
      history_parity[l] <= {history_parity[l][1:0], ^stage_word[l]};
    end
  end

  // Matches of the input stage and history against the pointer that the
  // first register takes at the same edge, each compared with the address
  // that its register takes there.
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      stage_match[l] <= lane_address[l] == dequeue_ptr;
      history_match[l][0] <= stage_address[l] == dequeue_ptr;
      history_match[l][1] <= history_address[l][0] == dequeue_ptr;
      history_match[l][2] <= history_address[l][1] == dequeue_ptr;
    end
  end

  // writes arriving for the queues: lane 0, lane 1, free-list push
  assign arrival_valid = {list_push_valid, stage_valid[1], stage_valid[0]};
  assign arrival_address = {{list_push_bank, list_push_address}, stage_address[1], stage_address[0]};
  assign arrival_word = {list_push_word, stage_word[1], stage_word[0]};

  // ring index one step on, or a few steps for the arrivals of a cycle
  function automatic logic [SPILL_INDEX_BITS-1:0] spill_step(input logic [SPILL_INDEX_BITS-1:0] index,
                                                             input logic [1:0] steps);
    logic [SPILL_INDEX_BITS:0] sum;
    sum = (SPILL_INDEX_BITS+1)'(index) + (SPILL_INDEX_BITS+1)'(steps);
    return sum >= (SPILL_INDEX_BITS+1)'(SPILL_DEPTH) ? SPILL_INDEX_BITS'(sum - (SPILL_INDEX_BITS+1)'(SPILL_DEPTH))
                                                      : SPILL_INDEX_BITS'(sum);
  endfunction

  // Spill queue, written only while the hold is up. Arrivals go into the ring
  // at the write index whatever the move does, so no entry waits on the move.
  // The oldest write is also kept in a head register, which feeds the bank
  // queues and the SRAM write port without a mux across the ring.
  assign move = hold && spill_count != '0 && !queue_full[spill_head_address[10:8]];
  assign spill_in = arrival_valid & {3{hold}};
  assign spill_arrivals = 2'(spill_in[0]) + 2'(spill_in[1]) + 2'(spill_in[2]);
  assign spill_slot[0] = spill_write;
  assign spill_slot[1] = spill_step(spill_write, 2'(spill_in[0]));
  assign spill_slot[2] = spill_step(spill_write, 2'(spill_in[0]) + 2'(spill_in[1]));
  assign spill_second = spill_step(spill_read, 2'd1);
  assign spill_count_next = spill_count - SPILL_BITS'(move) + SPILL_BITS'(spill_arrivals);

  always_ff @(posedge clk) begin
    for (int k = 0; k < SPILL_DEPTH; k++) begin
      for (int i = 0; i < 3; i++) begin
        if (spill_in[i] && spill_slot[i] == SPILL_INDEX_BITS'(k)) begin
          spill_address[k] <= arrival_address[i];
          spill_word[k] <= arrival_word[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_count <= '0;
      spill_read <= '0;
      spill_write <= '0;
    end else begin
      spill_count <= spill_count_next;
      spill_read <= spill_step(spill_read, 2'(move));
      spill_write <= spill_step(spill_write, spill_arrivals);
    end
  end

  // oldest arrival of the cycle
  always_comb begin
    spill_first_address = arrival_address[2];
    spill_first_word = arrival_word[2];
    for (int i = 1; i >= 0; i--) begin
      if (spill_in[i]) begin
        spill_first_address = arrival_address[i];
        spill_first_word = arrival_word[i];
      end
    end
  end

  // The head takes the second entry when the oldest moves, or the oldest
  // arrival when no older write stays.
  always_ff @(posedge clk) begin
    if (move && spill_count != SPILL_BITS'(1)) begin
      spill_head_address <= spill_address[spill_second];
      spill_head_word <= spill_word[spill_second];
    end else if (spill_count == SPILL_BITS'(move) && spill_in != '0) begin
      spill_head_address <= spill_first_address;
      spill_head_word <= spill_first_word;
    end
  end

  // a bank queue's first input is lane 0, or the moved write during a hold
  assign first_address = hold ? spill_head_address[7:0] : stage_address[0][7:0];
  assign first_word = hold ? spill_head_word : stage_word[0];

  // bank ports
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [2:0]       push_valid;
    logic [2:0][7:0]  push_address;
    logic [2:0][24:0] push_word;
    logic             read_enable;
    logic [7:0]       read_address;

    logic [1:0]       entering;
    logic [1:0]       pinned;
    logic [4:0]       forecast;

    assign refill_bank[b] = refill_valid && refill_ptr[10:8] == 3'(b);

    assign push_valid[0] = hold ? move && spill_head_address[10:8] == 3'(b)
                                : stage_valid[0] && stage_address[0][10:8] == 3'(b);
    assign push_valid[1] = !hold && stage_valid[1] && stage_address[1][10:8] == 3'(b);
    assign push_valid[2] = !hold && list_push_valid && list_push_bank == 3'(b);
    assign push_address = {list_push_address, stage_address[1][7:0], first_address};
    assign push_word = {list_push_word, stage_word[1], first_word};

    top_link_queue #(
      .INDEX_BITS (INDEX_BITS)
    ) u_queue (
      .clk             (clk),
      .rst_n           (rst_n),
      .push_valid      (push_valid),
      .push_address    (push_address),
      .push_word       (push_word),
      .bank_free       (!refill_bank[b]),
      .write_valid     (queue_write[b]),
      .write_address   (queue_write_address[b]),
      .write_word      (queue_write_word[b]),
      .next_lookup_address (dequeue_ptr[7:0]),
      .lookup_hit      (queue_hit[b]),
      .lookup_word     (queue_word[b]),
      .lookup_parity   (queue_parity[b]),
      .occupancy       (queue_occupancy[b])
    );

    // a bank queue holds at most DEPTH entries, so its top bit marks it full
    assign queue_full[b] = queue_occupancy[b][INDEX_BITS];

    // Forecast two edges ahead: the queue, the writes entering at the next
    // edge (a spill move among them), and those entering at the edge after
    // (link writes on the pins, and a freed cell, counted whether or not it
    // becomes a push). Writes leaving are not counted.
    assign entering = 2'(push_valid[0]) + 2'(push_valid[1]) + 2'(push_valid[2]);
    assign pinned = 2'(lw_valid[0] && lw_addr[0][10:8] == 3'(b)) + 2'(lw_valid[1] && lw_addr[1][10:8] == 3'(b))
                  + 2'(lw_valid[2] && lw_addr[2][10:8] == 3'(b)) + 2'(lw_valid[3] && lw_addr[3][10:8] == 3'(b));
    assign forecast = 5'(queue_occupancy[b]) + 5'(entering) + 5'(pinned)
                    + 5'(second_valid && second_ptr[10:8] == 3'(b));
    assign crowded[b] = forecast > 5'(DEPTH);

    // A free-list read goes only to a bank with no write waiting, so it
    // never needs forwarding: free-list writes are queued at the same bank.
    // During a hold a push may still wait in the spill queue.
    assign list_read_grant[b] = list_read_request[b] && !refill_bank[b] && !queue_write[b] && !hold;
    assign read_enable = refill_bank[b] || list_read_grant[b];
    assign read_address = refill_bank[b] ? refill_ptr[7:0] : list_read_address[b];

    link_bank u_link_bank (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .write_enable  (queue_write[b] && !refill_bank[b]),
      .write_address (queue_write_address[b]),
      .write_word    (queue_write_word[b]),
      .read_word     (bank_read_word[b])
    );
  end

  // hold, two edges ahead of the writes it diverts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= crowded != '0 || spill_count_next != '0;
    end
  end

  // Forwarding in the cycle after the request, newest first: input stage,
  // history, then the refill bank's queue. The bank was busy with the read at
  // edge 3, so its queue lost no entry there, and the writes on the lw_ pins
  // in the request cycle are in the input stage now. The search therefore
  // sees the same writes as one made behind the pins.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      recent_valid[1 - l] = stage_valid[l];
      recent_match[1 - l] = stage_match[l];
      recent_word[1 - l] = stage_word[l];
      recent_parity[1 - l] = ^stage_word[l];
      for (int a = 0; a < 3; a++) begin
        recent_valid[2 * a + 3 - l] = history_valid[l][a];
        recent_match[2 * a + 3 - l] = history_match[l][a];
        recent_word[2 * a + 3 - l] = history_word[l][a];
        recent_parity[2 * a + 3 - l] = history_parity[l][a];
      end
    end
  end

  // A queue that does not match gives a zero word, so the bank alone selects.
  always_comb begin
    queue_forward_word = '0;
    queue_forward_parity = 1'b0;
    for (int b = 0; b < 8; b++) begin
      queue_select[b] = first_ptr[10:8] == 3'(b);
      queue_forward_word = queue_forward_word | (queue_word[b] & {25{queue_select[b]}});
      queue_forward_parity = queue_forward_parity | (queue_parity[b] & queue_select[b]);
    end
    queue_hit_refill = first_refill && queue_hit[first_ptr[10:8]];
    for (int i = 0; i < 8; i++) begin
      recent_hit[i] = first_refill && recent_valid[i] && recent_match[i];
    end
    recent_pick = recent_hit & (~recent_hit + 8'd1);
    recent_forward_word = '0;
    recent_forward_parity = 1'b0;
    for (int i = 0; i < 8; i++) begin
      recent_forward_word = recent_forward_word | (recent_word[i] & {25{recent_pick[i]}});
      recent_forward_parity = recent_forward_parity | (recent_parity[i] & recent_pick[i]);
    end
    forward_hit = queue_hit_refill || recent_hit != '0;
    if (recent_hit != '0) begin
      forward_word = recent_forward_word;
      forward_parity = recent_forward_parity;
    end else begin
      forward_word = queue_forward_word;
      forward_parity = queue_forward_parity;
    end
  end

  // first register, edge 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_refill <= 1'b0;
    end else begin
      first_valid <= |deq_valid;
      first_refill <= refill_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_ptr <= dequeue_ptr;
    first_port <= dequeue_port;
    first_queue <= dequeue_queue;
    first_meta <= dequeue_meta;
  end

  assign first_bank = first_ptr[10:8];

  // link word, edge 4
  assign bank_word = bank_read_word[first_ptr[10:8]];
  assign checked_word = forward_hit ? forward_word : bank_word;
  for (genvar b = 0; b < 8; b++) begin : g_parity
    assign bank_parity[b] = ^bank_read_word[b];
  end
  assign checked_parity = forward_hit ? forward_parity : bank_parity[first_ptr[10:8]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lr_valid <= '0;
      second_valid <= 1'b0;
      second_parity_error <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        lr_valid[p] <= first_valid && first_refill && first_port == 2'(p);
      end
      second_valid <= first_valid;
      second_parity_error <= first_valid && first_refill && checked_parity;
    end
  end

  // refill registers, one set at each partition's pins
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (first_port == 2'(p)) begin
        lr_queue[p] <= first_queue;
        lr_word[p] <= checked_word;
        lr_perr[p] <= checked_parity;
      end
    end
  end

  always_ff @(posedge clk) begin
    second_ptr <= first_ptr;
    second_port <= first_port;
    second_queue <= first_queue;
    second_meta <= first_meta;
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

  // ports 0 and 1, and ports 2 and 3, answer in different slots
  lanes_single : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(lw_valid[0] && lw_valid[1]) && !(lw_valid[2] && lw_valid[3]));

  single_dequeue : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    (deq_valid & (deq_valid - 4'd1)) == 4'd0);

  spill_no_overflow : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    32'(spill_count) + 32'(spill_arrivals) - 32'(move) <= SPILL_DEPTH);

  spill_head_copy : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    spill_count == '0 || (spill_head_address == spill_address[spill_read]
                          && spill_head_word == spill_word[spill_read]));

  spill_ring_index : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    (32'(spill_read) + 32'(spill_count)) % SPILL_DEPTH == 32'(spill_write));

  // the registered matches equal a compare with the registered pointer
  recent_match_exact : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    recent_match == {history_address[0][2] == first_ptr, history_address[1][2] == first_ptr,
                     history_address[0][1] == first_ptr, history_address[1][1] == first_ptr,
                     history_address[0][0] == first_ptr, history_address[1][0] == first_ptr,
                     stage_address[0] == first_ptr, stage_address[1] == first_ptr});

  // a live spilled write of the refill's word
  function automatic logic spilled(input logic [10:0] address);
    logic found;
    found = 1'b0;
    for (int k = 0; k < SPILL_DEPTH; k++) begin
      if (k < int'(spill_count) && spill_address[(int'(spill_read) + k) % SPILL_DEPTH] == address) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  refill_not_spilled : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !first_refill || recent_hit != '0 || !spilled(first_ptr));

  // one access a cycle at each link bank
  for (genvar b = 0; b < 8; b++) begin : g_bank_check
    one_access : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      !(g_bank[b].u_link_bank.read_enable && g_bank[b].u_link_bank.write_enable));
  end

endmodule
