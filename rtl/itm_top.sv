// Leech-ITM slice: four port partitions, the cell buffer and the egress
module itm_top (
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // MAC port 0, clk_half
  input  logic         mac0_valid,
  input  logic [255:0] mac0_data,
  input  logic         mac0_sop,
  input  logic         mac0_eop,
  input  logic [3:0]   mac0_class,
  input  logic [5:0]   mac0_bytes,
  output logic         mac0_ready,

  // MAC port 1, clk_half
  input  logic         mac1_valid,
  input  logic [255:0] mac1_data,
  input  logic         mac1_sop,
  input  logic         mac1_eop,
  input  logic [3:0]   mac1_class,
  input  logic [5:0]   mac1_bytes,
  output logic         mac1_ready,

  // MAC port 2, clk_half
  input  logic         mac2_valid,
  input  logic [255:0] mac2_data,
  input  logic         mac2_sop,
  input  logic         mac2_eop,
  input  logic [3:0]   mac2_class,
  input  logic [5:0]   mac2_bytes,
  output logic         mac2_ready,

  // MAC port 3, clk_half
  input  logic         mac3_valid,
  input  logic [255:0] mac3_data,
  input  logic         mac3_sop,
  input  logic         mac3_eop,
  input  logic [3:0]   mac3_class,
  input  logic [5:0]   mac3_bytes,
  output logic         mac3_ready,

  output logic         div_start_out,

  // egress, clk_core
  output logic         egr_valid,
  output logic [255:0] egr_data,
  output logic [23:0]  egr_meta,
  input  logic         egr_credit,

  // register ring, clk_ring
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data
);


  logic               core_clock;
  logic               ring_clock;
  logic               clk_half;
  logic               clk_qtr;
  logic               core_reset_n;
  logic [3:0]         port_reset_n;
  logic               ring_reset_n;
  logic [3:0]         port_div_start;
  logic               half_middle;

  logic [11:0]        free_cells;
  logic [3:0]         wr_slot;
  logic [3:0]         wr_ready;
  logic [3:0]         wr_valid;
  logic [3:0][255:0]  wr_data;
  logic [3:0]         wr_resp_valid;
  logic [3:0][10:0]   wr_resp_ptr;
  logic [3:0]         lw_valid;
  logic [3:0][10:0]   lw_addr;
  logic [3:0][24:0]   lw_word;
  logic [3:0]         cand_valid;
  logic [3:0][2:0]    cand_queue;
  logic [3:0][5:0]    cand_bytes;
  logic [3:0]         grant_valid;
  logic [3:0][2:0]    grant_queue;
  logic [3:0]         deq_valid;
  logic [3:0][10:0]   deq_ptr;
  logic [3:0][2:0]    deq_queue;
  logic [3:0][12:0]   deq_meta;
  logic [3:0]         deq_refill;
  logic [3:0]         lr_valid;
  logic [3:0][2:0]    lr_queue;
  logic [3:0][24:0]   lr_word;
  logic [3:0]         lr_perr;
  logic [4:0]         ring_valid;
  logic [4:0][7:0]    ring_data;

  logic [7:0][2:0]    prefetch_count;
  logic [7:0][7:0]    prefetch_word;
  logic [7:0]         prefetch_pop;
  logic [1:0][255:0]  lane_data;
  logic [7:0]         bank_write;
  logic [7:0]         bank_lane;
  logic [7:0][7:0]    bank_word;
  logic [7:0]         write_enable;
  logic [7:0][7:0]    write_address;
  logic [7:0][255:0]  write_data;
  logic [7:0]         read_enable;
  logic [7:0]         read_address;
  logic [7:0][255:0]  read_data;

  logic [7:0]         list_read_request;
  logic [7:0][7:0]    list_read_address;
  logic [7:0]         list_read_grant;
  logic [7:0][24:0]   bank_read_word;
  logic               list_push_valid;
  logic [2:0]         list_push_bank;
  logic [7:0]         list_push_address;
  logic [24:0]        list_push_word;
  logic               dequeue_valid;
  logic [2:0]         dequeue_bank;
  logic               first_valid;
  logic [2:0]         first_bank;
  logic               second_valid;
  logic [10:0]        second_ptr;
  logic [1:0]         second_port;
  logic [2:0]         second_queue;
  logic [12:0]        second_meta;
  logic               second_parity_error;
  logic               link_hold;

  logic [11:0]        free_count;
  logic [7:0]         list_status;
  logic [5:0]         outstanding;
  logic               credit_error;
  logic [3:0][7:0]    port_quantum;
  logic [5:0]         credit_limit;

  logic               access_request;
  logic [1:0]         access_op;
  logic [7:0]         access_address;
  logic [31:0]        access_write_data;
  logic               access_acknowledge;
  logic               access_hit;
  logic [31:0]        access_read_data;
  logic               discard_toggle;

  // clocks and resets
  top_clk_rst u_clk_rst (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .core_clock     (core_clock),
    .ring_clock     (ring_clock),
    .clk_half       (clk_half),
    .clk_qtr        (clk_qtr),
    .core_reset_n   (core_reset_n),
    .port_reset_n   (port_reset_n),
    .ring_reset_n   (ring_reset_n),
    .port_div_start (port_div_start),
    .div_start_out  (div_start_out),
    .half_middle    (half_middle)
  );

  // port 0
  itm_port u_port0 (
    .clk_core       (core_clock),
    .rst_core_n     (port_reset_n[0]),
    .div_start      (port_div_start[0]),
    .clk_ring       (ring_clock),
    .rst_ring_n     (ring_reset_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0]),
    .mac_valid      (mac0_valid),
    .mac_data       (mac0_data),
    .mac_sop        (mac0_sop),
    .mac_eop        (mac0_eop),
    .mac_class      (mac0_class),
    .mac_bytes      (mac0_bytes),
    .mac_ready      (mac0_ready),
    .free_cells     (free_cells),
    .wr_slot        (wr_slot[0]),
    .wr_ready       (wr_ready[0]),
    .wr_valid       (wr_valid[0]),
    .wr_data        (wr_data[0]),
    .wr_resp_valid  (wr_resp_valid[0]),
    .wr_resp_ptr    (wr_resp_ptr[0]),
    .lw_valid       (lw_valid[0]),
    .lw_addr        (lw_addr[0]),
    .lw_word        (lw_word[0]),
    .cand_valid     (cand_valid[0]),
    .cand_queue     (cand_queue[0]),
    .cand_bytes     (cand_bytes[0]),
    .grant_valid    (grant_valid[0]),
    .grant_queue    (grant_queue[0]),
    .deq_valid      (deq_valid[0]),
    .deq_ptr        (deq_ptr[0]),
    .deq_queue      (deq_queue[0]),
    .deq_meta       (deq_meta[0]),
    .deq_refill     (deq_refill[0]),
    .lr_valid       (lr_valid[0]),
    .lr_queue       (lr_queue[0]),
    .lr_word        (lr_word[0]),
    .lr_perr        (lr_perr[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1])
  );

  // port 1
  itm_port u_port1 (
    .clk_core       (core_clock),
    .rst_core_n     (port_reset_n[1]),
    .div_start      (port_div_start[1]),
    .clk_ring       (ring_clock),
    .rst_ring_n     (ring_reset_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2]),
    .mac_valid      (mac1_valid),
    .mac_data       (mac1_data),
    .mac_sop        (mac1_sop),
    .mac_eop        (mac1_eop),
    .mac_class      (mac1_class),
    .mac_bytes      (mac1_bytes),
    .mac_ready      (mac1_ready),
    .free_cells     (free_cells),
    .wr_slot        (wr_slot[1]),
    .wr_ready       (wr_ready[1]),
    .wr_valid       (wr_valid[1]),
    .wr_data        (wr_data[1]),
    .wr_resp_valid  (wr_resp_valid[1]),
    .wr_resp_ptr    (wr_resp_ptr[1]),
    .lw_valid       (lw_valid[1]),
    .lw_addr        (lw_addr[1]),
    .lw_word        (lw_word[1]),
    .cand_valid     (cand_valid[1]),
    .cand_queue     (cand_queue[1]),
    .cand_bytes     (cand_bytes[1]),
    .grant_valid    (grant_valid[1]),
    .grant_queue    (grant_queue[1]),
    .deq_valid      (deq_valid[1]),
    .deq_ptr        (deq_ptr[1]),
    .deq_queue      (deq_queue[1]),
    .deq_meta       (deq_meta[1]),
    .deq_refill     (deq_refill[1]),
    .lr_valid       (lr_valid[1]),
    .lr_queue       (lr_queue[1]),
    .lr_word        (lr_word[1]),
    .lr_perr        (lr_perr[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2])
  );

  // port 2
  itm_port u_port2 (
    .clk_core       (core_clock),
    .rst_core_n     (port_reset_n[2]),
    .div_start      (port_div_start[2]),
    .clk_ring       (ring_clock),
    .rst_ring_n     (ring_reset_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4]),
    .mac_valid      (mac2_valid),
    .mac_data       (mac2_data),
    .mac_sop        (mac2_sop),
    .mac_eop        (mac2_eop),
    .mac_class      (mac2_class),
    .mac_bytes      (mac2_bytes),
    .mac_ready      (mac2_ready),
    .free_cells     (free_cells),
    .wr_slot        (wr_slot[2]),
    .wr_ready       (wr_ready[2]),
    .wr_valid       (wr_valid[2]),
    .wr_data        (wr_data[2]),
    .wr_resp_valid  (wr_resp_valid[2]),
    .wr_resp_ptr    (wr_resp_ptr[2]),
    .lw_valid       (lw_valid[2]),
    .lw_addr        (lw_addr[2]),
    .lw_word        (lw_word[2]),
    .cand_valid     (cand_valid[2]),
    .cand_queue     (cand_queue[2]),
    .cand_bytes     (cand_bytes[2]),
    .grant_valid    (grant_valid[2]),
    .grant_queue    (grant_queue[2]),
    .deq_valid      (deq_valid[2]),
    .deq_ptr        (deq_ptr[2]),
    .deq_queue      (deq_queue[2]),
    .deq_meta       (deq_meta[2]),
    .deq_refill     (deq_refill[2]),
    .lr_valid       (lr_valid[2]),
    .lr_queue       (lr_queue[2]),
    .lr_word        (lr_word[2]),
    .lr_perr        (lr_perr[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3])
  );

  // port 3
  itm_port u_port3 (
    .clk_core       (core_clock),
    .rst_core_n     (port_reset_n[3]),
    .div_start      (port_div_start[3]),
    .clk_ring       (ring_clock),
    .rst_ring_n     (ring_reset_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6]),
    .mac_valid      (mac3_valid),
    .mac_data       (mac3_data),
    .mac_sop        (mac3_sop),
    .mac_eop        (mac3_eop),
    .mac_class      (mac3_class),
    .mac_bytes      (mac3_bytes),
    .mac_ready      (mac3_ready),
    .free_cells     (free_cells),
    .wr_slot        (wr_slot[3]),
    .wr_ready       (wr_ready[3]),
    .wr_valid       (wr_valid[3]),
    .wr_data        (wr_data[3]),
    .wr_resp_valid  (wr_resp_valid[3]),
    .wr_resp_ptr    (wr_resp_ptr[3]),
    .lw_valid       (lw_valid[3]),
    .lw_addr        (lw_addr[3]),
    .lw_word        (lw_word[3]),
    .cand_valid     (cand_valid[3]),
    .cand_queue     (cand_queue[3]),
    .cand_bytes     (cand_bytes[3]),
    .grant_valid    (grant_valid[3]),
    .grant_queue    (grant_queue[3]),
    .deq_valid      (deq_valid[3]),
    .deq_ptr        (deq_ptr[3]),
    .deq_queue      (deq_queue[3]),
    .deq_meta       (deq_meta[3]),
    .deq_refill     (deq_refill[3]),
    .lr_valid       (lr_valid[3]),
    .lr_queue       (lr_queue[3]),
    .lr_word        (lr_word[3]),
    .lr_perr        (lr_perr[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4])
  );

  // write path
  top_wr_alloc u_wr_alloc (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .wr_slot        (wr_slot),
    .wr_ready       (wr_ready),
    .wr_valid       (wr_valid),
    .wr_data        (wr_data),
    .wr_resp_valid  (wr_resp_valid),
    .wr_resp_ptr    (wr_resp_ptr),
    .prefetch_count (prefetch_count),
    .prefetch_word  (prefetch_word),
    .prefetch_pop   (prefetch_pop),
    .read_valid     (dequeue_valid),
    .read_bank      (dequeue_bank),
    .hold           (link_hold),
    .lane_data      (lane_data),
    .bank_write     (bank_write),
    .bank_lane      (bank_lane),
    .bank_word      (bank_word)
  );

  top_wr_xbar u_wr_xbar (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .lane_data     (lane_data),
    .bank_write    (bank_write),
    .bank_lane     (bank_lane),
    .bank_word     (bank_word),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // data banks
  for (genvar b = 0; b < 8; b++) begin : g_data
    data_bank u_data_bank (
      .clk           (core_clock),
      .read_enable   (read_enable[b]),
      .read_address  (read_address),
      .write_enable  (write_enable[b]),
      .write_address (write_address[b]),
      .write_data    (write_data[b]),
      .read_data     (read_data[b])
    );
  end

  // free list and link banks
  top_free_list u_free_list (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .clk_half          (clk_half),
    .half_middle       (half_middle),
    .prefetch_pop      (prefetch_pop),
    .prefetch_count    (prefetch_count),
    .prefetch_word     (prefetch_word),
    .freed_valid       (second_valid),
    .freed_ptr         (second_ptr),
    .freed_next_valid  (first_valid),
    .freed_next_bank   (first_bank),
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

  top_link_ctrl u_link_ctrl (
    .clk                 (core_clock),
    .rst_n               (core_reset_n),
    .lw_valid            (lw_valid),
    .lw_addr             (lw_addr),
    .lw_word             (lw_word),
    .deq_valid           (deq_valid),
    .deq_ptr             (deq_ptr),
    .deq_queue           (deq_queue),
    .deq_meta            (deq_meta),
    .deq_refill          (deq_refill),
    .lr_valid            (lr_valid),
    .lr_queue            (lr_queue),
    .lr_word             (lr_word),
    .lr_perr             (lr_perr),
    .list_read_request   (list_read_request),
    .list_read_address   (list_read_address),
    .list_read_grant     (list_read_grant),
    .bank_read_word      (bank_read_word),
    .list_push_valid     (list_push_valid),
    .list_push_bank      (list_push_bank),
    .list_push_address   (list_push_address),
    .list_push_word      (list_push_word),
    .dequeue_valid       (dequeue_valid),
    .dequeue_bank        (dequeue_bank),
    .first_valid         (first_valid),
    .first_bank          (first_bank),
    .second_valid        (second_valid),
    .second_ptr          (second_ptr),
    .second_port         (second_port),
    .second_queue        (second_queue),
    .second_meta         (second_meta),
    .second_parity_error (second_parity_error),
    .hold                (link_hold)
  );

  // egress
  top_port_arb u_port_arb (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .cand_valid   (cand_valid),
    .cand_queue   (cand_queue),
    .cand_bytes   (cand_bytes),
    .grant_valid  (grant_valid),
    .grant_queue  (grant_queue),
    .egr_credit   (egr_credit),
    .credit_limit (credit_limit),
    .port_quantum (port_quantum),
    .hold         (link_hold),
    .outstanding  (outstanding),
    .credit_error (credit_error)
  );

  top_rd_xbar u_rd_xbar (
    .clk                  (core_clock),
    .rst_n                (core_reset_n),
    .dequeue_valid        (second_valid),
    .dequeue_ptr          (second_ptr),
    .dequeue_port         (second_port),
    .dequeue_queue        (second_queue),
    .dequeue_meta         (second_meta),
    .dequeue_parity_error (second_parity_error),
    .read_enable          (read_enable),
    .read_address         (read_address),
    .read_data            (read_data),
    .egr_valid            (egr_valid),
    .egr_data             (egr_data),
    .egr_meta             (egr_meta)
  );

  // register ring
  top_ring_head u_ring_head (
    .clk                (ring_clock),
    .rst_n              (ring_reset_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .node_out_valid     (ring_valid[0]),
    .node_out_data      (ring_data[0]),
    .node_in_valid      (ring_valid[4]),
    .node_in_data       (ring_data[4]),
    .core_reset_n       (core_reset_n),
    .access_request     (access_request),
    .access_op          (access_op),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_hit         (access_hit),
    .access_read_data   (access_read_data),
    .discard_toggle     (discard_toggle)
  );

  top_regs u_regs (
    .clk_qtr            (clk_qtr),
    .clk_core           (core_clock),
    .rst_n              (core_reset_n),
    .half_middle        (half_middle),
    .access_request     (access_request),
    .access_op          (access_op),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_hit         (access_hit),
    .access_read_data   (access_read_data),
    .discard_toggle     (discard_toggle),
    .port_quantum       (port_quantum),
    .credit_limit       (credit_limit),
    .free_count         (free_count),
    .list_status        (list_status),
    .outstanding        (outstanding),
    .egress_event       (egr_valid),
    .credit_error_event (credit_error)
  );

  // Simulation only: the checks start once a reset has acted, since a start
  // from random state has registers that no reset has set yet. They wait for
  // 24 edges with core_reset_n low, the shortest stretch that a reset gives,
  // because core_reset_n can itself start low and rise on the next edge.
  int unsigned reset_edges = 0;
  bit checks_on = 1'b0;

  always @(posedge core_clock) begin
    if (core_reset_n) begin
      reset_edges <= 0;
    end else if (reset_edges < 23) begin
      reset_edges <= reset_edges + 1;
    end else begin
      checks_on <= 1'b1;
    end
  end

  // dequeue loop bound: grant pins at edge 0, deq_ at edge 2, lr_ at edge 4,
  // so the partition writes its head slot at edge 5, within 6
  for (genvar p = 0; p < 4; p++) begin : g_loop
    deq_follows_grant : assert property (@(posedge core_clock) disable iff (!core_reset_n || !checks_on)
      $past(grant_valid[p], 2) |-> deq_valid[p]);
    refill_follows_deq : assert property (@(posedge core_clock) disable iff (!core_reset_n || !checks_on)
      $past(deq_valid[p] && deq_refill[p], 2) |-> lr_valid[p]);
  end

  // The top's clk_half register reads the free count from a copy that holds
  // at every core edge where clk_half rises.
  free_count_half_steady : assert property (@(posedge core_clock) disable iff (test_mode || !core_reset_n || !checks_on)
    $rose(clk_half) |-> $stable(free_count));

  // the write allocator keeps reads and writes of a data bank apart
  for (genvar b = 0; b < 8; b++) begin : g_data_check
    read_write_apart : assert property (@(posedge core_clock) disable iff (!core_reset_n || !checks_on)
      !(read_enable[b] && write_enable[b]));
  end

endmodule
