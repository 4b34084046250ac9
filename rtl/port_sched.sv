// Candidate selection of one port on clk_core. Queues 7 and 6 are served by
// strict priority, and queues 0 to 5 by deficit round-robin over bytes (the
// interface, Dequeue loop). Each cycle the turn is worked out twice from the
// registered debts and turn, once as they stand and once with the offered
// candidate granted, and the grant on the pins picks one at the edge. The
// candidate registered while another is offered need not count that one's
// grant: the top never grants a port at two edges in a row, so if the offered
// one is granted, the next is not.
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

  input  logic [DRR_QUEUES*QUANTUM_BITS-1:0] quantum,

  output logic                               cand_valid,
  output logic [QUEUE_BITS-1:0]              cand_queue,
  output logic [BYTE_BITS-1:0]               cand_bytes
);

  localparam int CELL_SHIFT = $clog2(CELL_BYTES);
  localparam int SCENARIOS = 2;
  localparam logic signed [DEFICIT_BITS-1:0] DEBT_CAP = -DEFICIT_BITS'(1 << (DEFICIT_BITS - 2));
  localparam int LONGEST_CELL = (1 << BYTE_BITS) - 1;
  localparam logic signed [DEFICIT_BITS-1:0] DEFICIT_FLOOR = DEFICIT_BITS'(1 - LONGEST_CELL);

  // highest set bit, as a one-hot
  function automatic logic [QUANTUM_BITS-1:0] top_bit(logic [QUANTUM_BITS-1:0] value);
    logic [QUANTUM_BITS-1:0] result;
    result = '0;
    for (int b = 0; b < QUANTUM_BITS; b++) begin
      if (value[b]) begin
        result = QUANTUM_BITS'(1) << b;
      end
    end
    return result;
  endfunction

  // quanta on this clock, with their highest bits
  logic [QUANTUM_BITS-1:0] quantum_sampled [DRR_QUEUES];
  logic [QUANTUM_BITS-1:0] level [DRR_QUEUES];

  always_ff @(posedge clk_core) begin
    for (int q = 0; q < DRR_QUEUES; q++) begin
      quantum_sampled[q] <= quantum[q * QUANTUM_BITS +: QUANTUM_BITS];
      level[q] <= top_bit(quantum[q * QUANTUM_BITS +: QUANTUM_BITS]);
    end
  end

  // grant of the offered candidate
  logic                  offered_valid;
  logic [QUEUE_BITS-1:0] offered_queue;
  logic [BYTE_BITS-1:0]  offered_bytes;
  logic [QUEUES-1:0]     offered_onehot;
  logic [QUEUES-1:0]     cand_onehot;
  logic                  granted_before;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      offered_valid <= 1'b0;
      offered_onehot <= '0;
      granted_before <= 1'b0;
    end else begin
      offered_valid <= cand_valid;
      offered_onehot <= cand_onehot;
      granted_before <= grant_taken;
    end
  end

  always_ff @(posedge clk_core) begin
    offered_queue <= cand_queue;
    offered_bytes <= cand_bytes;
  end

  assign grant_taken = grant_valid & offered_valid & (grant_queue == offered_queue);
  assign granted_queue = offered_queue;
  assign granted_onehot = offered_onehot;

  // Deficits are kept negated, as debts. A queue is offered only while its
  // deficit is above zero, and a cell carries 63 bytes at most, so a debt is
  // 62 at most and its six low bits decide whether a quantum lifts it.
  logic signed [DEFICIT_BITS-1:0] debt [DRR_QUEUES];
  logic [DRR_QUEUES-1:0]          turn;

  // Queues that the turn reaches before each queue, from the registered
  // turn: ahead[q][r] is set when r comes after the turn and before q.
  logic [DRR_QUEUES-1:0] ahead [DRR_QUEUES];

  always_comb begin
    for (int q = 0; q < DRR_QUEUES; q++) begin
      ahead[q] = '0;
      for (int t = 0; t < DRR_QUEUES; t++) begin
        for (int r = 0; r < DRR_QUEUES; r++) begin
          if ((r - t - 1 + 2 * DRR_QUEUES) % DRR_QUEUES < (q - t - 1 + 2 * DRR_QUEUES) % DRR_QUEUES) begin
            ahead[q][r] = ahead[q][r] | turn[t];
          end
        end
      end
    end
  end

  // Scenario 0: nothing granted. Scenario 1: the offered candidate granted.
  logic [QUEUES-1:0]              present [SCENARIOS];
  logic [BYTE_BITS-1:0]           bytes [SCENARIOS][QUEUES];
  logic signed [DEFICIT_BITS-1:0] held [SCENARIOS][DRR_QUEUES];

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      present[0][q] = head_ready[q];
      bytes[0][q] = head_bytes[q * BYTE_BITS +: BYTE_BITS];
      present[1][q] = offered_onehot[q] ? next_ready[q] : head_ready[q];
      bytes[1][q] = offered_onehot[q] ? next_bytes[q * BYTE_BITS +: BYTE_BITS] : head_bytes[q * BYTE_BITS +: BYTE_BITS];
    end
    for (int q = 0; q < DRR_QUEUES; q++) begin
      // an empty queue loses its credit
      held[0][q] = (queue_empty[q] & debt[q][DEFICIT_BITS-1]) ? '0 : debt[q];
      held[1][q] = offered_onehot[q] ? debt[q] + $signed({5'b0, offered_bytes}) : held[0][q];
    end
  end

  // Each scenario's turn. While the quanta of all queues with a head-queue
  // entry are below one cell, they are doubled alike until the largest
  // reaches a cell, so no shifted quantum of such a queue exceeds 63. The
  // largest scaled quantum is then 32 or more, so one lap of the turn lifts
  // its queue above a debt of 31, and a second lap above one of 62, which
  // only a cell of more than 32 bytes leaves. Both laps are searched at once.
  logic [QUANTUM_BITS-1:0]        scaled [SCENARIOS][DRR_QUEUES];
  logic [DRR_QUEUES-1:0]          fits [SCENARIOS];
  logic [DRR_QUEUES-1:0]          fits_twice [SCENARIOS];
  logic                           found [SCENARIOS];
  logic [DRR_QUEUES-1:0]          turn_next [SCENARIOS];
  logic signed [DEFICIT_BITS-1:0] debt_next [SCENARIOS][DRR_QUEUES];

  always_comb begin
    for (int s = 0; s < SCENARIOS; s++) begin
      logic [QUANTUM_BITS-1:0] levels;
      logic [QUANTUM_BITS-1:0] top;
      logic                    stay;
      logic                    lap_one;
      logic [DRR_QUEUES-1:0]   first;
      logic [DRR_QUEUES-1:0]   second;
      logic [DRR_QUEUES-1:0]   reached_first;
      logic [DRR_QUEUES-1:0]   reached_second;
      levels = '0;
      for (int q = 0; q < DRR_QUEUES; q++) begin
        if (present[s][q]) begin
          levels = levels | level[q];
        end
      end
      top = top_bit(levels);
      stay = 1'b0;
      for (int q = 0; q < DRR_QUEUES; q++) begin
        if (levels == '0) begin
          scaled[s][q] = QUANTUM_BITS'(CELL_BYTES);
        end else begin
          scaled[s][q] = quantum_sampled[q];
          for (int b = 0; b < CELL_SHIFT; b++) begin
            if (top[b]) begin
              scaled[s][q] = quantum_sampled[q] << (CELL_SHIFT - b);
            end
          end
        end
        fits[s][q] = present[s][q]
                   & (held[s][q][DEFICIT_BITS-1] | (scaled[s][q] > QUANTUM_BITS'(held[s][q][CELL_SHIFT:0])));
        fits_twice[s][q] = present[s][q]
                         & (held[s][q][DEFICIT_BITS-1] | (scaled[s][q] > QUANTUM_BITS'(held[s][q][CELL_SHIFT:1])));
        // the turn stays while its deficit is above zero
        stay = stay | (turn[q] & present[s][q] & held[s][q][DEFICIT_BITS-1]);
      end

      // Otherwise every queue with an entry that the turn reaches takes its
      // quantum, and the first that this lifts above zero takes the turn. If
      // the first lap lifts none, every such queue has taken one quantum and
      // still owes, and the second lap goes on alike.
      for (int q = 0; q < DRR_QUEUES; q++) begin
        reached_first[q] = present[s][q] & !(|(fits[s] & ahead[q]));
        reached_second[q] = present[s][q] & !(|(fits_twice[s] & ahead[q]));
        first[q] = fits[s][q] & reached_first[q];
        second[q] = fits_twice[s][q] & reached_second[q];
      end
      lap_one = |fits[s];
      found[s] = |fits_twice[s];
      turn_next[s] = stay ? turn : lap_one ? first : found[s] ? second : turn;
      for (int q = 0; q < DRR_QUEUES; q++) begin
        if (stay) begin
          debt_next[s][q] = held[s][q];
        end else if (lap_one) begin
          debt_next[s][q] = (reached_first[q] & (held[s][q] > DEBT_CAP)) ? held[s][q] - $signed({3'b0, scaled[s][q]}) : held[s][q];
        end else if (reached_second[q]) begin
          // a queue there owes from its quantum to 62, so six bits hold both
          debt_next[s][q] = DEFICIT_BITS'($signed({2'b0, held[s][q][CELL_SHIFT:0]}) - $signed({1'b0, scaled[s][q][CELL_SHIFT:0], 1'b0}));
        end else if (present[s][q]) begin
          debt_next[s][q] = held[s][q] - $signed({3'b0, scaled[s][q]});
        end else begin
          debt_next[s][q] = held[s][q];
        end
      end
    end
  end

  // each scenario's candidate, one-hot
  logic [QUEUES-1:0] choose [SCENARIOS];

  always_comb begin
    for (int s = 0; s < SCENARIOS; s++) begin
      if (present[s][QUEUES-1]) begin
        choose[s] = QUEUES'(1) << (QUEUES - 1);
      end else if (present[s][QUEUES-2]) begin
        choose[s] = QUEUES'(1) << (QUEUES - 2);
      end else begin
        choose[s] = found[s] ? QUEUES'(turn_next[s]) : '0;
      end
    end
  end

  // each scenario's queue number and byte count, then the grant picks one
  logic [QUEUE_BITS-1:0] choose_queue [SCENARIOS];
  logic [BYTE_BITS-1:0]  choose_bytes [SCENARIOS];

  always_comb begin
    for (int s = 0; s < SCENARIOS; s++) begin
      choose_queue[s] = '0;
      choose_bytes[s] = '0;
      for (int q = 0; q < QUEUES; q++) begin
        if (choose[s][q]) begin
          choose_queue[s] = choose_queue[s] | QUEUE_BITS'(q);
          choose_bytes[s] = choose_bytes[s] | bytes[s][q];
        end
      end
    end
  end

  logic              picked;
  logic [QUEUES-1:0] chosen;

  assign picked = grant_taken;
  assign chosen = choose[picked];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      turn <= DRR_QUEUES'(1);
      cand_valid <= 1'b0;
      cand_onehot <= '0;
      for (int q = 0; q < DRR_QUEUES; q++) begin
        debt[q] <= '0;
      end
    end else begin
      turn <= turn_next[picked];
      cand_valid <= |chosen;
      cand_onehot <= chosen;
      for (int q = 0; q < DRR_QUEUES; q++) begin
        debt[q] <= debt_next[picked][q];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    cand_queue <= choose_queue[picked];
    cand_bytes <= choose_bytes[picked];
  end

  // Simulation only: the checks start once a reset has acted, since a start
  // from random state has registers that no reset has set yet. They wait for
  // 24 edges with rst_core_n low, the shortest stretch that a reset gives,
  // because rst_core_n can itself start low and rise on the next edge.
  int unsigned reset_edges = 0;
  bit checks_on = 1'b0;

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      reset_edges <= 0;
    end else if (reset_edges < 23) begin
      reset_edges <= reset_edges + 1;
    end else begin
      checks_on <= 1'b1;
    end
  end

  logic deficit_low;

  always_comb begin
    deficit_low = 1'b0;
    for (int q = 0; q < DRR_QUEUES; q++) begin
      deficit_low = deficit_low | (-debt[q] < DEFICIT_FLOOR);
    end
  end

  // The scenarios count one pending grant at most.
  grants_apart : assert property (@(posedge clk_core) disable iff (!rst_core_n || !checks_on) !(granted_before & grant_taken));

  deficit_floor : assert property (@(posedge clk_core) disable iff (!rst_core_n || !checks_on) !deficit_low);

endmodule
