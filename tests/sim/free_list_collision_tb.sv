// Directed case of the free list: a freed cell arrives at bank 0 just as its
// prefetch FIFO opens one entry while the bank's list could be read.
module free_list_collision_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic clk_half = 1'b0;
  logic half_middle = 1'b0;

  logic [7:0]       prefetch_pop;
  logic [7:0][2:0]  prefetch_count;
  logic [7:0][7:0]  prefetch_word;
  logic             freed_valid;
  logic [10:0]      freed_ptr;
  logic             freed_next_valid;
  logic [10:0]      freed_next_ptr;
  logic [7:0]       list_read_request;
  logic [7:0][7:0]  list_read_address;
  logic [7:0]       list_read_grant;
  logic [7:0][24:0] bank_read_word;
  logic             list_push_valid;
  logic [2:0]       list_push_bank;
  logic [7:0]       list_push_address;
  logic [24:0]      list_push_word;
  logic [11:0]      free_count;
  logic [11:0]      free_cells;
  logic [7:0]       list_status;

  always #5 clk = !clk;

  top_free_list dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .clk_half          (clk_half),
    .half_middle       (half_middle),
    .prefetch_pop      (prefetch_pop),
    .prefetch_count    (prefetch_count),
    .prefetch_word     (prefetch_word),
    .freed_valid       (freed_valid),
    .freed_ptr         (freed_ptr),
    .freed_next_valid  (freed_next_valid),
    .freed_next_bank   (freed_next_ptr[10:8]),
    .list_read_request (list_read_request),
    .list_read_address (list_read_address),
    .list_read_grant   (list_read_grant),
    .bank_read_word    (bank_read_word),
    .list_push_valid   (list_push_valid),
    .list_push_bank    (list_push_bank),
    .list_push_address (list_push_address),
    .list_push_word    (list_push_word),
    .free_count        (free_count),
    .free_cells        (free_cells),
    .list_status       (list_status)
  );

  // second dequeue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed_valid <= 1'b0;
    end else begin
      freed_valid <= freed_next_valid;
    end
    freed_ptr <= freed_next_ptr;
  end

  // link bank 0, a write waiting at the bank holds the list read
  logic [24:0] link_word [256];

  assign list_read_grant = list_read_request & ~{7'd0, list_push_valid && list_push_bank == 3'd0};

  always_ff @(posedge clk) begin
    if (list_read_grant[0]) begin
      bank_read_word[0] <= link_word[list_read_address[0]];
    end
    if (list_push_valid && list_push_bank == 3'd0) begin
      link_word[list_push_address] <= list_push_word;
    end
  end

  assign bank_read_word[7:1] = '0;

  // cells held outside the free list
  logic held [256];
  int errors = 0;
  int popped = 0;
  int held_reads = 0;

  always_ff @(posedge clk) begin
    if (rst_n && prefetch_pop[0]) begin
      if (held[prefetch_word[0]]) begin
        $display("ERROR: cell %0d allocated twice", prefetch_word[0]);
        errors++;
      end
      held[prefetch_word[0]] <= 1'b1;
      popped++;
    end
    if (rst_n && freed_valid) begin
      held[freed_ptr[7:0]] <= 1'b0;
    end
    if (rst_n && dut.room[0] && !dut.freed_here[0] && dut.freed_next[0] && dut.fresh_next[0][8]
        && !dut.head_pending[0] && dut.list_length[0] > 9'd1) begin
      held_reads++;
    end
    if (rst_n && dut.head_pending[0] && dut.freed_here[0]) begin
      $display("ERROR: freed cell %0d meets a list read in flight", freed_ptr[7:0]);
      errors++;
    end
    if (rst_n && prefetch_count[0] > 3'd4) begin
      $display("ERROR: prefetch FIFO holds %0d", prefetch_count[0]);
      errors++;
    end
  end

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic free_cell(input logic [7:0] word);
    freed_next_valid = 1'b1;
    freed_next_ptr = {3'd0, word};
    step();
    freed_next_valid = 1'b0;
  endtask

  int free_before;
  logic [7:0] freed_words [7];

  initial begin
    prefetch_pop = '0;
    freed_next_valid = 1'b0;
    freed_next_ptr = '0;
    for (int w = 0; w < 256; w++) begin
      held[w] = 1'b0;
    end
    // 24 edges of reset, the top's shortest stretch, after which the module's checks arm
    repeat (24) step();
    rst_n = 1'b1;

    // take all 256 fresh cells of bank 0
    while (popped < 256) begin
      prefetch_pop[0] = prefetch_count[0] != 3'd0;
      step();
    end
    prefetch_pop[0] = 1'b0;
    repeat (3) step();

    // six cells back: four fill the FIFO and two start the list
    for (int k = 0; k < 6; k++) begin
      freed_words[k] = 8'(17 * k + 3);
      free_cell(freed_words[k]);
    end
    step();
    if (prefetch_count[0] != 3'd4 || dut.list_length[0] != 9'd2) begin
      $display("ERROR: setup gave %0d in the FIFO and %0d on the list", prefetch_count[0],
               dut.list_length[0]);
      errors++;
    end

    // one pop opens an entry, and a freed cell is announced in the next cycle
    free_before = 4 + 2;
    prefetch_pop[0] = 1'b1;
    step();
    prefetch_pop[0] = 1'b0;
    freed_words[6] = 8'd200;
    free_cell(freed_words[6]);
    step();
    if (prefetch_count[0] != 3'd4 || dut.list_length[0] != 9'd2) begin
      $display("ERROR: after the meeting %0d in the FIFO and %0d on the list", prefetch_count[0],
               dut.list_length[0]);
      errors++;
    end

    // drain, every freed cell must come back exactly once
    repeat (40) begin
      prefetch_pop[0] = prefetch_count[0] != 3'd0;
      step();
    end
    prefetch_pop[0] = 1'b0;
    for (int k = 0; k < 7; k++) begin
      if (!held[freed_words[k]]) begin
        $display("ERROR: freed cell %0d never allocated again", freed_words[k]);
        errors++;
      end
    end
    if (popped != 256 + 7) begin
      $display("ERROR: %0d allocations, expected %0d", popped, 256 + 7);
      errors++;
    end

    $display("%0d allocations, list reads held for a freed cell: %0d", popped, held_reads);
    if (errors == 0) begin
      $display("free_list_collision: 1 passed, 0 failed");
      $finish;
    end else begin
      $display("free_list_collision: 0 passed, 1 failed");
      $fatal(1);
    end
  end

  initial begin
    #100000;
    $display("free_list_collision: time-out");
    $display("free_list_collision: 0 passed, 1 failed");
    $fatal(1);
  end

endmodule
