// Random testbench of port_sched alone, against the interface's turn order
`timescale 1ns/1ps
module sched_tb;
  import itm_pkg::*;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  always #5 clk_core = ~clk_core;

  logic [7:0]  head_ready;
  logic [7:0]  next_ready;
  logic [7:0]  queue_empty;
  logic [47:0] head_bytes;
  logic [47:0] next_bytes;
  logic [47:0] quantum;
  logic        grant_valid;
  logic [2:0]  grant_queue;
  logic        grant_taken;
  logic [2:0]  granted_queue;
  logic [7:0]  granted_onehot;
  logic        cand_valid;
  logic [2:0]  cand_queue;
  logic [5:0]  cand_bytes;

  port_sched dut (
    .clk_core,
    .rst_core_n,
    .head_ready,
    .next_ready,
    .head_bytes,
    .next_bytes,
    .queue_empty,
    .grant_valid,
    .grant_queue,
    .grant_taken,
    .granted_queue,
    .granted_onehot,
    .quantum,
    .cand_valid,
    .cand_queue,
    .cand_bytes
  );

  // Queues as the partition holds them. A cell's head-queue entry is present
  // from edge cell_ready on, or is -1 while the cell waits in the link list
  // for the refill of the grant four cells ahead.
  // Ring buffers, since Verilator 5.046 loses entries of an array of queues pushed inside a function.
  int     cell_bytes [8][64];
  longint cell_ready [8][64];
  int     cell_first [8];
  int     cell_last [8];

  function automatic int queued(int queue);
    return cell_last[queue] - cell_first[queue];
  endfunction

  function automatic int bytes_at(int queue, int position);
    return cell_bytes[queue][(cell_first[queue] + position) % 64];
  endfunction

  function automatic bit has_entry(int queue, int position, longint now);
    longint ready;
    ready = cell_ready[queue][(cell_first[queue] + position) % 64];
    return queued(queue) > position && ready >= 0 && ready <= now;
  endfunction

  // settings
  int seed;
  int cycles = 4000;
  int run_kind;             // 0 random traffic, 1 rounds checked for turn order
  int grant_mode;           // 0 by chance, 1 every chance, 2 even edges only
  int grant_percent;
  int gap_percent;          // entries filled late
  int gap_longest;
  int quantum_per_mille;    // quantum changes per 1,000 edges
  int reset_chance;         // resets per 10,000 edges
  int arrival_rate [8];     // per 1,000 edges
  int queue_limit [8];
  bit round_quanta_change;
  bit round_strict;         // cells of queues 6 and 7 in the rounds too
  bit back_to_back = 1'b0;  // grants at consecutive edges, against the top's rule

  // counters
  longint edge_count = 0;
  longint checked_edges = 0;
  longint offer_edges = 0;
  longint grants = 0;
  longint arrivals = 0;
  longint resets = 0;
  longint rounds = 0;
  longint order_cells = 0;

  // failures by check
  int entry_fails = 0;
  int seen_fails = 0;
  int idle_fails = 0;
  int order_fails = 0;
  int priority_fails = 0;
  int grant_fails = 0;
  longint first_fail_edge = -1;
  string first_fail = "";

  function automatic void note_fail(string what);
    if (first_fail_edge < 0) begin
      first_fail_edge = edge_count;
      first_fail = what;
    end
  endfunction

  // Turn order of queues 0 to 5 by the rule of the interface (Dequeue loop), as in tb/itm_top_tb.sv, for rounds
  // whose cells all arrive at one edge while every queue is empty
  bit order_watch = 1'b0;
  bit order_failed = 1'b0;
  int order_turn = 0;
  int order_quantum [6];
  int order_deficit [6];
  int order_bytes [6][64];
  int order_first [6];
  int order_last [6];

  function automatic int order_left(int queue);
    return order_last[queue] - order_first[queue];
  endfunction

  function automatic void order_add(int queue, int bytes);
    order_bytes[queue][order_last[queue] % 64] = bytes;
    order_last[queue]++;
  endfunction

  // Quantum of a queue when its turn starts or passes it by, scaled by the queues with a cell left
  function automatic int order_scaled(int queue);
    int largest;
    int factor;
    largest = -1;
    for (int q = 0; q < 6; q++) begin
      if (order_left(q) > 0 && order_quantum[q] > largest) begin
        largest = order_quantum[q];
      end
    end
    if (largest <= 0) begin
      return 32;
    end
    if (order_quantum[queue] == 0) begin
      return 0;
    end
    factor = 1;
    while (largest * factor < 32) begin
      factor *= 2;
    end
    return order_quantum[queue] * factor > 255 ? 255 : order_quantum[queue] * factor;
  endfunction

  // Queue whose cell is granted next: the turn stays while its deficit is above zero, and otherwise moves on,
  // every queue with a cell that it reaches taking its quantum, lap after lap
  longint order_laps = 0;   // turns that took more than one lap

  function automatic int order_next();
    if (order_left(order_turn) > 0 && order_deficit[order_turn] > 0) begin
      return order_turn;
    end
    for (int lap = 0; lap < 64; lap++) begin
      for (int i = 1; i <= 6; i++) begin
        int q;
        q = (order_turn + i) % 6;
        if (order_left(q) > 0) begin
          order_deficit[q] += order_scaled(q);
          if (order_deficit[q] > 0) begin
            order_turn = q;
            order_laps += lap > 0;
            return q;
          end
        end
      end
    end
    return -1;
  endfunction

  function automatic void order_egress(int queue, int bytes);
    int expected;
    if (order_failed) begin
      return;
    end
    expected = order_next();
    order_cells++;
    if (expected != queue || order_left(queue) == 0 || order_bytes[queue][order_first[queue] % 64] != bytes) begin
      order_fails++;
      note_fail($sformatf("turn order: cell %0d came from queue %0d with %0d bytes, expected queue %0d with %0d (deficits %0d %0d %0d %0d %0d %0d, quanta %0d %0d %0d %0d %0d %0d)",
                          order_cells, queue, bytes, expected, order_left(queue) > 0 ? order_bytes[queue][order_first[queue] % 64] : -1,
                          order_deficit[0], order_deficit[1], order_deficit[2], order_deficit[3], order_deficit[4], order_deficit[5],
                          order_quantum[0], order_quantum[1], order_quantum[2], order_quantum[3], order_quantum[4], order_quantum[5]));
      order_failed = 1'b1;
      return;
    end
    order_deficit[queue] -= bytes;
    order_first[queue]++;
    if (order_left(queue) == 0 && order_deficit[queue] > 0) begin
      order_deficit[queue] = 0;
    end
  endfunction

  // quantum draw, weighted to the edges of the range
  function automatic int random_quantum();
    case ($urandom_range(9, 0))
      0: return 0;
      1: return 1;
      2: return $urandom_range(31, 2);
      3: return $urandom_range(63, 32);
      4: return 255;
      5: return 1 << $urandom_range(5, 0);
      default: return $urandom_range(255, 0);
    endcase
  endfunction

  // Cells of 0 and of 33 to 63 bytes, which the pins carry for cells with an
  // error, come only in runs with +long_cells (percent of cells).
  int long_cells = 0;

  function automatic int random_bytes();
    if (long_cells > 0 && $urandom_range(99, 0) < long_cells) begin
      return $urandom_range(9, 0) == 0 ? 0 : $urandom_range(63, 33);
    end
    return $urandom_range(1, 0) == 1 ? 32 : $urandom_range(31, 1);
  endfunction

  // Byte counts of absent entries are random, since the scheduler must not use them.
  function automatic void drive_queues(longint now);
    for (int q = 0; q < 8; q++) begin
      head_ready[q] = has_entry(q, 0, now);
      next_ready[q] = has_entry(q, 1, now);
      head_bytes[6*q +: 6] = head_ready[q] ? 6'(bytes_at(q, 0)) : 6'($urandom);
      next_bytes[6*q +: 6] = next_ready[q] ? 6'(bytes_at(q, 1)) : 6'($urandom);
      queue_empty[q] = queued(q) == 0;
    end
  endfunction

  // edges an entry arrives late
  function automatic int gap_delay();
    if (gap_percent > 0 && $urandom_range(99, 0) < gap_percent) begin
      return $urandom_range(gap_longest, 1);
    end
    return 0;
  endfunction

  // A cell with fewer than four ahead of it enters the head queue directly.
  function automatic void arrive(int queue, int bytes, longint now);
    cell_bytes[queue][cell_last[queue] % 64] = bytes;
    cell_ready[queue][cell_last[queue] % 64] = queued(queue) < 4 ? now + gap_delay() : -1;
    cell_last[queue]++;
    arrivals++;
  endfunction

  // Rising edges come at 5 + 10k. Pins are driven at each falling edge, and
  // what the next rising edge samples is copied 2 ns later.
  logic [7:0]  sampled_head_ready;
  logic [7:0]  sampled_next_ready;
  logic [47:0] sampled_head_bytes;
  logic [47:0] sampled_next_bytes;
  logic        sampled_taken;
  logic        sampled_rst_n;
  logic        sampled_cand_valid;
  logic        sampled_grant_valid;
  logic [2:0]  sampled_granted_queue;
  logic [2:0]  sampled_cand_queue;
  logic [7:0]  sampled_granted_onehot;

  always @(negedge clk_core) begin
    #2;
    sampled_head_ready = head_ready;
    sampled_next_ready = next_ready;
    sampled_head_bytes = head_bytes;
    sampled_next_bytes = next_bytes;
    sampled_taken = grant_taken;
    sampled_rst_n = rst_core_n;
    sampled_cand_valid = cand_valid;
    sampled_cand_queue = cand_queue;
    sampled_granted_queue = granted_queue;
    sampled_granted_onehot = granted_onehot;
    sampled_grant_valid = grant_valid;
  end

  // rounds
  bit round_draining = 1'b0;
  int round_wait = 0;

  function automatic bit all_empty();
    for (int q = 0; q < 8; q++) begin
      if (queued(q) > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void fill_round(longint now);
    int counts [8];
    int total;
    total = 0;
    for (int q = 0; q < 8; q++) begin
      counts[q] = $urandom_range(2, 0) == 0 ? 0 : $urandom_range(q < 6 ? 12 : 3, 1);
      if (q >= 6 && !round_strict) begin
        counts[q] = 0;
      end
      total += counts[q];
    end
    if (total == 0) begin
      counts[$urandom_range(5, 0)] = 1;
    end
    for (int q = 0; q < 8; q++) begin
      for (int k = 0; k < counts[q]; k++) begin
        int bytes;
        bytes = random_bytes();
        arrive(q, bytes, now);
        if (q < 6) begin
          order_add(q, bytes);
        end
      end
    end
    rounds++;
  endfunction

  // trace of the last edges, printed after the first failure
  string trace [$];
  bit trace_printed = 1'b0;

  function automatic void print_trace();
    trace_printed = 1'b1;
    $display("FIRST FAIL at edge %0d: %s", first_fail_edge, first_fail);
    foreach (trace[i]) begin
      $display("TRACE %s", trace[i]);
    end
  endfunction

  // main loop
  int reset_left = 0;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($value$plusargs("cycles=%d", cycles));
    back_to_back = $test$plusargs("back_to_back");
    void'($urandom(seed));

    // Every setting is drawn, so a forced kind or grant mode leaves the rest of the seed's draws as they are.
    run_kind = $urandom_range(1, 0);
    void'($value$plusargs("kind=%d", run_kind));
    grant_mode = $urandom_range(2, 0);
    void'($value$plusargs("grant_mode=%d", grant_mode));
    void'($value$plusargs("long_cells=%d", long_cells));
    grant_percent = $urandom_range(100, 20);
    if (run_kind == 0) begin
      gap_percent = $urandom_range(2, 0) == 0 ? $urandom_range(40, 1) : 0;
      gap_longest = $urandom_range(12, 1);
      quantum_per_mille = $urandom_range(3, 0) == 0 ? 200 : $urandom_range(3, 0) == 0 ? 0 : $urandom_range(5, 1);
      reset_chance = $urandom_range(2, 0) == 0 ? 0 : $urandom_range(8, 1);
    end else begin
      gap_percent = 0;
      gap_longest = 1;
      quantum_per_mille = 0;
      reset_chance = 0;
      round_quanta_change = $urandom_range(1, 0);
      round_strict = $urandom_range(1, 0);
    end
    for (int q = 0; q < 6; q++) begin
      quantum[8*q +: 8] = 8'(random_quantum());
    end
    if ($urandom_range(5, 0) == 0) begin
      quantum = '0;
    end
    for (int q = 0; q < 6; q++) begin
      order_quantum[q] = int'(quantum[8*q +: 8]);
    end
    for (int q = 0; q < 8; q++) begin
      case ($urandom_range(4, 0))
        0: arrival_rate[q] = 0;
        1: arrival_rate[q] = 20;
        2: arrival_rate[q] = 100;
        3: arrival_rate[q] = 300;
        default: arrival_rate[q] = 700;
      endcase
      if (q >= 6) begin
        arrival_rate[q] = $urandom_range(1, 0) ? arrival_rate[q] / 4 : arrival_rate[q] / 40;
      end
      queue_limit[q] = $urandom_range(3, 0) == 0 ? 3 : $urandom_range(40, 4);
    end
    for (int q = 0; q < 8; q++) begin
      cell_first[q] = 0;
      cell_last[q] = 0;
    end
    for (int q = 0; q < 6; q++) begin
      order_first[q] = 0;
      order_last[q] = 0;
      order_deficit[q] = 0;
    end
    grant_valid = 1'b0;
    grant_queue = '0;
    drive_queues(0);
    $display("seed %0d kind %0d grant_mode %0d grant_percent %0d gap_percent %0d gap_longest %0d quantum_per_mille %0d reset_chance %0d round_quanta_change %0d round_strict %0d long_cells %0d",
             seed, run_kind, grant_mode, grant_percent, gap_percent, gap_longest, quantum_per_mille, reset_chance,
             round_quanta_change, round_strict, long_cells);

    // first reset
    repeat (31) @(negedge clk_core);
    rst_core_n = 1'b1;

    repeat (cycles) begin
      @(negedge clk_core);
      step();
    end
    report();
    $finish;
  end

  // One edge: apply it to the queues, check the candidate registered at it,
  // then drive the next cycle.
  task automatic step();
    longint now;
    logic [7:0] seen;
    logic [5:0] seen_bytes [8];
    edge_count++;
    now = edge_count;

    // entries the edge saw, with its grant counted
    for (int q = 0; q < 8; q++) begin
      seen[q] = (sampled_taken && sampled_granted_onehot[q]) ? sampled_next_ready[q] : sampled_head_ready[q];
      seen_bytes[q] = (sampled_taken && sampled_granted_onehot[q]) ? sampled_next_bytes[6*q +: 6] : sampled_head_bytes[6*q +: 6];
    end

    // reset, grant and arrivals at the edge
    if (!sampled_rst_n) begin
      for (int q = 0; q < 8; q++) begin
        cell_first[q] = cell_last[q];
      end
    end else begin
      if (sampled_taken) begin
        int granted;
        granted = int'(sampled_granted_queue);
        grants++;
        if (!has_entry(granted, 0, now - 1) || sampled_granted_onehot != (8'd1 << granted)) begin
          grant_fails++;
          note_fail($sformatf("grant of queue %0d without its head entry", granted));
        end else begin
          if (granted < 6 && order_watch) begin
            order_egress(granted, bytes_at(granted, 0));
          end
          cell_first[granted]++;
          // refill of the cell now fourth in line
          if (queued(granted) >= 4) begin
            cell_ready[granted][(cell_first[granted] + 3) % 64] = now + 4 + gap_delay();
          end
        end
      end
      if (rst_core_n) begin
        if (run_kind == 0) begin
          for (int q = 0; q < 8; q++) begin
            if ($urandom_range(999, 0) < arrival_rate[q] && queued(q) < queue_limit[q]) begin
              arrive(q, random_bytes(), now);
            end
          end
        end else if (round_draining && all_empty()) begin
          round_draining = 1'b0;
          round_wait = $urandom_range(6, 2);
          if (round_quanta_change) begin
            for (int q = 0; q < 6; q++) begin
              quantum[8*q +: 8] = 8'(random_quantum());
            end
            if ($urandom_range(7, 0) == 0) begin
              quantum = '0;
            end
            for (int q = 0; q < 6; q++) begin
              order_quantum[q] = int'(quantum[8*q +: 8]);
            end
          end
        end else if (!round_draining) begin
          if (round_wait > 0) begin
            round_wait--;
          end else begin
            order_watch = 1'b1;
            fill_round(now);
            round_draining = 1'b1;
          end
        end
      end
    end

    // checks of the candidate registered at the edge
    if (sampled_rst_n && rst_core_n) begin
      checked_edges++;
      if (cand_valid) begin
        offer_edges++;
      end
      // offered with its head entry and that entry's bytes
      if (cand_valid && (!has_entry(int'(cand_queue), 0, now) || bytes_at(int'(cand_queue), 0) != int'(cand_bytes))) begin
        entry_fails++;
        note_fail($sformatf("candidate queue %0d bytes %0d: head entry %0d bytes %0d", cand_queue, cand_bytes,
                            has_entry(int'(cand_queue), 0, now), queued(int'(cand_queue)) > 0 ? bytes_at(int'(cand_queue), 0) : -1));
      end
      // only from entries the edge saw
      if (cand_valid && (!seen[cand_queue] || seen_bytes[cand_queue] != cand_bytes)) begin
        seen_fails++;
        note_fail($sformatf("candidate queue %0d bytes %0d not among entries %b seen at the edge", cand_queue, cand_bytes, seen));
      end
      // a candidate at every edge that saw an entry
      if (seen != '0 && !cand_valid) begin
        idle_fails++;
        note_fail($sformatf("no candidate with entries %b seen at the edge", seen));
      end
      // strict priority of 7 and 6
      if (cand_valid && ((seen[7] && cand_queue != 3'd7) || (!seen[7] && seen[6] && cand_queue != 3'd6)
                         || (!seen[7] && !seen[6] && cand_queue >= 3'd6))) begin
        priority_fails++;
        note_fail($sformatf("candidate queue %0d with entries %b", cand_queue, seen));
      end
    end

    trace.push_back($sformatf("edge %0d rst_n %0d taken %0d queue %0d | seen %b | cand %0d queue %0d bytes %0d | model deficits %0d %0d %0d %0d %0d %0d turn %0d | queued %0d %0d %0d %0d %0d %0d %0d %0d | quanta %0d %0d %0d %0d %0d %0d",
                              now, sampled_rst_n, sampled_taken, sampled_granted_queue, seen, cand_valid, cand_queue, cand_bytes,
                              order_deficit[0], order_deficit[1], order_deficit[2], order_deficit[3], order_deficit[4], order_deficit[5], order_turn,
                              queued(0), queued(1), queued(2), queued(3), queued(4), queued(5), queued(6), queued(7),
                              quantum[7:0], quantum[15:8], quantum[23:16], quantum[31:24], quantum[39:32], quantum[47:40]));
    if (trace.size() > 24) begin
      void'(trace.pop_front());
    end
    if (first_fail_edge >= 0 && !trace_printed && now >= first_fail_edge + 3) begin
      print_trace();
    end

    // The top's grant, from the candidate registered at the edge before, never at two edges in a row
    grant_valid = 1'b0;
    grant_queue = 3'($urandom);
    if (sampled_cand_valid && (!sampled_grant_valid || back_to_back)) begin
      bit go;
      case (grant_mode)
        0: go = $urandom_range(99, 0) < grant_percent;
        1: go = 1'b1;
        default: go = now % 2 == 0;
      endcase
      if (go) begin
        grant_valid = 1'b1;
        grant_queue = sampled_cand_queue;
      end
    end

    // quantum changes
    if (run_kind == 0 && $urandom_range(999, 0) < quantum_per_mille) begin
      quantum[8*$urandom_range(5, 0) +: 8] = 8'(random_quantum());
    end

    // resets of 1 to 40 edges
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_core_n = 1'b1;
      end
    end else if (reset_chance > 0 && $urandom_range(9999, 0) < reset_chance) begin
      reset_left = $urandom_range(40, 1);
      rst_core_n = 1'b0;
      resets++;
    end

    drive_queues(now);
  endtask

  task automatic report();
    int failures;
    failures = entry_fails + seen_fails + idle_fails + order_fails + priority_fails + grant_fails;
    if (failures > 0) begin
      $display("FAILS entry %0d seen %0d idle %0d order %0d priority %0d grant %0d",
               entry_fails, seen_fails, idle_fails, order_fails, priority_fails, grant_fails);
      if (!trace_printed) begin
        print_trace();
      end
    end
    $display("SCHED %s seed %0d edges %0d checked %0d offered %0d grants %0d arrivals %0d resets %0d rounds %0d ordered %0d laps %0d failures %0d",
             failures == 0 ? "PASS" : "FAIL", seed, edge_count, checked_edges, offer_edges, grants, arrivals, resets, rounds,
             order_cells, order_laps, failures);
  endtask

endmodule
