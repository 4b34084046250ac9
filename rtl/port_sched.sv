// Candidate selection of one port on clk_core. Queues 7 and 6 are served by
// strict priority, and queues 0 to 5 by deficit round-robin over bytes: a
// queue takes its quantum when its turn starts or passes it by, keeps the turn
// while its deficit is above zero, and is charged each cell when its grant is
// sampled. While the quanta of all queues with a head entry are below one cell,
// they are doubled alike until the largest reaches a cell. The turn is worked
// out a cycle ahead as a first and a second choice, each with whether it stays
// above zero after the grant still pending, so a cell is offered only while
// its queue's deficit, counting every earlier grant, is above zero, and a
// deficit never falls below one byte less than a cell.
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

  localparam int TURN_BITS = QUEUE_BITS;
  localparam int CELL_SHIFT = $clog2(CELL_BYTES);
  localparam int WIDE_BITS = DEFICIT_BITS + 1;
  localparam logic signed [DEFICIT_BITS-1:0] DEFICIT_CAP = DEFICIT_BITS'(1 << (DEFICIT_BITS - 2));
  localparam logic signed [DEFICIT_BITS-1:0] DEFICIT_FLOOR = DEFICIT_BITS'(1 - CELL_BYTES);

  function automatic logic signed [WIDE_BITS-1:0] widen(logic signed [DEFICIT_BITS-1:0] value);
    return {{(WIDE_BITS - DEFICIT_BITS){value[DEFICIT_BITS-1]}}, value};
  endfunction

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

  // Doubled until it reaches a cell, and 255 at most
  function automatic logic [QUANTUM_BITS-1:0] scaled_to(logic [QUANTUM_BITS-1:0] value, logic [QUANTUM_BITS-1:0] level);
    logic [QUANTUM_BITS+CELL_SHIFT-1:0] result;
    result = (QUANTUM_BITS + CELL_SHIFT)'(value);
    for (int b = 0; b < CELL_SHIFT; b++) begin
      if (level[b]) begin
        result = result << (CELL_SHIFT - b);
      end
    end
    if (result[QUANTUM_BITS+CELL_SHIFT-1:QUANTUM_BITS] != '0) begin
      return '1;
    end
    return result[QUANTUM_BITS-1:0];
  endfunction

  // Queues strictly after start and before stop going up, every queue but
  // start when the two are equal
  function automatic logic between(logic [TURN_BITS-1:0] start, logic [TURN_BITS-1:0] stop, int q);
    if (start < stop) begin
      return (q > int'(start)) && (q < int'(stop));
    end
    return (q > int'(start)) || (q < int'(stop));
  endfunction

  // quanta on this clock, with their levels (highest bit)
  logic [QUANTUM_BITS-1:0] quantum_sampled [DRR_QUEUES];
  logic [QUANTUM_BITS-1:0] level [DRR_QUEUES];

  always_ff @(posedge clk_core) begin
    for (int q = 0; q < DRR_QUEUES; q++) begin
      quantum_sampled[q] <= quantum[q * QUANTUM_BITS +: QUANTUM_BITS];
      level[q] <= top_bit(quantum[q * QUANTUM_BITS +: QUANTUM_BITS]);
    end
  end

  // grant of the previous candidate
  logic                  offered_valid;
  logic [QUEUE_BITS-1:0] offered_queue;
  logic [BYTE_BITS-1:0]  offered_bytes;
  logic [QUEUES-1:0]     cand_onehot;
  logic [QUEUES-1:0]     offered_onehot;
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

  // The grant decoded apart from grant_taken for the debt and scale
  // registers, so that their loads stay off the candidate's path
  logic [QUEUES-1:0] charge;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      charge[q] = grant_valid & (grant_queue == QUEUE_BITS'(q)) & offered_onehot[q];
    end
  end

  // Quantum levels of the queues with a head entry. While all of their
  // quanta are below one cell, every quantum is doubled until the largest
  // reaches a cell, so the queue with the largest quantum can always take the
  // turn. With all of them 0, each queue takes one cell.
  logic [QUANTUM_BITS-1:0] level_present;
  logic [QUANTUM_BITS-1:0] level_left;

  always_comb begin
    level_present = '0;
    level_left = '0;
    for (int q = 0; q < DRR_QUEUES; q++) begin
      if (head_ready[q]) begin
        level_present = level_present | level[q];
      end
      if (head_ready[q] & !(offered_onehot[q] & !next_ready[q])) begin
        level_left = level_left | level[q];
      end
    end
  end

  // The scale is registered as it stands now and as it stands if the offered
  // queue is granted and leaves, with the grant at the edge picking one, so
  // that the quanta are scaled a cycle ahead. A queue that arrives is counted
  // a cycle late, which can only make the quanta larger for that cycle. The
  // rest level is the one below the top.
  logic                    scale_left;
  logic [QUANTUM_BITS-1:0] top_kept;
  logic [QUANTUM_BITS-1:0] top_left;
  logic [QUANTUM_BITS-1:0] level_top;
  logic [QUANTUM_BITS-1:0] level_rest;
  logic [QUANTUM_BITS-1:0] quantum_scaled [DRR_QUEUES];
  logic                    quantum_nonzero_present;
  logic [QUANTUM_BITS-1:0] quantum_now [DRR_QUEUES];

  assign scale_left = rst_core_n & (charge != '0);
  assign top_kept = top_bit(level_present);
  assign top_left = top_bit(level_left);

  always_ff @(posedge clk_core) begin
    level_top <= scale_left ? top_left : top_kept;
    level_rest <= scale_left ? top_bit(level_left & ~top_left) : top_bit(level_present & ~top_kept);
    for (int q = 0; q < DRR_QUEUES; q++) begin
      logic [QUANTUM_BITS-1:0] scaled_kept;
      logic [QUANTUM_BITS-1:0] scaled_left;
      logic [QUANTUM_BITS-1:0] scaled_alone;
      scaled_alone = (quantum[q * QUANTUM_BITS +: QUANTUM_BITS] == '0) ? QUANTUM_BITS'(CELL_BYTES)
                   : scaled_to(quantum[q * QUANTUM_BITS +: QUANTUM_BITS], top_bit(quantum[q * QUANTUM_BITS +: QUANTUM_BITS]));
      scaled_kept = (top_kept == '0) ? scaled_alone : scaled_to(quantum[q * QUANTUM_BITS +: QUANTUM_BITS], top_kept);
      scaled_left = (top_left == '0) ? scaled_alone : scaled_to(quantum[q * QUANTUM_BITS +: QUANTUM_BITS], top_left);
      quantum_scaled[q] <= scale_left ? scaled_left : scaled_kept;
    end
  end

  always_comb begin
    quantum_nonzero_present = 1'b0;
    for (int q = 0; q < DRR_QUEUES; q++) begin
      quantum_nonzero_present = quantum_nonzero_present | (head_ready[q] & (level[q] != '0));
    end
    for (int q = 0; q < DRR_QUEUES; q++) begin
      quantum_now[q] = ((level[q] == '0) & quantum_nonzero_present) ? '0 : quantum_scaled[q];
    end
  end

  // Deficits are kept negated, as debts, so that the sign and the five low
  // bits that the fits tests read come straight from the register. The grant
  // at the edge picks between the offered queue's charged debt and its debt
  // as kept, both worked out before it.
  logic signed [DEFICIT_BITS-1:0] debt [DRR_QUEUES];
  logic signed [DEFICIT_BITS-1:0] deficit [DRR_QUEUES];
  logic [CELL_SHIFT-1:0]          debt_low [DRR_QUEUES];
  logic [DRR_QUEUES-1:0]          positive;

  always_comb begin
    for (int q = 0; q < DRR_QUEUES; q++) begin
      deficit[q] = -debt[q];
      debt_low[q] = debt[q][CELL_SHIFT-1:0];
      positive[q] = debt[q] < 0;
    end
  end

  // deficit round-robin state
  logic [TURN_BITS-1:0]           turn;
  logic                           turn_started;
  logic                           moved;
  logic [TURN_BITS-1:0]           moved_queue;
  logic [QUANTUM_BITS-1:0]        moved_quantum;
  logic                           second_valid;
  logic [QUEUE_BITS-1:0]          second_queue;
  logic [QUANTUM_BITS-1:0]        second_quantum;

  // A candidate taken from the second choice starts that queue's turn, which
  // is taken up here a cycle later, unless the turn has just started there.
  logic move_credit;

  assign move_credit = moved & !(turn_started & (moved_queue == turn));

  // Credits and which queues can take the turn. A queue's credit is its
  // scaled quantum, but the queue that the last decision's second choice
  // counted on, and the queue whose move is taken up now, take at least the
  // amount that their offer counted on, whatever the scale has become. A debt
  // is below one cell (deficit_floor), so its five low bits are compared. The
  // debt after each credit is worked out beside the decision.
  logic [DRR_QUEUES-1:0]          moving;
  logic [DRR_QUEUES-1:0]          promised;
  logic                           moved_keeps;
  logic                           promised_keeps;
  logic [QUANTUM_BITS-1:0]        amount [DRR_QUEUES];
  logic signed [DEFICIT_BITS-1:0] promised_credited;
  logic signed [DEFICIT_BITS-1:0] moved_credited;
  logic signed [DEFICIT_BITS-1:0] credited [DRR_QUEUES];
  logic [DRR_QUEUES-1:0]          fits;
  logic [DRR_QUEUES-1:0]          eligible;
  logic [DRR_QUEUES-1:0]          eligible_fresh;

  always_comb begin
    logic [QUANTUM_BITS-1:0]        moved_scaled;
    logic [QUANTUM_BITS-1:0]        promised_scaled;
    logic signed [DEFICIT_BITS-1:0] moved_debt;
    logic signed [DEFICIT_BITS-1:0] promised_debt;
    moved_scaled = '0;
    promised_scaled = '0;
    moved_debt = '0;
    promised_debt = '0;
    for (int q = 0; q < DRR_QUEUES; q++) begin
      if (moved_queue == TURN_BITS'(q)) begin
        moved_scaled = quantum_now[q];
        moved_debt = debt[q];
      end
      if (second_queue == QUEUE_BITS'(q)) begin
        promised_scaled = quantum_now[q];
        promised_debt = debt[q];
      end
    end
    moved_keeps = moved_quantum > moved_scaled;
    promised_keeps = (second_quantum > promised_scaled)
                   & !(move_credit & (moved_queue == second_queue) & (moved_quantum > second_quantum));
    moved_credited = moved_debt - $signed({3'b0, moved_quantum});
    promised_credited = promised_debt - $signed({3'b0, second_quantum});
    for (int q = 0; q < DRR_QUEUES; q++) begin
      logic scaled_fits;
      moving[q] = move_credit & (moved_queue == TURN_BITS'(q));
      promised[q] = second_valid & (second_queue == QUEUE_BITS'(q));
      if (promised[q] & promised_keeps) begin
        amount[q] = second_quantum;
        credited[q] = promised_credited;
      end else if (moving[q] & moved_keeps) begin
        amount[q] = moved_quantum;
        credited[q] = moved_credited;
      end else begin
        amount[q] = quantum_now[q];
        credited[q] = debt[q] - $signed({3'b0, quantum_now[q]});
      end
      scaled_fits = (quantum_scaled[q] > QUANTUM_BITS'(debt_low[q])) & !((level[q] == '0) & quantum_nonzero_present);
      fits[q] = positive[q] | (moving[q] & (moved_quantum > QUANTUM_BITS'(debt_low[q])))
              | (promised[q] & (second_quantum > QUANTUM_BITS'(debt_low[q]))) | scaled_fits;
      eligible[q] = head_ready[q] & fits[q];
      eligible_fresh[q] = head_ready[q] & (positive[q] | scaled_fits);
    end
  end

  // Queues that a move taken up now passes over, and which queues two
  // credits lift above zero. A queue credited at this edge takes its next
  // turn only with a second credit, in the lap after the new turn. A later
  // turn takes the quantum scaled now, not one that an earlier offer counted
  // on.
  logic [DRR_QUEUES-1:0] passed;
  logic [DRR_QUEUES-1:0] eligible_twice;
  logic [DRR_QUEUES-1:0] eligible_after_pass;

  always_comb begin
    logic [TURN_BITS-1:0] moved_to;
    moved_to = moved ? moved_queue : turn;
    for (int q = 0; q < DRR_QUEUES; q++) begin
      passed[q] = move_credit & (between(turn, moved_to, q) | (moved_to == TURN_BITS'(q)));
      eligible_twice[q] = eligible[q] | (head_ready[q] & ({quantum_now[q], 1'b0} > (QUANTUM_BITS + 1)'(debt_low[q])));
      eligible_after_pass[q] = passed[q] ? eligible_twice[q] : eligible_fresh[q];
    end
  end

  // For each start: the next and the second next queue that can take the
  // turn, the start itself last, and the queues up to the next one
  logic [DRR_QUEUES-1:0] found_after;
  logic [DRR_QUEUES-1:0] found_two_after;
  logic [TURN_BITS-1:0]  choice_after [DRR_QUEUES];
  logic [TURN_BITS-1:0]  choice_two_after [DRR_QUEUES];
  logic [TURN_BITS-1:0]  stay_choice_after [DRR_QUEUES];
  logic [DRR_QUEUES-1:0] reach_after [DRR_QUEUES];

  always_comb begin
    for (int c = 0; c < DRR_QUEUES; c++) begin
      logic found_two;
      logic found_stay;
      found_after[c] = 1'b0;
      found_two = 1'b0;
      found_stay = 1'b0;
      stay_choice_after[c] = TURN_BITS'(c);
      choice_after[c] = TURN_BITS'(c);
      choice_two_after[c] = TURN_BITS'(c);
      reach_after[c] = '0;
      for (int i = 1; i <= DRR_QUEUES; i++) begin
        if (!found_after[c]) begin
          reach_after[c][(c + i) % DRR_QUEUES] = 1'b1;
        end
        if (eligible[(c + i) % DRR_QUEUES] & !found_after[c]) begin
          found_after[c] = 1'b1;
          choice_after[c] = TURN_BITS'((c + i) % DRR_QUEUES);
        end else if (eligible_after_pass[(c + i) % DRR_QUEUES] & found_after[c] & !found_two) begin
          found_two = 1'b1;
          choice_two_after[c] = TURN_BITS'((c + i) % DRR_QUEUES);
        end
        if (eligible_after_pass[(c + i) % DRR_QUEUES] & !found_stay) begin
          found_stay = 1'b1;
          stay_choice_after[c] = TURN_BITS'((c + i) % DRR_QUEUES);
        end
      end
      found_two_after[c] = found_two;
      if (!found_two) begin
        choice_two_after[c] = choice_after[c];
      end
    end
  end

  // A turn that moves on credits the queues it passes over, and the lap after
  // the new turn credits them again before it comes back. For each start: the
  // first queue that two credits lift above zero, which is only of use when it
  // comes before the next queue that one credit lifts.
  logic [DRR_QUEUES-1:0] lifted_after;
  logic [TURN_BITS-1:0]  lifted_choice_after [DRR_QUEUES];

  always_comb begin
    for (int c = 0; c < DRR_QUEUES; c++) begin
      logic found_lifted;
      found_lifted = 1'b0;
      lifted_choice_after[c] = TURN_BITS'(c);
      for (int i = 1; i < DRR_QUEUES; i++) begin
        if (eligible_twice[(c + i) % DRR_QUEUES] & !found_lifted) begin
          found_lifted = 1'b1;
          lifted_choice_after[c] = TURN_BITS'((c + i) % DRR_QUEUES);
        end
      end
      lifted_after[c] = found_lifted & (lifted_choice_after[c] != choice_after[c]);
    end
  end

  // Stand-in for a second choice. When one queue alone can take the turn, it
  // holds the largest quantum level, and if it has no second cell, its
  // pending grant may empty it. The others are then scaled without it, so the
  // stand-in is the next queue after it on the next level down, which takes
  // its quantum doubled to a cell, or one cell when all the others are 0.
  logic [DRR_QUEUES-1:0]   stand_in_ready;
  logic [QUANTUM_BITS-1:0] stand_in_amount [DRR_QUEUES];
  logic [DRR_QUEUES-1:0]   stand_in_found;
  logic [TURN_BITS-1:0]    stand_in_after [DRR_QUEUES];

  always_comb begin
    for (int q = 0; q < DRR_QUEUES; q++) begin
      stand_in_ready[q] = head_ready[q] & ((level[q] & level_top) == '0)
                        & ((level_rest == '0) | ((level[q] & level_rest) != '0));
      if (level_rest == '0) begin
        stand_in_amount[q] = QUANTUM_BITS'(CELL_BYTES);
      end else begin
        stand_in_amount[q] = scaled_to(quantum_sampled[q], level[q]);
      end
    end
    for (int c = 0; c < DRR_QUEUES; c++) begin
      stand_in_found[c] = 1'b0;
      stand_in_after[c] = TURN_BITS'(c);
      for (int i = DRR_QUEUES - 1; i >= 1; i--) begin
        if (stand_in_ready[(c + i) % DRR_QUEUES]) begin
          stand_in_found[c] = 1'b1;
          stand_in_after[c] = TURN_BITS'((c + i) % DRR_QUEUES);
        end
      end
    end
  end

  // deficit round-robin turn
  logic [TURN_BITS-1:0] base;
  logic                 stay;
  logic                 found;
  logic [TURN_BITS-1:0] choice;
  logic [TURN_BITS-1:0] choice_two;

  assign base = moved ? moved_queue : turn;
  assign stay = head_ready[base] & (move_credit ? fits[base] : positive[base]);
  assign found = found_after[base];
  assign choice = choice_after[base];
  assign choice_two = choice_two_after[base];

  // Second choice for a first choice that alone holds the top quantum level
  // and may run empty with its pending grant. The others then take their
  // quanta scaled by the rest level, and the first queue after it that this
  // lifts above zero takes the turn, counting a credit at this edge.
  logic [DRR_QUEUES-1:0]   on_top;
  logic [DRR_QUEUES-1:0]   alone_top;
  logic [QUANTUM_BITS-1:0] quantum_left [DRR_QUEUES];
  logic [DRR_QUEUES-1:0]   eligible_left;
  logic [DRR_QUEUES-1:0]   eligible_left_credited;
  logic                    advancing;
  logic [DRR_QUEUES-1:0]   left_found_after;
  logic [TURN_BITS-1:0]    left_choice_after [DRR_QUEUES];

  assign advancing = !stay & found;

  always_comb begin
    for (int q = 0; q < DRR_QUEUES; q++) begin
      on_top[q] = head_ready[q] & ((level[q] & level_top) != '0);
      if (level_rest == '0) begin
        quantum_left[q] = QUANTUM_BITS'(CELL_BYTES);
      end else if (level[q] == '0) begin
        quantum_left[q] = '0;
      end else begin
        quantum_left[q] = scaled_to(quantum_sampled[q], level_rest);
      end
      eligible_left[q] = head_ready[q] & (positive[q] | (quantum_left[q] > QUANTUM_BITS'(debt_low[q])));
      eligible_left_credited[q] = head_ready[q] & ((credited[q] < 0) | (quantum_left[q] > QUANTUM_BITS'(credited[q][CELL_SHIFT-1:0])));
    end
    for (int c = 0; c < DRR_QUEUES; c++) begin
      alone_top[c] = on_top[c] & ((on_top & ~(DRR_QUEUES'(1) << c)) == '0);
      left_found_after[c] = 1'b0;
      left_choice_after[c] = TURN_BITS'(c);
      for (int i = 1; i < DRR_QUEUES; i++) begin
        logic credited_now;
        credited_now = passed[(c + i) % DRR_QUEUES] | (advancing & between(base, TURN_BITS'(c), (c + i) % DRR_QUEUES));
        if ((credited_now ? eligible_left_credited[(c + i) % DRR_QUEUES] : eligible_left[(c + i) % DRR_QUEUES]) & !left_found_after[c]) begin
          left_found_after[c] = 1'b1;
          left_choice_after[c] = TURN_BITS'((c + i) % DRR_QUEUES);
        end
      end
    end
  end

  logic                 first_valid_next;
  logic [TURN_BITS-1:0] first_queue_next;
  logic                 first_credit;
  logic                 second_valid_next;
  logic [TURN_BITS-1:0] second_queue_next;

  assign first_valid_next = stay | found;
  assign first_queue_next = stay ? base : choice;
  assign first_credit = stay ? move_credit : 1'b1;

  // A second choice equal to a first choice whose turn starts at this edge is
  // a further turn of that queue, so its offer counts on both quanta.
  logic [TURN_BITS-1:0] second_turn;
  logic                 second_again;
  logic                 stand_in;
  logic [TURN_BITS-1:0] stand_in_queue;

  logic                 second_lifted;
  logic                 second_twice;

  assign second_lifted = !stay & !found_two_after[base] & lifted_after[base];
  assign second_turn = stay ? stay_choice_after[base] : (second_lifted ? lifted_choice_after[base] : choice_two);
  assign second_again = (second_turn == first_queue_next) & first_credit;
  assign second_twice = second_again | second_lifted | (passed[second_turn] & (second_turn != first_queue_next));
  assign stand_in_queue = stand_in_after[first_queue_next];
  assign stand_in = (second_turn == first_queue_next) & !next_ready[first_queue_next] & stand_in_found[first_queue_next];
  logic                 left;
  logic [TURN_BITS-1:0] left_queue;

  assign left_queue = left_choice_after[first_queue_next];
  assign left = alone_top[first_queue_next] & !next_ready[first_queue_next] & left_found_after[first_queue_next];
  assign second_valid_next = found;
  assign second_queue_next = left ? left_queue : stand_in ? stand_in_queue : second_turn;

  // Quanta of this edge: the queue whose turn starts and every queue with a
  // head entry that the turn passes over
  logic [DRR_QUEUES-1:0] credit;

  always_comb begin
    for (int q = 0; q < DRR_QUEUES; q++) begin
      logic moved_over;
      logic advanced_over;
      moved_over = move_credit & (between(turn, base, q) | (base == TURN_BITS'(q)));
      advanced_over = !stay & found & reach_after[base][q];
      credit[q] = head_ready[q] & (moved_over | advanced_over) & (deficit[q] < DEFICIT_CAP);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      turn <= '0;
      turn_started <= 1'b0;
    end else begin
      turn <= first_valid_next ? first_queue_next : base;
      turn_started <= first_valid_next & first_credit;
    end
  end

  // Whether a choice stays above zero after a grant of the candidate offered
  // now (older) or of the one registered now (newer), without its queue's
  // credit, with it, and with it twice. A debt after a grant is below two
  // cells. The older grant's debt is also worked out for the charge.
  logic                           older_positive;
  logic                           older_fits;
  logic                           older_fits_twice;
  logic                           older_fits_fresh;
  logic                           newer_fits_fresh;
  logic                           newer_positive;
  logic                           newer_fits;
  logic                           newer_fits_twice;
  logic signed [DEFICIT_BITS-1:0] older_charged;
  logic signed [DEFICIT_BITS-1:0] older_credited;

  always_comb begin
    logic signed [WIDE_BITS-1:0]    older_debt;
    logic signed [WIDE_BITS-1:0]    newer_debt;
    logic [QUANTUM_BITS-1:0]        older_quantum;
    logic [QUANTUM_BITS-1:0]        newer_quantum;
    logic signed [DEFICIT_BITS-1:0] older_held;
    logic signed [DEFICIT_BITS-1:0] newer_held;
    logic signed [DEFICIT_BITS-1:0] older_scaled_credited;
    logic                           older_promised;
    logic                           older_moving;
    logic                           newer_promised;
    logic                           newer_moving;
    older_held = '0;
    newer_held = '0;
    older_quantum = '0;
    newer_quantum = '0;
    for (int q = 0; q < DRR_QUEUES; q++) begin
      if (offered_queue == QUEUE_BITS'(q)) begin
        older_held = debt[q];
        older_quantum = quantum_now[q];
      end
      if (cand_queue == QUEUE_BITS'(q)) begin
        newer_held = debt[q];
        newer_quantum = quantum_now[q];
      end
    end
    older_promised = second_valid & (second_queue == offered_queue);
    older_moving = move_credit & (moved_queue == offered_queue);
    newer_promised = second_valid & (second_queue == cand_queue);
    newer_moving = move_credit & (moved_queue == cand_queue);
    older_debt = $signed({1'b0, offered_bytes}) + widen(older_held);
    newer_debt = $signed({1'b0, cand_bytes}) + widen(newer_held);

    // charge with each amount the credit can take
    older_charged = DEFICIT_BITS'(older_debt);
    older_scaled_credited = older_charged - $signed({3'b0, older_quantum});
    if (older_promised & promised_keeps) begin
      older_credited = promised_credited + $signed({5'b0, offered_bytes});
    end else if (older_moving & moved_keeps) begin
      older_credited = moved_credited + $signed({5'b0, offered_bytes});
    end else begin
      older_credited = older_scaled_credited;
    end

    older_positive = older_debt < 0;
    older_fits = older_positive | ($signed({1'b0, older_quantum}) > older_debt)
               | (older_promised & ($signed({1'b0, second_quantum}) > older_debt))
               | (older_moving & ($signed({1'b0, moved_quantum}) > older_debt));
    older_fits_fresh = $signed({1'b0, older_quantum}) > older_debt;
    newer_fits_fresh = $signed({1'b0, newer_quantum}) > newer_debt;
    older_fits_twice = older_positive | ($signed({1'b0, older_quantum, 1'b0}) > older_debt)
                     | (older_promised & ($signed({1'b0, second_quantum, 1'b0}) > older_debt))
                     | (older_moving & ($signed({1'b0, moved_quantum, 1'b0}) > older_debt));
    newer_positive = newer_debt < 0;
    newer_fits = newer_positive | ($signed({1'b0, newer_quantum}) > newer_debt)
               | (newer_promised & ($signed({1'b0, second_quantum}) > newer_debt))
               | (newer_moving & ($signed({1'b0, moved_quantum}) > newer_debt));
    newer_fits_twice = newer_positive | ($signed({1'b0, newer_quantum, 1'b0}) > newer_debt)
                     | (newer_promised & ($signed({1'b0, second_quantum, 1'b0}) > newer_debt))
                     | (newer_moving & ($signed({1'b0, moved_quantum, 1'b0}) > newer_debt));
  end

  // Debts take this edge's quanta and the grant sampled at the edge. An empty
  // queue keeps no credit, but keeps its debt. The credit of the offered
  // queue picks its charged debt without waiting for a reduction.
  always_ff @(posedge clk_core) begin
    for (int q = 0; q < DRR_QUEUES; q++) begin
      if (!rst_core_n) begin
        debt[q] <= '0;
      end else if (charge[q]) begin
        debt[q] <= credit[q] ? older_credited : older_charged;
      end else if (queue_empty[q] & positive[q]) begin
        debt[q] <= '0;
      end else begin
        debt[q] <= credit[q] ? credited[q] : debt[q];
      end
    end
  end

  // round-robin choices for the next cycle
  logic                  first_valid;
  logic [QUEUE_BITS-1:0] first_queue;
  logic                  first_older;
  logic                  first_newer;
  logic                  second_older;
  logic                  second_newer;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= first_valid_next;
      second_valid <= second_valid_next;
    end
  end

  always_ff @(posedge clk_core) begin
    first_queue <= first_queue_next;
    first_older <= (first_queue_next != offered_queue) | (first_credit ? older_fits : older_positive);
    first_newer <= (first_queue_next != cand_queue) | (first_credit ? newer_fits : newer_positive);
    second_queue <= second_queue_next;
    if (left) begin
      second_quantum <= quantum_left[left_queue];
      second_older <= left_queue != offered_queue;
      second_newer <= left_queue != cand_queue;
    end else if (stand_in) begin
      second_quantum <= stand_in_amount[stand_in_queue];
      second_older <= stand_in_queue != offered_queue;
      second_newer <= stand_in_queue != cand_queue;
    end else begin
      second_quantum <= second_twice ? amount[second_turn] : quantum_now[second_turn];
      second_older <= (second_turn != offered_queue)
                    | (second_twice ? older_fits_twice : (older_positive | older_fits_fresh));
      second_newer <= (second_turn != cand_queue)
                    | (second_twice ? newer_fits_twice : (newer_positive | newer_fits_fresh));
    end
  end

  // Each option is ready and allowed, with its byte count, both without and
  // with the grant of the offered queue, so the pins only pick between the
  // two. Without it, the grant sampled at the last edge may have used up the
  // deficit of a round-robin choice.
  localparam int OPTIONS = 4;

  logic [QUEUE_BITS-1:0] option_queue [OPTIONS];
  logic [OPTIONS-1:0]    option_allowed_kept;
  logic [OPTIONS-1:0]    option_allowed_granted;
  logic [OPTIONS-1:0]    option_ready_kept;
  logic [OPTIONS-1:0]    option_ready_granted;
  logic [BYTE_BITS-1:0]  option_bytes_kept [OPTIONS];
  logic [BYTE_BITS-1:0]  option_bytes_granted [OPTIONS];

  assign option_queue[0] = QUEUE_BITS'(QUEUES - 1);
  assign option_queue[1] = QUEUE_BITS'(QUEUES - 2);
  assign option_queue[2] = first_queue;
  assign option_queue[3] = second_queue;
  assign option_allowed_kept = {second_valid & (!granted_before | second_older), first_valid & (!granted_before | first_older), 2'b11};
  assign option_allowed_granted = {second_valid & second_newer, first_valid & first_newer, 2'b11};

  always_comb begin
    for (int i = 0; i < OPTIONS; i++) begin
      logic [QUEUE_BITS-1:0] q;
      q = option_queue[i];
      option_ready_kept[i] = option_allowed_kept[i] & head_ready[q];
      option_bytes_kept[i] = head_bytes[q * BYTE_BITS +: BYTE_BITS];
      if (offered_onehot[q]) begin
        option_ready_granted[i] = option_allowed_granted[i] & next_ready[q];
        option_bytes_granted[i] = next_bytes[q * BYTE_BITS +: BYTE_BITS];
      end else begin
        option_ready_granted[i] = option_allowed_granted[i] & head_ready[q];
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
      moved <= 1'b0;
    end else begin
      cand_valid <= |option_ready;
      cand_onehot <= choose_onehot;
      moved <= option_pick[3];
    end
  end

  always_ff @(posedge clk_core) begin
    cand_queue <= choose_queue;
    cand_bytes <= choose_bytes;
    moved_queue <= second_queue;
    moved_quantum <= second_quantum;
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
      deficit_low = deficit_low | (deficit[q] < DEFICIT_FLOOR);
    end
  end

  // The allowed bits count one pending grant at most.
  grants_apart : assert property (@(posedge clk_core) disable iff (!rst_core_n || !checks_on) !(granted_before & grant_taken));

  deficit_floor : assert property (@(posedge clk_core) disable iff (!rst_core_n || !checks_on) !deficit_low);

endmodule
