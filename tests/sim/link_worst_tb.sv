// Link-write queue worst case: every link write and every free-list push goes
// to one bank while that bank is read by a refill in every cycle. The bench
// stands in for the rest of the slice around top_link_ctrl. It stops grants
// and launches with the latencies of the top (a grant at edge g needs the
// hold low after edge g-1, a launch at edge l needs it low after edge l-2) and
// reports the highest occupancy of the bank's queue, counted from the writes
// that reach the queue and the writes that leave it for the bank.
`timescale 1ps/1ps
module link_worst_tb #(
  parameter int INDEX_BITS = 3,
  parameter int WATERMARK = 5
);

  localparam int BANK = 3;
  localparam int DEPTH = 1 << INDEX_BITS;

  // the hold is first raised by the queue passing its watermark after edge CROSS
  localparam int CROSS = 40;
  localparam int ATTACK_END = 120;
  localparam int LAST_EDGE = 200;

  // launch to lw_ pins, grant to deq_ pins, grant to list push register
  localparam int LINK_DELAY = 4;
  localparam int DEQUEUE_DELAY = 2;
  localparam int PUSH_DELAY = 5;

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
  logic               list_push_valid;
  logic [2:0]         list_push_bank;
  logic [7:0]         list_push_address;
  logic [24:0]        list_push_word;
  logic               above_watermark;

  always #555 clk = ~clk;

  top_link_ctrl #(
    .INDEX_BITS (INDEX_BITS),
    .WATERMARK  (WATERMARK)
  ) dut (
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
    .lr_valid            (),
    .lr_queue            (),
    .lr_word             (),
    .lr_perr             (),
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
    .above_watermark     (above_watermark)
  );

  // hold after each edge, and the grants and launches it let through
  bit hold_after [LAST_EDGE + 8];
  bit granted [LAST_EDGE + 8];
  bit launched [LAST_EDGE + 8];
  bit push_wanted [LAST_EDGE + 8];
  int arrivals [LAST_EDGE + 8];
  int occupancy = 0;
  int peak = 0;
  int peak_edge = 0;
  int first_hold = -1;
  int last_grant = -1;
  int last_launch = -1;

  // Arrivals at CROSS-3 (two link writes and a push) and CROSS-2 (two link
  // writes) bring the queue to the watermark, and from CROSS on three writes
  // arrive at every edge the hold lets through.
  function automatic bit launch_wanted(int launch_edge);
    int arrival;
    arrival = launch_edge + LINK_DELAY + 2;
    return arrival == CROSS - 3 || arrival == CROSS - 2 || (arrival >= CROSS && launch_edge <= ATTACK_END);
  endfunction

  function automatic bit push_planned(int grant_edge);
    int arrival;
    arrival = grant_edge + PUSH_DELAY + 1;
    return arrival == CROSS - 3 || (arrival >= CROSS && grant_edge <= ATTACK_END);
  endfunction

  logic bank_writing;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    bank_writing <= dut.g_bank[BANK].u_link_bank.write_enable;
  end

  // Everything after edge n is looked at in the second half of its cycle, and
  // pins set there act as registers loaded at edge n.
  always @(negedge clk) begin
    int n;
    n = edge_count;
    hold_after[n] = above_watermark;
    if (above_watermark && first_hold < 0) begin
      first_hold = n;
    end
    // A write on the lw_ pins reaches the queue two edges later, through the
    // input stage, and a push one edge later. The bank writes at edge n when
    // its enable is up in the cycle before.
    occupancy = occupancy + arrivals[n];
    if (bank_writing) begin
      occupancy = occupancy - 1;
    end
    if (occupancy > peak) begin
      peak = occupancy;
      peak_edge = n;
    end

    // grants and launches at edge n
    if (n >= 10 && n <= ATTACK_END + 8) begin
      granted[n] = !hold_after[n - 1];
      launched[n] = !hold_after[n - 2] && launch_wanted(n);
      push_wanted[n] = granted[n] && push_planned(n);
      if (granted[n]) begin
        last_grant = n;
      end
      if (launched[n]) begin
        last_launch = n;
      end
    end

    // pins loaded at edge n
    lw_valid = '0;
    deq_valid = '0;
    deq_refill = '0;
    list_push_valid = 1'b0;
    if (n - LINK_DELAY >= 0 && launched[n - LINK_DELAY]) begin
      arrivals[n + 2] = arrivals[n + 2] + 2;
      lw_valid[n % 2] = 1'b1;
      lw_valid[2 + n % 2] = 1'b1;
      lw_addr[n % 2] = {3'(BANK), 8'(2 * n)};
      lw_addr[2 + n % 2] = {3'(BANK), 8'(2 * n + 1)};
    end
    if (n - DEQUEUE_DELAY >= 0 && granted[n - DEQUEUE_DELAY]) begin
      deq_valid[n % 4] = 1'b1;
      deq_refill[n % 4] = 1'b1;
      deq_ptr[n % 4] = {3'(BANK), 8'(128 + n % 64)};
    end
    if (n - PUSH_DELAY >= 0 && push_wanted[n - PUSH_DELAY]) begin
      arrivals[n + 1] = arrivals[n + 1] + 1;
      list_push_valid = 1'b1;
      list_push_address = 8'(192 + n % 64);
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
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    wait (edge_count == LAST_EDGE + 1);
    $display("NOTE hold first seen after edge %0d, last grant at edge %0d, last launch at edge %0d",
             first_hold, last_grant, last_launch);
    $display("FIGURE link_queue_peak %0d", peak);
    $display("NOTE peak at edge %0d, queue of %0d entries, watermark %0d, %0d left at the end",
             peak_edge, DEPTH, WATERMARK, occupancy);
    if (occupancy != 0) begin
      $display("LINK WORST FAIL %0d writes never reached the bank", occupancy);
    end else if (peak > DEPTH) begin
      $display("LINK WORST FAIL peak of %0d entries in a queue of %0d", peak, DEPTH);
    end else begin
      $display("LINK WORST PASS");
    end
    $finish;
  end

endmodule
