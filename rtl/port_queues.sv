// Eight queues of one port, kept as four interleaved linked lists in the
// top's link banks. Each queue has a head queue of four slots, reserved in
// order by a direct enqueue or by a refill read and filled when the write
// response or the link word arrives, and the pointers of its last four cells.
// A grant pops the head slot and, when more than four cells wait, launches a
// refill read of the popped cell's link word, which returns four cycles later.
module port_queues
  import itm_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_core_n,

  input  logic                          launch_valid,
  input  logic [QUEUE_BITS-1:0]         launch_queue,
  input  logic [META_BITS-1:0]          launch_meta,
  input  logic                          launch_meta_parity,

  input  logic                          wr_resp_valid,
  input  logic [PTR_BITS-1:0]           wr_resp_ptr,

  output logic                          lw_valid,
  output logic [PTR_BITS-1:0]           lw_addr,
  output logic [LINK_BITS-1:0]          lw_word,

  input  logic                          grant_taken,
  input  logic [QUEUE_BITS-1:0]         granted_queue,
  input  logic [QUEUES-1:0]             granted_onehot,

  output logic                          deq_valid,
  output logic [PTR_BITS-1:0]           deq_ptr,
  output logic [QUEUE_BITS-1:0]         deq_queue,
  output logic [META_BITS-1:0]          deq_meta,
  output logic                          deq_refill,

  input  logic                          lr_valid,
  input  logic [QUEUE_BITS-1:0]         lr_queue,
  input  logic [LINK_BITS-1:0]          lr_word,
  input  logic                          lr_perr,

  output logic [QUEUES-1:0]             head_ready,
  output logic [QUEUES-1:0]             next_ready,
  output logic [QUEUES*BYTE_BITS-1:0]   head_bytes,
  output logic [QUEUES*BYTE_BITS-1:0]   next_bytes,
  output logic [QUEUES-1:0]             queue_empty,
  output logic [QUEUES-1:0]             failed,

  output logic                          popped_valid,
  output logic [QUEUE_BITS-1:0]         popped_queue,
  output logic [BYTE_BITS-1:0]          popped_bytes
);

  localparam int SLOT_BITS = $clog2(HEAD_SLOTS);
  localparam int REFILL_DELAY = 4;

  // write response and the metadata launched with its request
  logic                  response_valid;
  logic [PTR_BITS-1:0]   response_ptr;
  logic [QUEUE_BITS-1:0] pending_queue [3];
  logic [META_BITS-1:0]  pending_meta [3];
  logic                  pending_parity [3];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= wr_resp_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    response_ptr <= wr_resp_ptr;
    pending_queue[0] <= launch_queue;
    pending_meta[0] <= launch_meta;
    pending_parity[0] <= launch_meta_parity;
    for (int i = 1; i < 3; i++) begin
      pending_queue[i] <= pending_queue[i - 1];
      pending_meta[i] <= pending_meta[i - 1];
      pending_parity[i] <= pending_parity[i - 1];
    end
  end

  logic [QUEUE_BITS-1:0] response_queue;
  logic [META_BITS-1:0]  response_meta;
  logic                  response_parity;

  assign response_queue = pending_queue[2];
  assign response_meta = pending_meta[2];
  assign response_parity = pending_parity[2] ^ (^response_ptr);

  // refill reservations in flight
  logic                 refill_valid [REFILL_DELAY];
  logic [SLOT_BITS-1:0] refill_slot [REFILL_DELAY];

  // queue state
  logic [PTR_BITS-1:0]      slot_ptr [QUEUES][HEAD_SLOTS];
  logic [META_BITS-1:0]     slot_meta [QUEUES][HEAD_SLOTS];
  logic [HEAD_SLOTS-1:0]    slot_filled [QUEUES];
  logic [SLOT_BITS-1:0]     head [QUEUES];
  logic [COUNT_BITS-1:0]    waiting [QUEUES];
  logic [PTR_BITS-1:0]      tail [QUEUES][HEAD_SLOTS];
  logic [SLOT_BITS-1:0]     oldest_tail [QUEUES];
  logic [QUEUES-1:0]        queue_failed;

  logic [SLOT_BITS-1:0]     free_slot [QUEUES];

  // Events of this cycle. Only the grant comes from the pins, so every term
  // that does not need it is formed from registers first.
  logic [QUEUES-1:0]    head_filled;
  logic [QUEUES-1:0]    grant_hit;
  logic [QUEUES-1:0]    refill_launch;
  logic [QUEUES-1:0]    response_hit;
  logic [QUEUES-1:0]    below_four;
  logic [QUEUES-1:0]    exactly_four;
  logic [QUEUES-1:0]    direct;
  logic [QUEUES-1:0]    link_write;
  logic [QUEUES-1:0]    refill_data;
  logic [QUEUES-1:0]    refill_fill;
  logic [QUEUES-1:0]    refill_error;
  logic [SLOT_BITS-1:0] next_slot [QUEUES];

  logic                 refill_arrives;

  assign refill_arrives = lr_valid & refill_valid[REFILL_DELAY - 1];

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      next_slot[q] = head[q] + 1'b1;
      head_filled[q] = slot_filled[q][head[q]];
      below_four[q] = waiting[q] < COUNT_BITS'(HEAD_SLOTS);
      exactly_four[q] = waiting[q] == COUNT_BITS'(HEAD_SLOTS);
      grant_hit[q] = grant_taken & granted_onehot[q] & head_filled[q];
      refill_launch[q] = grant_hit[q] & !below_four[q] & !exactly_four[q];
      response_hit[q] = response_valid & (response_queue == QUEUE_BITS'(q)) & !queue_failed[q];
      direct[q] = response_hit[q] & (below_four[q] | (exactly_four[q] & grant_hit[q]));
      link_write[q] = response_hit[q] & !direct[q];
      refill_data[q] = refill_arrives & (lr_queue == QUEUE_BITS'(q));
      refill_fill[q] = refill_data[q] & !lr_perr & !queue_failed[q];
      refill_error[q] = refill_data[q] & lr_perr;
    end
  end

  // head queues
  always_ff @(posedge clk_core) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (!rst_core_n) begin
        slot_filled[q] <= '0;
        head[q] <= '0;
        free_slot[q] <= '0;
        waiting[q] <= '0;
        oldest_tail[q] <= '0;
        queue_failed[q] <= 1'b0;
      end else begin
        if (grant_hit[q]) begin
          head[q] <= next_slot[q];
        end
        free_slot[q] <= free_slot[q] + SLOT_BITS'(refill_launch[q]) + SLOT_BITS'(direct[q]);
        case ({grant_hit[q], response_hit[q]})
          2'b10: waiting[q] <= waiting[q] - 1'b1;
          2'b01: waiting[q] <= waiting[q] + 1'b1;
          default: ;
        endcase
        for (int s = 0; s < HEAD_SLOTS; s++) begin
          if (direct[q] & (free_slot[q] == SLOT_BITS'(s))) begin
            slot_filled[q][s] <= 1'b1;
          end else if (refill_fill[q] & (refill_slot[REFILL_DELAY - 1] == SLOT_BITS'(s))) begin
            slot_filled[q][s] <= 1'b1;
          end else if (grant_hit[q] & (head[q] == SLOT_BITS'(s))) begin
            slot_filled[q][s] <= 1'b0;
          end
        end
        if (response_hit[q]) begin
          oldest_tail[q] <= oldest_tail[q] + 1'b1;
        end
        if (refill_error[q]) begin
          queue_failed[q] <= 1'b1;
        end
      end
    end
  end

  // A direct cell goes to the free slot, which is the head slot only when four
  // cells wait and the head is granted in the same cycle.
  always_ff @(posedge clk_core) begin
    for (int q = 0; q < QUEUES; q++) begin
      for (int s = 0; s < HEAD_SLOTS; s++) begin
        if (direct[q] & (free_slot[q] == SLOT_BITS'(s))) begin
          slot_ptr[q][s] <= response_ptr;
          slot_meta[q][s] <= response_meta;
        end else if (refill_data[q] & (refill_slot[REFILL_DELAY - 1] == SLOT_BITS'(s))) begin
          slot_ptr[q][s] <= lr_word[PTR_BITS-1:0];
          slot_meta[q][s] <= lr_word[PTR_BITS +: META_BITS];
        end
      end
      if (response_hit[q]) begin
        tail[q][oldest_tail[q]] <= response_ptr;
      end
    end
  end

  // link write of the oldest tail
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      lw_valid <= 1'b0;
    end else begin
      lw_valid <= |link_write;
    end
  end

  always_ff @(posedge clk_core) begin
    lw_addr <= tail[response_queue][oldest_tail[response_queue]];
    lw_word <= {response_parity, response_meta, response_ptr};
  end

  // dequeue: popped entry at edge 1, outputs at edge 2
  logic                  popped_refill;
  logic [PTR_BITS-1:0]   popped_ptr;
  logic [META_BITS-1:0]  popped_meta;
  logic [PTR_BITS-1:0]   head_ptr [QUEUES];
  logic [META_BITS-1:0]  head_meta [QUEUES];

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      head_ptr[q] = slot_ptr[q][head[q]];
      head_meta[q] = slot_meta[q][head[q]];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      popped_valid <= 1'b0;
      popped_refill <= 1'b0;
      deq_valid <= 1'b0;
      deq_refill <= 1'b0;
    end else begin
      popped_valid <= |grant_hit;
      popped_refill <= |refill_launch;
      deq_valid <= popped_valid;
      deq_refill <= popped_refill;
    end
  end

  always_ff @(posedge clk_core) begin
    popped_queue <= granted_queue;
    popped_ptr <= head_ptr[granted_queue];
    popped_meta <= head_meta[granted_queue];
    deq_ptr <= popped_ptr;
    deq_queue <= popped_queue;
    deq_meta <= popped_meta;
  end

  assign popped_bytes = popped_meta[META_BYTES_LO +: BYTE_BITS];

  // The refill takes the slot freed by its own grant, and its link word comes
  // back at the fourth edge after the popped entry is registered.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      for (int i = 0; i < REFILL_DELAY; i++) begin
        refill_valid[i] <= 1'b0;
      end
    end else begin
      refill_valid[0] <= |refill_launch;
      for (int i = 1; i < REFILL_DELAY; i++) begin
        refill_valid[i] <= refill_valid[i - 1];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    refill_slot[0] <= head[granted_queue];
    for (int i = 1; i < REFILL_DELAY; i++) begin
      refill_slot[i] <= refill_slot[i - 1];
    end
  end

  // views for the candidate logic
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      head_ready[q] = slot_filled[q][head[q]] & !queue_failed[q];
      next_ready[q] = slot_filled[q][next_slot[q]] & !queue_failed[q];
      head_bytes[q * BYTE_BITS +: BYTE_BITS] = slot_meta[q][head[q]][META_BYTES_LO +: BYTE_BITS];
      next_bytes[q * BYTE_BITS +: BYTE_BITS] = slot_meta[q][next_slot[q]][META_BYTES_LO +: BYTE_BITS];
      queue_empty[q] = waiting[q] == '0;
    end
  end

  assign failed = queue_failed;

endmodule
