// Dynamic-threshold admission of every cell on clk_half. A queue takes a cell
// while its length is below the free count shifted by the queue's SHIFT; the
// length counts admitted cells not yet dequeued. A start cell that fails drops
// its packet, and a later cell that fails or runs past MAX_PKT_CELLS is stored
// as the packet's end with the error flag. Admitted cells go to the core clock
// against credits for the retime buffer.
module port_admit
  import itm_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         half_edge,
  input  logic                         half_middle,
  input  logic                         clk_half,
  input  logic                         rst_half_n,

  input  logic                         cell_valid,
  output logic                         cell_take,
  input  logic [DATA_BITS-1:0]         cell_data,
  input  logic                         cell_sop,
  input  logic                         cell_end,
  input  logic                         cell_err,
  input  logic                         cell_no_start,
  input  logic [QUEUE_BITS-1:0]        cell_queue,
  input  logic [CLASS_BITS-1:0]        cell_class,
  input  logic [BYTE_BITS-1:0]         cell_bytes,

  input  logic [COUNT_BITS-1:0]        free_cells,
  input  logic [QUEUES*SHIFT_BITS-1:0] shift,
  input  logic [PKT_CELL_BITS-1:0]     max_pkt_cells,
  input  logic [QUEUES-1:0]            failed,
  input  logic                         dequeue_valid,
  input  logic [QUEUE_BITS-1:0]        dequeue_queue,
  input  logic                         credit_toggle,

  output logic                         out_valid,
  output logic [DATA_BITS-1:0]         out_data,
  output logic [QUEUE_BITS-1:0]        out_queue,
  output logic [META_BITS-1:0]         out_meta,

  output logic                         event_valid,
  output logic                         event_stored,
  output logic [QUEUE_BITS-1:0]        event_queue,
  output logic [BYTE_BITS-1:0]         event_bytes,

  output logic [QUEUES*COUNT_BITS-1:0] queue_length,
  output logic                         no_start_seen
);

  localparam int CREDIT_BITS = $clog2(RETIME_CREDITS + 1);

  typedef enum logic [1:0] {
    PACKET_IDLE,
    PACKET_STORE,
    PACKET_DROP
  } packet_mode_t;

  // The free count input register is a clk_core flop that loads where clk_half
  // rises. A clk_half flop would take its new value there in RTL simulation and
  // its old one in silicon, so clk_half reads a copy from mid-cycle.
  logic [COUNT_BITS-1:0] free_input;
  logic [COUNT_BITS-1:0] free_sampled;

  always_ff @(posedge clk_core) begin
    if (half_edge) begin
      free_input <= free_cells;
    end
  end

  always_ff @(posedge clk_core) begin
    if (half_middle) begin
      free_sampled <= free_input;
    end
  end

  // inputs from other clocks
  logic [QUEUES*SHIFT_BITS-1:0] shift_sampled;
  logic [PKT_CELL_BITS-1:0]     max_sampled;
  logic [QUEUES-1:0]            failed_sampled;
  logic                         dequeue_sampled;
  logic [QUEUE_BITS-1:0]        dequeue_queue_sampled;
  logic                         credit_seen;

  always_ff @(posedge clk_half) begin
    shift_sampled <= shift;
    max_sampled <= max_pkt_cells;
    failed_sampled <= failed;
    dequeue_queue_sampled <= dequeue_queue;
  end

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      dequeue_sampled <= 1'b0;
      credit_seen <= 1'b0;
    end else begin
      dequeue_sampled <= dequeue_valid;
      credit_seen <= credit_toggle;
    end
  end

  // thresholds
  logic [COUNT_BITS-1:0] threshold [QUEUES];

  always_ff @(posedge clk_half) begin
    for (int q = 0; q < QUEUES; q++) begin
      threshold[q] <= free_sampled >> shift_sampled[q * SHIFT_BITS +: SHIFT_BITS];
    end
  end

  // retime credits
  logic [CREDIT_BITS-1:0] credits;
  logic                   credit_returned;
  logic                   send;

  assign credit_returned = credit_toggle != credit_seen;
  assign cell_take = credits != '0;

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      credits <= CREDIT_BITS'(RETIME_CREDITS);
    end else begin
      credits <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(credit_returned);
    end
  end

  // decision
  logic [COUNT_BITS-1:0]    length [QUEUES];
  logic [QUEUES-1:0]        below;
  packet_mode_t             mode;
  logic [PKT_CELL_BITS-1:0] packet_cells;
  logic                     accept;
  logic                     beyond;
  logic                     passes;
  logic                     store;
  logic                     truncate;
  packet_mode_t             mode_next;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      below[q] = length[q] < threshold[q];
    end
  end

  assign accept = cell_valid & cell_take;
  assign passes = below[cell_queue] & !failed_sampled[cell_queue];

  always_comb begin
    beyond = 1'b0;
    store = 1'b0;
    truncate = 1'b0;
    mode_next = mode;
    if (cell_sop) begin
      beyond = max_sampled == '0;
      store = passes;
      truncate = passes & beyond;
      if (cell_end) begin
        mode_next = PACKET_IDLE;
      end else if (passes & !beyond) begin
        mode_next = PACKET_STORE;
      end else begin
        mode_next = PACKET_DROP;
      end
    end else if (cell_no_start) begin
      mode_next = PACKET_IDLE;
    end else if (mode == PACKET_STORE) begin
      beyond = packet_cells >= max_sampled;
      store = !failed_sampled[cell_queue];
      truncate = store & (beyond | !below[cell_queue]);
      if (cell_end) begin
        mode_next = PACKET_IDLE;
      end else if (store & !truncate) begin
        mode_next = PACKET_STORE;
      end else begin
        mode_next = PACKET_DROP;
      end
    end else if (cell_end) begin
      mode_next = PACKET_IDLE;
    end
  end

  assign send = accept & store;

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      mode <= PACKET_IDLE;
      packet_cells <= '0;
    end else if (accept) begin
      mode <= mode_next;
      if (cell_sop) begin
        packet_cells <= PKT_CELL_BITS'(1);
      end else if (packet_cells != '1) begin
        packet_cells <= packet_cells + 1'b1;
      end
    end
  end

  // queue lengths
  always_ff @(posedge clk_half) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (!rst_half_n) begin
        length[q] <= '0;
      end else begin
        length[q] <= length[q]
                   + COUNT_BITS'(send & (cell_queue == QUEUE_BITS'(q)))
                   - COUNT_BITS'(dequeue_sampled & (dequeue_queue_sampled == QUEUE_BITS'(q)));
      end
    end
  end

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      queue_length[q * COUNT_BITS +: COUNT_BITS] = length[q];
    end
  end

  // output to the retime buffer
  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send;
    end
  end

  always_ff @(posedge clk_half) begin
    out_data <= cell_data;
    out_queue <= cell_queue;
    out_meta <= {cell_class, cell_bytes, cell_err | truncate, cell_end | truncate, cell_sop};
  end

  // statistics events and status
  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      event_valid <= 1'b0;
      no_start_seen <= 1'b0;
    end else begin
      event_valid <= accept & !cell_no_start;
      if (accept & cell_no_start) begin
        no_start_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_half) begin
    event_stored <= store;
    event_queue <= cell_queue;
    event_bytes <= cell_bytes;
  end

endmodule
