// Registers of one port on clk_qtr, reached from the ring node
module port_regs
  import itm_pkg::*;
#(
  parameter int STATS_PER_QUEUE = 4
) (
  input  logic                                   clk_qtr,
  input  logic                                   rst_qtr_n,

  input  logic                                   access_valid,
  input  logic                                   access_write,
  input  logic [7:0]                             access_addr,
  input  logic [31:0]                            access_wdata,
  output logic [31:0]                            access_rdata,
  output logic                                   access_known,

  output logic [CLASS_MAP_BITS-1:0]              class_map,
  output logic [QUEUES*SHIFT_BITS-1:0]           shift,
  output logic [DRR_QUEUES*QUANTUM_BITS-1:0]     quantum,
  output logic [PKT_CELL_BITS-1:0]               max_pkt_cells,
  output logic [STAT_SELECT_FIELDS*STAT_SELECT_BITS-1:0] stat_select,

  input  logic [QUEUES-1:0]                      failed,
  input  logic                                   no_start_seen,
  input  logic [QUEUES*COUNT_BITS-1:0]           queue_length,

  output logic                                   clear_valid,
  output logic [QUEUE_BITS-1:0]                  clear_queue,
  output logic [2:0]                             clear_index,
  output logic [QUEUE_BITS-1:0]                  read_queue,
  output logic [2:0]                             read_index,
  input  logic [COUNTER_BITS-1:0]                read_count
);

  localparam int LOST_BITS = COUNT_BITS + QUEUE_BITS;

  // status from other clocks
  logic [QUEUES-1:0]     failed_sampled;
  logic                  no_start_sampled;
  logic [COUNT_BITS-1:0] length_sampled [QUEUES];

  always_ff @(posedge clk_qtr) begin
    failed_sampled <= failed;
    no_start_sampled <= no_start_seen;
    for (int q = 0; q < QUEUES; q++) begin
      length_sampled[q] <= queue_length[q * COUNT_BITS +: COUNT_BITS];
    end
  end

  // Cells of a failed queue are neither admitted nor dequeued again, so its
  // length is the count of its lost cells.
  logic [LOST_BITS-1:0] lost_sum;
  logic [LOST_BITS-1:0] lost_cells;

  always_comb begin
    lost_sum = '0;
    for (int q = 0; q < QUEUES; q++) begin
      if (failed_sampled[q]) begin
        lost_sum = lost_sum + LOST_BITS'(length_sampled[q]);
      end
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (!rst_qtr_n) begin
      lost_cells <= '0;
    end else begin
      lost_cells <= lost_sum;
    end
  end

  // decode
  logic count_address;
  logic write;

  assign count_address = (access_addr[7:6] == REG_COUNT_BASE[7:6])
                       & (access_addr[2:0] < 3'(STATS_PER_QUEUE));
  assign write = access_valid & access_write;
  assign read_queue = access_addr[5:3];
  assign read_index = access_addr[2:0];
  assign clear_valid = write & count_address;
  assign clear_queue = access_addr[5:3];
  assign clear_index = access_addr[2:0];

  // writable registers
  always_ff @(posedge clk_qtr) begin
    if (!rst_qtr_n) begin
      class_map <= {RESET_CLASS_MAP_HI, RESET_CLASS_MAP_LO};
      shift <= RESET_SHIFT;
      quantum <= {RESET_QUANTUM_HI, RESET_QUANTUM};
      max_pkt_cells <= RESET_MAX_PKT_CELLS;
      stat_select <= RESET_STAT_SELECT;
    end else if (write) begin
      case (access_addr)
        REG_CLASS_MAP_LO: class_map[23:0] <= access_wdata[23:0];
        REG_CLASS_MAP_HI: class_map[47:24] <= access_wdata[23:0];
        REG_SHIFT: shift <= access_wdata;
        REG_QUANTUM: quantum[31:0] <= access_wdata;
        REG_QUANTUM_HI: quantum[47:32] <= access_wdata[15:0];
        REG_MAX_PKT_CELLS: max_pkt_cells <= access_wdata[PKT_CELL_BITS-1:0];
        REG_STAT_SELECT: stat_select <= access_wdata[STAT_SELECT_FIELDS*STAT_SELECT_BITS-1:0];
        default: ;
      endcase
    end
  end

  // read
  always_comb begin
    access_rdata = '0;
    access_known = 1'b1;
    if (count_address) begin
      access_rdata = read_count;
    end else if (access_addr[7:3] == REG_QLEN_BASE[7:3]) begin
      access_rdata = 32'(length_sampled[access_addr[2:0]]);
    end else begin
      case (access_addr)
        REG_CLASS_MAP_LO: access_rdata = 32'(class_map[23:0]);
        REG_CLASS_MAP_HI: access_rdata = 32'(class_map[47:24]);
        REG_SHIFT: access_rdata = shift;
        REG_QUANTUM: access_rdata = quantum[31:0];
        REG_QUANTUM_HI: access_rdata = 32'(quantum[47:32]);
        REG_MAX_PKT_CELLS: access_rdata = 32'(max_pkt_cells);
        REG_STAT_SELECT: access_rdata = 32'(stat_select);
        REG_STATUS: access_rdata = 32'({no_start_sampled, failed_sampled});
        REG_LOST_CELLS: access_rdata = 32'(lost_cells);
        default: access_known = 1'b0;
      endcase
    end
  end

endmodule
