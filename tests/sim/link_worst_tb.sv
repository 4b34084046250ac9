// Link-write worst case: every link write and every free-list push goes to
// one bank while that bank is read by a refill in every cycle. The bench
// stands in for the rest of the slice around top_link_ctrl. It grants and
// launches whenever the hold lets it, with the top's latencies (a grant at
// edge g needs the hold low after edge g-1, a launch at edge l needs it low
// after edge l-2), and each refill reads the word of a recent link write.
// A directed case after the attack then moves a spilled write into a bank
// queue in the cycle in which the hold could fall. The bench reports the
// peaks of the bank queue and of the spill queue, the longest hold and the
// rate of grants and launches under the attack, and checks every refill's
// word and the bank's contents at the end.
`timescale 1ps/1ps
module link_worst_tb;

  localparam int BANK = 3;

  localparam int ATTACK_START = 45;
  localparam int ATTACK_END = 545;
  localparam int DIRECT_HOLD = 625;
  localparam int LAST_EDGE = 705;

  // launch to lw_ pins, grant to deq_ pins, grant to list push register,
  // grant to lr_ pins
  localparam int LINK_DELAY = 4;
  localparam int DEQUEUE_DELAY = 2;
  localparam int PUSH_DELAY = 5;
  localparam int REFILL_DELAY = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int edge_count = 0;

  logic [3:0]         lw_valid;
  logic [3:0][10:0]   lw_addr;
  logic [3:0][24:0]   lw_word;
  logic [3:0]         deq_valid;
  logic [3:0][10:0]   deq_ptr;
  logic [3:0][2:0]    deq_queue;
  logic [3:0][12:0]   deq_meta;
  logic [3:0]         deq_refill;
  logic [3:0]         lr_valid;
  logic [3:0][24:0]   lr_word;
  logic [3:0]         lr_perr;
  logic               list_push_valid;
  logic [2:0]         list_push_bank;
  logic [7:0]         list_push_address;
  logic [24:0]        list_push_word;
  logic               hold;

  always #555 clk = ~clk;

  top_link_ctrl dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .lw_valid            (lw_valid),
    .lw_addr             (lw_addr),
    .lw_word             (lw_word),
    .deq_valid           (deq_valid),
    .deq_ptr             (deq_ptr),
    .deq_queue           (deq_queue),
    .deq_meta            (deq_meta),
    .deq_refill          (deq_refill),
    .lr_valid            (lr_valid),
    .lr_queue            (),
    .lr_word             (lr_word),
    .lr_perr             (lr_perr),
    .list_read_request   (8'd0),
    .list_read_address   ('0),
    .list_read_grant     (),
    .bank_read_word      (),
    .list_push_valid     (list_push_valid),
    .list_push_bank      (list_push_bank),
    .list_push_address   (list_push_address),
    .list_push_word      (list_push_word),
    .dequeue_valid       (),
    .dequeue_bank        (),
    .first_valid         (),
    .first_bank          (),
    .second_valid        (),
    .second_ptr          (),
    .second_port         (),
    .second_queue        (),
    .second_meta         (),
    .second_parity_error (),
    .hold                (hold)
  );

  // a link word with even parity over all 25 bits, as the partitions send it
  function automatic logic [24:0] link_word(logic [23:0] value);
    return {^value, value};
  endfunction

  // link write of lane l on the lw_ pins at edge m
  function automatic logic [7:0] lw_address(int m, int l);
    return 8'((2 * m + l) % 128);
  endfunction

  function automatic logic [24:0] lw_value(int m, int l);
    return link_word(24'(2 * m + l));
  endfunction

  // hold after each edge, the grants and launches it let through, and the
  // lanes with a link write on the lw_ pins at each edge
  bit hold_after [LAST_EDGE + 8];
  bit granted [LAST_EDGE + 8];
  bit pushes [LAST_EDGE + 8];
  bit launched [LAST_EDGE + 8];
  int lw_lanes [LAST_EDGE + 8];
  int arrivals [LAST_EDGE + 8];

  // refills: address read and the newest word of it, by grant edge
  bit refill_checked [LAST_EDGE + 8];
  logic [7:0] refill_address [LAST_EDGE + 8];
  logic [24:0] refill_expected [LAST_EDGE + 8];

  // newest word written to each address of the bank
  bit written [256];
  logic [24:0] newest [256];

  int pending = 0;
  int pending_peak = 0;
  int queue_peak = 0;
  int spill_peak = 0;
  int spill_peak_edge = 0;
  int first_hold = -1;
  int hold_edges = 0;
  int hold_run = 0;
  int hold_longest = 0;
  int last_grant = -1;
  int last_launch = -1;
  int attack_grants = 0;
  int attack_launches = 0;
  int direct_illegal = 0;
  bit direct_reached = 1'b0;
  int direct_queue_peak = 0;
  int refills_checked = 0;
  int stale = 0;
  int errors = 0;

  logic bank_writing;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    bank_writing <= dut.g_bank[BANK].u_link_bank.write_enable;
  end

  // Everything after edge n is looked at in the second half of its cycle, and
  // pins set there act as registers loaded at edge n.
  always @(negedge clk) begin
    int n;
    int queue_count;
    int spill_count;
    n = edge_count;
    hold_after[n] = hold;
    if (hold) begin
      hold_edges = hold_edges + 1;
      hold_run = hold_run + 1;
      hold_longest = hold_run > hold_longest ? hold_run : hold_longest;
      if (first_hold < 0) begin
        first_hold = n;
      end
    end else begin
      hold_run = 0;
    end

    // A write on the lw_ pins reaches the controller's queues two edges later,
    // through the input stage, and a push one edge later. The bank writes at
    // edge n when its enable is up in the cycle before.
    pending = pending + arrivals[n];
    if (bank_writing) begin
      pending = pending - 1;
    end
    pending_peak = pending > pending_peak ? pending : pending_peak;
    queue_count = int'(dut.g_bank[BANK].u_queue.count);
    spill_count = int'(dut.spill_count);
    queue_peak = queue_count > queue_peak ? queue_count : queue_peak;
    if (spill_count > spill_peak) begin
      spill_peak = spill_count;
      spill_peak_edge = n;
    end

    // grants and launches at edge n
    if (n >= ATTACK_START && n <= ATTACK_END) begin
      granted[n] = !hold_after[n - 1];
      pushes[n] = granted[n];
      launched[n] = !hold_after[n - 2];
      if (granted[n]) begin
        last_grant = n;
      end
      if (launched[n]) begin
        last_launch = n;
      end
      if (first_hold >= 0) begin
        attack_grants = attack_grants + int'(granted[n]);
        attack_launches = attack_launches + int'(launched[n]);
      end
    end
    if (n - LINK_DELAY >= ATTACK_START && n - LINK_DELAY <= ATTACK_END && launched[n - LINK_DELAY]) begin
      lw_lanes[n] = 2;
    end

    // Directed case around edge h = DIRECT_HOLD, bank queue empty before it.
    // Link writes to the bank fill its queue to 8 by edge h while the bank is
    // read after edges h-2 and h-1, and one more write on the pins at h-1
    // sets the hold at edge h and spills. The bank writes after edge h, the
    // spilled write moves in after edge h+1 into a queue of 7 while the bank
    // is read again, and the freed cell of the refill read after edge h-1
    // becomes a push at edge h+2 while the bank is still read. A forecast after edge h+1 that
    // left out the move would drop the hold at edge h+2 and let the push into
    // a full queue.
    if (n >= DIRECT_HOLD - 12 && n <= DIRECT_HOLD + 4) begin
      int d;
      d = n - DIRECT_HOLD;
      if (d >= -7 && d <= -2) begin
        lw_lanes[n] = 2;
      end else if (d == -1) begin
        lw_lanes[n] = 1;
      end
      if (lw_lanes[n] != 0 && hold_after[n - LINK_DELAY - 2]) begin
        direct_illegal = direct_illegal + 1;
      end
      if (d == -4 || d == -3 || d == -1 || d == 0) begin
        granted[n] = 1'b1;
        pushes[n] = d == -3;
        refill_checked[n] = 1'b1;
        refill_address[n] = lw_address(n - 3, 0);
        refill_expected[n] = lw_value(n - 3, 0);
        if (hold_after[n - 1]) begin
          direct_illegal = direct_illegal + 1;
        end
      end
      if (d == 1 && !hold_after[n - 2] && hold_after[n - 1] && spill_count == 1 && queue_count == 7) begin
        direct_reached = 1'b1;
      end
      if (d >= 0) begin
        direct_queue_peak = queue_count > direct_queue_peak ? queue_count : direct_queue_peak;
      end
    end

    // pins loaded at edge n
    lw_valid = '0;
    deq_valid = '0;
    deq_refill = '0;
    list_push_valid = 1'b0;
    arrivals[n + 2] = arrivals[n + 2] + lw_lanes[n];
    for (int l = 0; l < lw_lanes[n]; l++) begin
      lw_valid[2 * l + n % 2] = 1'b1;
      lw_addr[2 * l + n % 2] = {3'(BANK), lw_address(n, l)};
      lw_word[2 * l + n % 2] = lw_value(n, l);
      written[lw_address(n, l)] = 1'b1;
      newest[lw_address(n, l)] = lw_value(n, l);
    end

    // A refill of the grant at edge n reads a word whose link write was on
    // the lw_ pins from edge n+1 back to n-3, or earlier if none was sent
    // then. The partition sends it at edge n or before, and the write of edge
    // n+1 shows that the top has an edge to spare.
    if (n >= ATTACK_START && n <= ATTACK_END && granted[n]) begin
      for (int m = n + 1 - n % 5; m >= n - 40 && m >= 0; m--) begin
        bit sent;
        sent = m <= n ? lw_lanes[m] == 2 : m - LINK_DELAY >= ATTACK_START && launched[m - LINK_DELAY];
        if (sent && !refill_checked[n]) begin
          refill_checked[n] = 1'b1;
          refill_address[n] = lw_address(m, (n / 5) % 2);
          refill_expected[n] = lw_value(m, (n / 5) % 2);
        end
      end
      if (!refill_checked[n]) begin
        refill_address[n] = 8'(128 + n % 64);
      end
    end
    if (n - DEQUEUE_DELAY >= 0 && granted[n - DEQUEUE_DELAY]) begin
      deq_valid[n % 4] = 1'b1;
      deq_refill[n % 4] = 1'b1;
      deq_ptr[n % 4] = {3'(BANK), refill_address[n - DEQUEUE_DELAY]};
    end
    if (n - PUSH_DELAY >= 0 && granted[n - PUSH_DELAY] && pushes[n - PUSH_DELAY]) begin
      arrivals[n + 1] = arrivals[n + 1] + 1;
      list_push_valid = 1'b1;
      list_push_address = 8'(192 + n % 64);
      list_push_word = link_word(24'h800000 | 24'(n));
      written[list_push_address] = 1'b1;
      newest[list_push_address] = list_push_word;
    end

    // refill data of the grant at edge n - REFILL_DELAY
    if (n - REFILL_DELAY >= 0 && granted[n - REFILL_DELAY]) begin
      int g;
      int port;
      g = n - REFILL_DELAY;
      port = (g + DEQUEUE_DELAY) % 4;
      if (!lr_valid[port]) begin
        $display("LINK WORST FAIL no refill data on port %0d at edge %0d", port, n);
        errors = errors + 1;
      end else if (refill_checked[g]) begin
        refills_checked = refills_checked + 1;
        if (lr_word[port] != refill_expected[g] || lr_perr[port]) begin
          $display("LINK WORST FAIL refill of word %0d granted at edge %0d read %h, newest is %h (stale word)",
                   refill_address[g], g, lr_word[port], refill_expected[g]);
          stale = stale + 1;
        end
      end
    end
  end

  initial begin
    lw_valid = '0;
    lw_addr = '0;
    lw_word = '0;
    deq_valid = '0;
    deq_ptr = '0;
    deq_queue = '0;
    deq_meta = '0;
    deq_refill = '0;
    list_push_valid = 1'b0;
    list_push_bank = 3'(BANK);
    list_push_address = '0;
    list_push_word = '0;
    // Hold the reset for 29 edges, since the controller's checks arm only after 24 and the release
    // races the edge it is set on. The attack still starts 16 edges after the release.
    repeat (29) @(posedge clk);
    rst_n <= 1'b1;
    wait (edge_count == LAST_EDGE + 1);

    // what the bank holds at the end
    for (int a = 0; a < 256; a++) begin
      if (written[a] && dut.g_bank[BANK].u_link_bank.u_ram.memory[a][24:0] != newest[a]) begin
        if (errors < 10) begin
          $display("LINK WORST FAIL word %0d of bank %0d holds %h, newest write %h", a, BANK,
                   dut.g_bank[BANK].u_link_bank.u_ram.memory[a][24:0], newest[a]);
        end
        errors = errors + 1;
      end
    end

    $display("NOTE hold first seen after edge %0d, high after %0d edges, last grant at edge %0d, last launch at edge %0d",
             first_hold, hold_edges, last_grant, last_launch);
    $display("FIGURE link_queue_peak %0d", queue_peak);
    $display("FIGURE spill_queue_peak %0d", spill_peak);
    $display("FIGURE pending_peak %0d", pending_peak);
    $display("FIGURE hold_longest_edges %0d", hold_longest);
    $display("FIGURE attack_grants_per_cycle %0.3f", real'(attack_grants) / real'(ATTACK_END - first_hold + 1));
    $display("FIGURE attack_launches_per_cycle %0.3f", real'(attack_launches) / real'(ATTACK_END - first_hold + 1));
    $display("NOTE spill peak at edge %0d, bank queue of %0d entries, spill queue of %0d, %0d refills checked",
             spill_peak_edge, dut.DEPTH, dut.SPILL_DEPTH, refills_checked);
    $display("NOTE directed case: hold after edges %0d to %0d was %0b%0b%0b%0b, bank queue peak %0d from edge %0d",
             DIRECT_HOLD - 1, DIRECT_HOLD + 2, hold_after[DIRECT_HOLD - 1], hold_after[DIRECT_HOLD],
             hold_after[DIRECT_HOLD + 1], hold_after[DIRECT_HOLD + 2], direct_queue_peak, DIRECT_HOLD);
    if (pending != 0) begin
      $display("LINK WORST FAIL %0d writes never reached the bank", pending);
    end else if (queue_peak > dut.DEPTH || spill_peak > dut.SPILL_DEPTH) begin
      $display("LINK WORST FAIL peaks of %0d and %0d entries in queues of %0d and %0d", queue_peak, spill_peak,
               dut.DEPTH, dut.SPILL_DEPTH);
    end else if (stale != 0 || errors != 0) begin
      $display("LINK WORST FAIL %0d stale refills, %0d other errors", stale, errors);
    end else if (first_hold < 0 || spill_peak == 0) begin
      $display("LINK WORST FAIL the case was not reached: no hold or nothing spilled");
    end else if (direct_illegal != 0 || !direct_reached) begin
      $display("LINK WORST FAIL the directed case was not reached (%0d grants or launches against the hold)",
               direct_illegal);
    end else begin
      $display("LINK WORST PASS");
    end
    $finish;
  end

endmodule
