module itm_port
  import itm_pkg::*;
#(
  parameter int STATS_PER_QUEUE = 2
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         div_start,
  input  logic         clk_ring,
  input  logic         rst_ring_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  // MAC side, clk_half
  input  logic         mac_valid,
  input  logic [255:0] mac_data,
  input  logic         mac_sop,
  input  logic         mac_eop,
  input  logic [3:0]   mac_class,
  input  logic [5:0]   mac_bytes,
  output logic         mac_ready,

  // free count, clk_half
  input  logic [11:0]  free_cells,

  // write lane
  input  logic         wr_slot,
  input  logic         wr_ready,
  output logic         wr_valid,
  output logic [255:0] wr_data,
  input  logic         wr_resp_valid,
  input  logic [10:0]  wr_resp_ptr,

  // link write
  output logic         lw_valid,
  output logic [10:0]  lw_addr,
  output logic [24:0]  lw_word,

  // scheduling
  output logic         cand_valid,
  output logic [2:0]   cand_queue,
  output logic [5:0]   cand_bytes,
  input  logic         grant_valid,
  input  logic [2:0]   grant_queue,

  // dequeue and refill
  output logic         deq_valid,
  output logic [10:0]  deq_ptr,
  output logic [2:0]   deq_queue,
  output logic [12:0]  deq_meta,
  output logic         deq_refill,
  input  logic         lr_valid,
  input  logic [2:0]   lr_queue,
  input  logic [24:0]  lr_word,
  input  logic         lr_perr,

  // register ring, clk_ring
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data
);

  // clocks
  logic clk_half;
  logic clk_qtr;

  clk_div u_clk_div (
    .clk_core  (clk_core),
    .div_start (div_start),
    .test_mode (test_mode),
    .clk_half  (clk_half),
    .clk_qtr   (clk_qtr)
  );

  // The phase counter follows the dividers from the same start pulse, so the
  // core clock knows which of its edges are clk_half and clk_qtr edges. Like
  // the dividers it has no reset.
  logic [1:0] phase;

  always_ff @(posedge clk_core) begin
    if (div_start) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  // Flops on clk_half and clk_qtr see a clk_core flop that changes on their
  // own edge with its new value in RTL simulation and its old one in silicon.
  // Everything handed to those clocks therefore changes only at core edges
  // where the receiving clock has none.
  logic half_middle;
  logic half_edge;
  logic core_snapshot_edge;
  logic half_snapshot_edge;

  assign half_middle = !phase[0];
  assign half_edge = phase[0];
  assign core_snapshot_edge = phase == 2'd0;

  always_ff @(posedge clk_core) begin
    if (half_middle) begin
      half_snapshot_edge <= phase == 2'd0;
    end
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

  // The MAC and free-count pins are registered by clk_core flops that load on
  // half_edge, and the partition's constraints time those pins over two core
  // cycles on that proof. From the first div_start on, half_edge is high
  // exactly before the core edges where clk_half rises.
  half_edge_phase : assert property (@(posedge clk_core) disable iff (test_mode || !checks_on)
    (div_start || half_edge == !clk_half) |=> half_edge == !clk_half);

  // resets per clock
  logic rst_local_n;
  logic rst_half_n;
  logic rst_qtr_n;

  always_ff @(posedge clk_core) begin
    rst_local_n <= rst_core_n;
  end

  always_ff @(posedge clk_half) begin
    rst_half_n <= rst_core_n;
  end

  always_ff @(posedge clk_qtr) begin
    rst_qtr_n <= rst_core_n;
  end

  assign scan_out = 2'b00;

  // registers
  logic [CLASS_MAP_BITS-1:0]                      class_map;
  logic [QUEUES*SHIFT_BITS-1:0]                   shift;
  logic [DRR_QUEUES*QUANTUM_BITS-1:0]             quantum;
  logic [PKT_CELL_BITS-1:0]                       max_pkt_cells;
  logic [STAT_SELECT_FIELDS*STAT_SELECT_BITS-1:0] stat_select;

  // ingress to admission
  logic                  cell_valid;
  logic                  cell_take;
  logic [DATA_BITS-1:0]  cell_data;
  logic                  cell_sop;
  logic                  cell_end;
  logic                  cell_err;
  logic                  cell_no_start;
  logic [QUEUE_BITS-1:0] cell_queue;
  logic [CLASS_BITS-1:0] cell_class;
  logic [BYTE_BITS-1:0]  cell_bytes;

  port_ingress u_ingress (
    .clk_core      (clk_core),
    .half_edge     (half_edge),
    .half_middle   (half_middle),
    .clk_half      (clk_half),
    .rst_half_n    (rst_half_n),
    .mac_valid     (mac_valid),
    .mac_data      (mac_data),
    .mac_sop       (mac_sop),
    .mac_eop       (mac_eop),
    .mac_class     (mac_class),
    .mac_bytes     (mac_bytes),
    .mac_ready     (mac_ready),
    .class_map     (class_map),
    .cell_valid    (cell_valid),
    .cell_take     (cell_take),
    .cell_data     (cell_data),
    .cell_sop      (cell_sop),
    .cell_end      (cell_end),
    .cell_err      (cell_err),
    .cell_no_start (cell_no_start),
    .cell_queue    (cell_queue),
    .cell_class    (cell_class),
    .cell_bytes    (cell_bytes)
  );

  // admission
  logic [QUEUES-1:0]            failed;
  logic [QUEUES-1:0]            failed_half;
  logic                         dequeue_mark;
  logic [QUEUE_BITS-1:0]        dequeue_mark_queue;
  logic                         credit_toggle;
  logic                         admitted_valid;
  logic [DATA_BITS-1:0]         admitted_data;
  logic [QUEUE_BITS-1:0]        admitted_queue;
  logic [META_BITS-1:0]         admitted_meta;
  logic                         admit_event_valid;
  logic                         admit_event_stored;
  logic [QUEUE_BITS-1:0]        admit_event_queue;
  logic [BYTE_BITS-1:0]         admit_event_bytes;
  logic [QUEUES*COUNT_BITS-1:0] queue_length;
  logic                         no_start_seen;

  port_admit u_admit (
    .clk_core      (clk_core),
    .half_edge     (half_edge),
    .half_middle   (half_middle),
    .clk_half      (clk_half),
    .rst_half_n    (rst_half_n),
    .cell_valid    (cell_valid),
    .cell_take     (cell_take),
    .cell_data     (cell_data),
    .cell_sop      (cell_sop),
    .cell_end      (cell_end),
    .cell_err      (cell_err),
    .cell_no_start (cell_no_start),
    .cell_queue    (cell_queue),
    .cell_class    (cell_class),
    .cell_bytes    (cell_bytes),
    .free_cells    (free_cells),
    .shift         (shift),
    .max_pkt_cells (max_pkt_cells),
    .failed        (failed_half),
    .dequeue_valid (dequeue_mark),
    .dequeue_queue (dequeue_mark_queue),
    .credit_toggle (credit_toggle),
    .out_valid     (admitted_valid),
    .out_data      (admitted_data),
    .out_queue     (admitted_queue),
    .out_meta      (admitted_meta),
    .event_valid   (admit_event_valid),
    .event_stored  (admit_event_stored),
    .event_queue   (admit_event_queue),
    .event_bytes   (admit_event_bytes),
    .queue_length  (queue_length),
    .no_start_seen (no_start_seen)
  );

  // retime and write slot
  logic [QUEUE_BITS-1:0] launch_queue;
  logic [META_BITS-1:0]  launch_meta;
  logic                  launch_meta_parity;

  port_retime u_retime (
    .clk_core           (clk_core),
    .rst_core_n         (rst_local_n),
    .half_middle        (half_middle),
    .in_valid           (admitted_valid),
    .in_data            (admitted_data),
    .in_queue           (admitted_queue),
    .in_meta            (admitted_meta),
    .credit_toggle      (credit_toggle),
    .wr_slot            (wr_slot),
    .wr_ready           (wr_ready),
    .wr_valid           (wr_valid),
    .wr_data            (wr_data),
    .launch_queue       (launch_queue),
    .launch_meta        (launch_meta),
    .launch_meta_parity (launch_meta_parity)
  );

  // queues
  logic [QUEUES-1:0]           head_ready;
  logic [QUEUES-1:0]           next_ready;
  logic [QUEUES*BYTE_BITS-1:0] head_bytes;
  logic [QUEUES*BYTE_BITS-1:0] next_bytes;
  logic [QUEUES-1:0]           queue_empty;
  logic                        popped_valid;
  logic [QUEUE_BITS-1:0]       popped_queue;
  logic                        grant_taken;
  logic [QUEUE_BITS-1:0]       granted_queue;
  logic [QUEUES-1:0]           granted_onehot;
  logic [BYTE_BITS-1:0]        popped_bytes;

  port_queues u_queues (
    .clk_core           (clk_core),
    .rst_core_n         (rst_local_n),
    .launch_valid       (wr_valid),
    .launch_queue       (launch_queue),
    .launch_meta        (launch_meta),
    .launch_meta_parity (launch_meta_parity),
    .wr_resp_valid      (wr_resp_valid),
    .wr_resp_ptr        (wr_resp_ptr),
    .lw_valid           (lw_valid),
    .lw_addr            (lw_addr),
    .lw_word            (lw_word),
    .grant_taken        (grant_taken),
    .granted_queue      (granted_queue),
    .granted_onehot     (granted_onehot),
    .deq_valid          (deq_valid),
    .deq_ptr            (deq_ptr),
    .deq_queue          (deq_queue),
    .deq_meta           (deq_meta),
    .deq_refill         (deq_refill),
    .lr_valid           (lr_valid),
    .lr_queue           (lr_queue),
    .lr_word            (lr_word),
    .lr_perr            (lr_perr),
    .head_ready         (head_ready),
    .next_ready         (next_ready),
    .head_bytes         (head_bytes),
    .next_bytes         (next_bytes),
    .queue_empty        (queue_empty),
    .failed             (failed),
    .popped_valid       (popped_valid),
    .popped_queue       (popped_queue),
    .popped_bytes       (popped_bytes)
  );

  // The clk_qtr status register reads the failed queues from the copy too.
  logic [QUEUES-1:0] regs_failed;

  assign regs_failed = failed_half;

  regs_failed_steady : assert property (@(posedge clk_core) disable iff (test_mode || !rst_local_n || !checks_on)
    $rose(clk_qtr) |-> $stable(regs_failed));

  // Dequeues and failed queues for clk_half, updated between its edges.
  // Grants of one port are at least two cycles apart, so a clk_half cycle
  // holds one dequeue at most.
  logic                  popped_before;
  logic [QUEUE_BITS-1:0] popped_before_queue;

  always_ff @(posedge clk_core) begin
    if (!rst_local_n) begin
      popped_before <= 1'b0;
      dequeue_mark <= 1'b0;
      failed_half <= '0;
    end else begin
      popped_before <= popped_valid;
      if (half_middle) begin
        dequeue_mark <= popped_valid | popped_before;
        failed_half <= failed;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    popped_before_queue <= popped_queue;
    if (half_middle) begin
      dequeue_mark_queue <= popped_valid ? popped_queue : popped_before_queue;
    end
  end

  // scheduling
  port_sched u_sched (
    .clk_core     (clk_core),
    .rst_core_n   (rst_local_n),
    .head_ready   (head_ready),
    .next_ready   (next_ready),
    .head_bytes   (head_bytes),
    .next_bytes   (next_bytes),
    .queue_empty  (queue_empty),
    .grant_valid   (grant_valid),
    .grant_queue   (grant_queue),
    .grant_taken   (grant_taken),
    .granted_queue (granted_queue),
    .granted_onehot (granted_onehot),
    .quantum      (quantum),
    .cand_valid   (cand_valid),
    .cand_queue   (cand_queue),
    .cand_bytes   (cand_bytes)
  );

  // statistics
  logic                    clear_valid;
  logic [QUEUE_BITS-1:0]   clear_queue;
  logic [2:0]              clear_index;
  logic [QUEUE_BITS-1:0]   read_queue;
  logic [2:0]              read_index;
  logic [COUNTER_BITS-1:0] read_count;

  port_stats #(
    .STATS_PER_QUEUE (STATS_PER_QUEUE)
  ) u_stats (
    .clk_half      (clk_half),
    .rst_half_n    (rst_half_n),
    .half_snapshot_edge (half_snapshot_edge),
    .admit_valid   (admit_event_valid),
    .admit_stored  (admit_event_stored),
    .admit_queue   (admit_event_queue),
    .admit_bytes   (admit_event_bytes),
    .clk_core      (clk_core),
    .rst_core_n    (rst_local_n),
    .core_snapshot_edge (core_snapshot_edge),
    .dequeue_valid (popped_valid),
    .dequeue_queue (popped_queue),
    .dequeue_bytes (popped_bytes),
    .clk_qtr       (clk_qtr),
    .rst_qtr_n     (rst_qtr_n),
    .stat_select   (stat_select),
    .clear_valid   (clear_valid),
    .clear_queue   (clear_queue),
    .clear_index   (clear_index),
    .read_queue    (read_queue),
    .read_index    (read_index),
    .read_count    (read_count)
  );

  // registers and ring node
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        access_known;

  port_regs #(
    .STATS_PER_QUEUE (STATS_PER_QUEUE)
  ) u_regs (
    .clk_qtr       (clk_qtr),
    .rst_qtr_n     (rst_qtr_n),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_rdata  (access_rdata),
    .access_known  (access_known),
    .class_map     (class_map),
    .shift         (shift),
    .quantum       (quantum),
    .max_pkt_cells (max_pkt_cells),
    .stat_select   (stat_select),
    .failed        (regs_failed),
    .no_start_seen (no_start_seen),
    .queue_length  (queue_length),
    .clear_valid   (clear_valid),
    .clear_queue   (clear_queue),
    .clear_index   (clear_index),
    .read_queue    (read_queue),
    .read_index    (read_index),
    .read_count    (read_count)
  );

  port_ring_node u_ring_node (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk_qtr        (clk_qtr),
    .rst_qtr_n      (rst_qtr_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata),
    .access_known   (access_known)
  );

endmodule
