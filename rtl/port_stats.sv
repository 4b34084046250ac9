// Statistics counters of one port, STATS_PER_QUEUE per queue on clk_qtr, each
// counting the event that STAT_SELECT names for it. Enqueue and drop events
// are summed per queue on clk_half and dequeue events on clk_core. Each sum is
// moved into a snapshot once per clk_qtr cycle, at an edge where clk_qtr has
// none, and clk_qtr copies the snapshots at its own edge.
module port_stats
  import itm_pkg::*;
#(
  parameter int STATS_PER_QUEUE = 4
) (
  input  logic                   clk_half,
  input  logic                   rst_half_n,
  input  logic                   half_snapshot_edge,
  input  logic                   admit_valid,
  input  logic                   admit_stored,
  input  logic [QUEUE_BITS-1:0]  admit_queue,
  input  logic [BYTE_BITS-1:0]   admit_bytes,

  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   core_snapshot_edge,
  input  logic                   dequeue_valid,
  input  logic [QUEUE_BITS-1:0]  dequeue_queue,
  input  logic [BYTE_BITS-1:0]   dequeue_bytes,

  input  logic                   clk_qtr,
  input  logic                   rst_qtr_n,
  input  logic [STAT_SELECT_FIELDS*STAT_SELECT_BITS-1:0] stat_select,
  input  logic                   clear_valid,
  input  logic [QUEUE_BITS-1:0]  clear_queue,
  input  logic [2:0]             clear_index,
  input  logic [QUEUE_BITS-1:0]  read_queue,
  input  logic [2:0]             read_index,
  output logic [COUNTER_BITS-1:0] read_count
);

  localparam int CELL_SUM_BITS = 2;
  localparam int BYTE_SUM_BITS = BYTE_BITS + 1;

  // enqueue and drop sums on clk_half, index 0 stored and 1 dropped
  logic [CELL_SUM_BITS-1:0] half_cells [QUEUES][2];
  logic [BYTE_SUM_BITS-1:0] half_bytes [QUEUES][2];
  logic [CELL_SUM_BITS-1:0] half_cells_snapshot [QUEUES][2];
  logic [BYTE_SUM_BITS-1:0] half_bytes_snapshot [QUEUES][2];

  always_ff @(posedge clk_half) begin
    for (int q = 0; q < QUEUES; q++) begin
      for (int e = 0; e < 2; e++) begin
        logic                     hit;
        logic [CELL_SUM_BITS-1:0] cells;
        logic [BYTE_SUM_BITS-1:0] bytes;
        hit = admit_valid & (admit_queue == QUEUE_BITS'(q)) & (admit_stored == (e == 0));
        cells = CELL_SUM_BITS'(hit);
        bytes = hit ? BYTE_SUM_BITS'(admit_bytes) : '0;
        if (!rst_half_n) begin
          half_cells[q][e] <= '0;
          half_bytes[q][e] <= '0;
          half_cells_snapshot[q][e] <= '0;
          half_bytes_snapshot[q][e] <= '0;
        end else if (half_snapshot_edge) begin
          half_cells[q][e] <= '0;
          half_bytes[q][e] <= '0;
          half_cells_snapshot[q][e] <= half_cells[q][e] + cells;
          half_bytes_snapshot[q][e] <= half_bytes[q][e] + bytes;
        end else begin
          half_cells[q][e] <= half_cells[q][e] + cells;
          half_bytes[q][e] <= half_bytes[q][e] + bytes;
        end
      end
    end
  end

  // dequeue sums on clk_core
  logic [CELL_SUM_BITS-1:0] core_cells [QUEUES];
  logic [BYTE_SUM_BITS-1:0] core_bytes [QUEUES];
  logic [CELL_SUM_BITS-1:0] core_cells_snapshot [QUEUES];
  logic [BYTE_SUM_BITS-1:0] core_bytes_snapshot [QUEUES];

  always_ff @(posedge clk_core) begin
    for (int q = 0; q < QUEUES; q++) begin
      logic                     hit;
      logic [CELL_SUM_BITS-1:0] cells;
      logic [BYTE_SUM_BITS-1:0] bytes;
      hit = dequeue_valid & (dequeue_queue == QUEUE_BITS'(q));
      cells = CELL_SUM_BITS'(hit);
      bytes = hit ? BYTE_SUM_BITS'(dequeue_bytes) : '0;
      if (!rst_core_n) begin
        core_cells[q] <= '0;
        core_bytes[q] <= '0;
        core_cells_snapshot[q] <= '0;
        core_bytes_snapshot[q] <= '0;
      end else if (core_snapshot_edge) begin
        core_cells[q] <= '0;
        core_bytes[q] <= '0;
        core_cells_snapshot[q] <= core_cells[q] + cells;
        core_bytes_snapshot[q] <= core_bytes[q] + bytes;
      end else begin
        core_cells[q] <= core_cells[q] + cells;
        core_bytes[q] <= core_bytes[q] + bytes;
      end
    end
  end

  // copies on clk_qtr
  logic [CELL_SUM_BITS-1:0] cells_copy [QUEUES][3];
  logic [BYTE_SUM_BITS-1:0] bytes_copy [QUEUES][3];

  always_ff @(posedge clk_qtr) begin
    for (int q = 0; q < QUEUES; q++) begin
      cells_copy[q][0] <= half_cells_snapshot[q][0];
      cells_copy[q][1] <= half_cells_snapshot[q][1];
      cells_copy[q][2] <= core_cells_snapshot[q];
      bytes_copy[q][0] <= half_bytes_snapshot[q][0];
      bytes_copy[q][1] <= half_bytes_snapshot[q][1];
      bytes_copy[q][2] <= core_bytes_snapshot[q];
    end
  end

  // event amounts in STAT_SELECT order
  logic [BYTE_SUM_BITS-1:0] event_amount [QUEUES][STAT_SELECT_FIELDS];

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      event_amount[q][EVENT_ENQUEUE_CELLS] = BYTE_SUM_BITS'(cells_copy[q][0]);
      event_amount[q][EVENT_DROP_CELLS] = BYTE_SUM_BITS'(cells_copy[q][1]);
      event_amount[q][EVENT_DEQUEUE_CELLS] = BYTE_SUM_BITS'(cells_copy[q][2]);
      event_amount[q][EVENT_ENQUEUE_BYTES] = bytes_copy[q][0];
      event_amount[q][EVENT_DROP_BYTES] = bytes_copy[q][1];
      event_amount[q][EVENT_DEQUEUE_BYTES] = bytes_copy[q][2];
    end
  end

  // counters
  logic [COUNTER_BITS-1:0] count [QUEUES][STATS_PER_QUEUE];

  always_ff @(posedge clk_qtr) begin
    for (int q = 0; q < QUEUES; q++) begin
      for (int k = 0; k < STATS_PER_QUEUE; k++) begin
        logic [STAT_SELECT_BITS-1:0] selected;
        logic [BYTE_SUM_BITS-1:0]    amount;
        logic                        clear;
        selected = stat_select[k * STAT_SELECT_BITS +: STAT_SELECT_BITS];
        amount = (selected < STAT_SELECT_BITS'(STAT_SELECT_FIELDS)) ? event_amount[q][selected] : '0;
        clear = clear_valid & (clear_queue == QUEUE_BITS'(q)) & (clear_index == 3'(k));
        if (!rst_qtr_n) begin
          count[q][k] <= '0;
        end else begin
          count[q][k] <= (clear ? '0 : count[q][k]) + COUNTER_BITS'(amount);
        end
      end
    end
  end

  // read port
  always_comb begin
    read_count = '0;
    for (int k = 0; k < STATS_PER_QUEUE; k++) begin
      if (read_index == 3'(k)) begin
        read_count = count[read_queue][k];
      end
    end
  end

endmodule
