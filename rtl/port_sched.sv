// Candidate selection of one port on clk_core. Queues 7 and 6 are served by
// strict priority and queues 0 to 5 by deficit round-robin over bytes. The
// round-robin order is worked out one cycle ahead from registered queue views,
// as a first and a second choice, and the final choice only checks which of
// them is still ready after the grant on the pins. A grant is always of the
// candidate registered at the edge before it, so the granted queue comes from
// a register and the pins only say whether it was taken. The deficit of a
// granted cell is charged one cycle after the grant, so a queue can overdraw
// by at most one cell, and the overdraft is carried into its next turn.
module port_sched
  import itm_pkg::*;
(
  input  logic                               clk_core,
  input  logic                               rst_core_n,

  input  logic [QUEUES-1:0]                  head_ready,
  input  logic [QUEUES-1:0]                  next_ready,
  input  logic [QUEUES*BYTE_BITS-1:0]        head_bytes,
  input  logic [QUEUES*BYTE_BITS-1:0]        next_bytes,
  input  logic [QUEUES-1:0]                  queue_empty,

  input  logic                               grant_valid,
  input  logic [QUEUE_BITS-1:0]              grant_queue,
  output logic                               grant_taken,
  output logic [QUEUE_BITS-1:0]              granted_queue,
  output logic [QUEUES-1:0]                  granted_onehot,
  input  logic                               popped_valid,
  input  logic [QUEUE_BITS-1:0]              popped_queue,
  input  logic [BYTE_BITS-1:0]               popped_bytes,

  input  logic [DRR_QUEUES*QUANTUM_BITS-1:0] quantum,

  output logic                               cand_valid,
  output logic [QUEUE_BITS-1:0]              cand_queue,
  output logic [BYTE_BITS-1:0]               cand_bytes
);

  localparam int TURN_BITS = QUEUE_BITS;
  localparam logic signed [DEFICIT_BITS-1:0] DEFICIT_CAP = DEFICIT_BITS'(1 << (DEFICIT_BITS - 2));

  // quanta on this clock
  logic signed [DEFICIT_BITS-1:0] quantum_sampled [DRR_QUEUES];
  logic signed [DEFICIT_BITS-1:0] popped_charge;

  always_ff @(posedge clk_core) begin
    for (int q = 0; q < DRR_QUEUES; q++) begin
      quantum_sampled[q] <= {{(DEFICIT_BITS - QUANTUM_BITS){1'b0}}, quantum[q * QUANTUM_BITS +: QUANTUM_BITS]};
    end
  end

  assign popped_charge = {{(DEFICIT_BITS - BYTE_BITS){1'b0}}, popped_bytes};

  // grant of the previous candidate
  logic                  offered_valid;
  logic [QUEUE_BITS-1:0] offered_queue;
  logic [QUEUES-1:0]     cand_onehot;
  logic [QUEUES-1:0]     offered_onehot;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      offered_valid <= 1'b0;
      offered_onehot <= '0;
    end else begin
      offered_valid <= cand_valid;
      offered_onehot <= cand_onehot;
    end
  end

  always_ff @(posedge clk_core) begin
    offered_queue <= cand_queue;
  end

  assign grant_taken = grant_valid & offered_valid & (grant_queue == offered_queue);
  assign granted_queue = offered_queue;
  assign granted_onehot = offered_onehot;

  // deficit round-robin state
  logic [TURN_BITS-1:0]           turn;
  logic                           quantum_due;
  logic signed [DEFICIT_BITS-1:0] deficit [DRR_QUEUES];
  logic [DRR_QUEUES-1:0]          fits;
  logic [DRR_QUEUES-1:0]          positive;

  always_comb begin
    for (int q = 0; q < DRR_QUEUES; q++) begin
      positive[q] = deficit[q] > 0;
    end
  end

  // next ready queue after each possible turn, the turn's own queue last
  logic [DRR_QUEUES-1:0] found_after;
  logic [TURN_BITS-1:0]  choice_after [DRR_QUEUES];

  always_comb begin
    for (int c = 0; c < DRR_QUEUES; c++) begin
      found_after[c] = 1'b0;
      choice_after[c] = TURN_BITS'(c);
      for (int i = DRR_QUEUES; i >= 1; i--) begin
        if (head_ready[(c + i) % DRR_QUEUES]) begin
          found_after[c] = 1'b1;
          choice_after[c] = TURN_BITS'((c + i) % DRR_QUEUES);
        end
      end
    end
  end

  logic                 stay;
  logic                 found;
  logic [TURN_BITS-1:0] choice;
  logic                 choice_fits;
  logic                 advance;
  logic [TURN_BITS-1:0] later;
  logic                 later_fits;

  assign stay = head_ready[turn] & (quantum_due | positive[turn]);
  assign found = found_after[turn];
  assign choice = choice_after[turn];
  assign choice_fits = found & fits[choice];
  assign advance = !stay & found;
  assign later = choice_after[choice];
  assign later_fits = found_after[choice] & (later != choice) & fits[later];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      turn <= '0;
      quantum_due <= 1'b0;
    end else begin
      if (advance) begin
        turn <= choice;
      end
      quantum_due <= advance;
    end
  end

  // Deficits take the quantum on a new turn and the cell bytes one cycle
  // after the grant. An empty queue out of its turn keeps no credit.
  logic signed [DEFICIT_BITS-1:0] deficit_next [DRR_QUEUES];

  always_comb begin
    for (int q = 0; q < DRR_QUEUES; q++) begin
      logic signed [DEFICIT_BITS-1:0] credit;
      logic signed [DEFICIT_BITS-1:0] charge;
      credit = (quantum_due & (turn == TURN_BITS'(q)) & (deficit[q] < DEFICIT_CAP)) ? quantum_sampled[q] : '0;
      charge = (popped_valid & (popped_queue == QUEUE_BITS'(q))) ? popped_charge : '0;
      if (queue_empty[q] & (turn != TURN_BITS'(q)) & positive[q]) begin
        deficit_next[q] = '0;
      end else begin
        deficit_next[q] = deficit[q] + credit - charge;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int q = 0; q < DRR_QUEUES; q++) begin
      if (!rst_core_n) begin
        deficit[q] <= '0;
        fits[q] <= 1'b0;
      end else begin
        deficit[q] <= deficit_next[q];
        fits[q] <= (deficit[q] + quantum_sampled[q]) > 0;
      end
    end
  end

  // round-robin choices for the next cycle
  logic                  first_valid;
  logic [QUEUE_BITS-1:0] first_queue;
  logic                  second_valid;
  logic [QUEUE_BITS-1:0] second_queue;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= stay | choice_fits;
      if (stay) begin
        second_valid <= choice_fits & (choice != turn);
      end else begin
        second_valid <= choice_fits & later_fits;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    first_queue <= stay ? turn : choice;
    second_queue <= stay ? choice : later;
  end

  // Each option is ready and has its byte count both without and with the
  // grant of the offered queue, so the pins only pick between the two.
  localparam int OPTIONS = 4;

  logic [QUEUE_BITS-1:0] option_queue [OPTIONS];
  logic [OPTIONS-1:0]    option_allowed;
  logic [OPTIONS-1:0]    option_ready_kept;
  logic [OPTIONS-1:0]    option_ready_granted;
  logic [BYTE_BITS-1:0]  option_bytes_kept [OPTIONS];
  logic [BYTE_BITS-1:0]  option_bytes_granted [OPTIONS];

  assign option_queue[0] = QUEUE_BITS'(QUEUES - 1);
  assign option_queue[1] = QUEUE_BITS'(QUEUES - 2);
  assign option_queue[2] = first_queue;
  assign option_queue[3] = second_queue;
  assign option_allowed = {second_valid, first_valid, 2'b11};

  always_comb begin
    for (int i = 0; i < OPTIONS; i++) begin
      logic [QUEUE_BITS-1:0] q;
      q = option_queue[i];
      option_ready_kept[i] = option_allowed[i] & head_ready[q];
      option_bytes_kept[i] = head_bytes[q * BYTE_BITS +: BYTE_BITS];
      if (offered_onehot[q]) begin
        option_ready_granted[i] = option_allowed[i] & next_ready[q];
        option_bytes_granted[i] = next_bytes[q * BYTE_BITS +: BYTE_BITS];
      end else begin
        option_ready_granted[i] = option_ready_kept[i];
        option_bytes_granted[i] = option_bytes_kept[i];
      end
    end
  end

  // candidate
  logic [OPTIONS-1:0]    option_ready;
  logic [OPTIONS-1:0]    option_pick;
  logic [QUEUE_BITS-1:0] choose_queue;
  logic [BYTE_BITS-1:0]  choose_bytes;
  logic [QUEUES-1:0]     choose_onehot;

  assign option_ready = grant_taken ? option_ready_granted : option_ready_kept;

  always_comb begin
    option_pick = '0;
    for (int i = OPTIONS - 1; i >= 0; i--) begin
      if (option_ready[i]) begin
        option_pick = OPTIONS'(1) << i;
      end
    end
    choose_queue = '0;
    choose_bytes = '0;
    for (int i = 0; i < OPTIONS; i++) begin
      if (option_pick[i]) begin
        choose_queue = choose_queue | option_queue[i];
        choose_bytes = choose_bytes | (grant_taken ? option_bytes_granted[i] : option_bytes_kept[i]);
      end
    end
    choose_onehot = '0;
    choose_onehot[choose_queue] = |option_ready;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      cand_valid <= 1'b0;
      cand_onehot <= '0;
    end else begin
      cand_valid <= |option_ready;
      cand_onehot <= choose_onehot;
    end
  end

  always_ff @(posedge clk_core) begin
    cand_queue <= choose_queue;
    cand_bytes <= choose_bytes;
  end

endmodule
